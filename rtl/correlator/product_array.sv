module product_array #(
    parameter int TAPS   = 64,
    parameter int GROUPS = 8
) (
    input  logic        clk,

    input  logic [15:0] sample,
    input  logic [31:0] sample_square,
    input  logic        pass_start,
    input  logic        load_shift,
    input  logic [16:0] load_word,

    output logic [37:0] cross_sum,
    output logic [21:0] mask_sum,
    output logic [37:0] square_sum
);

    // the output of a clock holds the sums over the sample given seven clocks
    // earlier at tap 0 and the 63 samples before it. tap k holds template
    // column TAPS - 1 - k, so the first word loaded ends at the far tap.

    localparam int TapsPerGroup = TAPS / GROUPS;

    // sample fan-out, three clocks with equal delay to every tap, the last
    // register beside its tap. synthesis merges registers with equal inputs,
    // which would put all 64 taps back on one register, so every copy is kept
    logic [1:0][15:0]        sample_fan;
    logic [1:0][31:0]        square_fan;
    logic [GROUPS-1:0][15:0] sample_group;
    logic [GROUPS-1:0][31:0] square_group;
    logic                    swap_entry;
    logic                    shift_entry;
    logic [GROUPS-1:0]       swap_group;
    logic [GROUPS-1:0]       shift_group;
    logic [16:0]             word_early;
    logic [16:0]             word_entry;

    for (genvar f = 0; f < 2; f++) begin : fan
        (* keep *) always_ff @(posedge clk) sample_fan[f] <= sample;
        (* keep *) always_ff @(posedge clk) square_fan[f] <= sample_square;
    end

    // the coefficient controls take the same extra clock as the samples
    always_ff @(posedge clk) begin
        swap_entry  <= pass_start;
        shift_entry <= load_shift;
        word_early  <= load_word;
        word_entry  <= word_early;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : group
        (* keep *) always_ff @(posedge clk) sample_group[g] <= sample_fan[g / (GROUPS / 2)];
        (* keep *) always_ff @(posedge clk) square_group[g] <= square_fan[g / (GROUPS / 2)];
        (* keep *) always_ff @(posedge clk) swap_group[g]   <= swap_entry;
        (* keep *) always_ff @(posedge clk) shift_group[g]  <= shift_entry;
    end

    for (genvar k = 0; k < TAPS; k++) begin : tap
        localparam int Group       = k / TapsPerGroup;
        localparam int Growth      = $clog2(TAPS - k);
        localparam int CrossWidth  = 32 + Growth;
        localparam int MaskWidth   = 16 + Growth;
        localparam int SquareWidth = 32 + Growth;

        logic [16:0] shadow;
        logic [16:0] shadow_source;
        logic [15:0] elevation;
        logic        valid;
        logic [15:0] sample_tap;
        logic [31:0] square_tap;

        (* keep *) always_ff @(posedge clk) sample_tap <= sample_group[Group];
        (* keep *) always_ff @(posedge clk) square_tap <= square_group[Group];

        // coefficient chain and pass swap
        if (k == 0) begin : entry
            assign shadow_source = word_entry;
        end else begin : chained
            assign shadow_source = tap[k - 1].shadow;
        end

        always_ff @(posedge clk) begin
            if (shift_group[Group]) shadow <= shadow_source;
            if (swap_group[Group])  {valid, elevation} <= shadow;
        end

        // t * d in the multiplier, whose top four bits stay clear for
        // unsigned 16-bit operands
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [35:0] product;
        /* verilator lint_on UNUSEDSIGNAL */

        product_multiplier multiplier (
            .clk     (clk),
            .a       ({2'b00, elevation}),
            .b       ({2'b00, sample_tap}),
            .product (product)
        );

        // the multiplier rows are crowded, so the product is registered
        // beside its adder and the route from the block gets a clock of its own
        logic [31:0] product_held;

        always_ff @(posedge clk) product_held <= product[31:0];

        // mask gate, a synchronous clear of the tap's own register
        logic [15:0] gated;
        logic [31:0] gated_square;

        always_ff @(posedge clk) begin
            gated        <= valid ? sample_tap : '0;
            gated_square <= valid ? square_tap : '0;
        end

        // transposed adder chains
        logic [CrossWidth-1:0]  cross_partial;
        logic [MaskWidth-1:0]   mask_partial;
        logic [SquareWidth-1:0] square_partial;

        if (k == TAPS - 1) begin : last
            always_ff @(posedge clk) begin
                cross_partial  <= CrossWidth'(product_held);
                mask_partial   <= MaskWidth'(gated);
                square_partial <= SquareWidth'(gated_square);
            end
        end else begin : inner
            always_ff @(posedge clk) begin
                cross_partial  <= CrossWidth'(tap[k + 1].cross_partial) + CrossWidth'(product_held);
                mask_partial   <= MaskWidth'(tap[k + 1].mask_partial) + MaskWidth'(gated);
                square_partial <= SquareWidth'(tap[k + 1].square_partial) + SquareWidth'(gated_square);
            end
        end
    end

    // the gated chains are two clocks shorter than the multiplier chain
    logic [21:0] mask_delayed;
    logic [37:0] square_delayed;

    always_ff @(posedge clk) begin
        mask_delayed   <= tap[0].mask_partial;
        square_delayed <= tap[0].square_partial;
        mask_sum       <= mask_delayed;
        square_sum     <= square_delayed;
    end

    assign cross_sum = tap[0].cross_partial;

endmodule

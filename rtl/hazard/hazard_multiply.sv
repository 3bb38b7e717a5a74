module hazard_multiply #(
    parameter int A_WIDTH       = 18,
    parameter int B_WIDTH       = 18,
    parameter int PRODUCT_WIDTH = 36,
    parameter int LATENCY       = 5
) (
    input  logic                            clk,

    // Two products of one footprint share the multipliers. The second
    // operands come one clock after the first, and both products come out
    // together LATENCY clocks after first.
    input  logic                            first,
    input  logic signed [A_WIDTH-1:0]       a_first,
    input  logic signed [B_WIDTH-1:0]       b_first,
    input  logic signed [A_WIDTH-1:0]       a_second,
    input  logic signed [B_WIDTH-1:0]       b_second,
    output logic signed [PRODUCT_WIDTH-1:0] product_first,
    output logic signed [PRODUCT_WIDTH-1:0] product_second
);

    import hazard_pkg::*;

    localparam int AChunks = chunk_count(A_WIDTH);
    localparam int BChunks = chunk_count(B_WIDTH);
    localparam int ADsp    = dsp_chunks(A_WIDTH);
    localparam int BDsp    = dsp_chunks(B_WIDTH);
    localparam bit ANarrow = narrow_a_used(A_WIDTH, PRODUCT_WIDTH);
    localparam bit BNarrow = narrow_b_used(B_WIDTH, PRODUCT_WIDTH);
    localparam int Partials = dsp_partials(A_WIDTH, B_WIDTH, PRODUCT_WIDTH);
    localparam int Terms    = product_terms(A_WIDTH, B_WIDTH, PRODUCT_WIDTH);
    localparam int Levels   = sum_levels(Terms);

    if (LATENCY < 5 + Levels) begin : latency_check
        $error("hazard_multiply: %0d x %0d needs a latency of %0d", A_WIDTH, B_WIDTH, 5 + Levels);
    end

    logic [PRODUCT_WIDTH-1:0] terms [Terms];

    // chunk products, one MULT18X18D each
    logic second;

    always_ff @(posedge clk) second <= first;

    for (genvar i = 0; i < ADsp; i++) begin : row
        logic signed [DspBits-1:0] a_first_chunk, a_second_chunk;

        if (i < AChunks - 1) begin : low
            assign a_first_chunk  = DspBits'({1'b0, a_first[ChunkBits*i +: ChunkBits]});
            assign a_second_chunk = DspBits'({1'b0, a_second[ChunkBits*i +: ChunkBits]});
        end else begin : top
            assign a_first_chunk  = DspBits'(signed'(a_first[A_WIDTH-1:ChunkBits*i]));
            assign a_second_chunk = DspBits'(signed'(a_second[A_WIDTH-1:ChunkBits*i]));
        end

        for (genvar j = 0; j < BDsp; j++) begin : column
            if (ChunkBits * (i + j) < PRODUCT_WIDTH) begin : used
                localparam int AForm = j + 1;
                localparam int BForm = i + 1;
                localparam int Index = partial_index(A_WIDTH, B_WIDTH, PRODUCT_WIDTH, i, j);
                localparam int Shift = ChunkBits * (i + j);

                logic signed [DspBits-1:0] b_first_chunk, b_second_chunk;
                /* verilator lint_off UNUSEDSIGNAL */
                logic signed [2*DspBits-1:0] partial;  // upper bits drop out modulo 2^PRODUCT_WIDTH
                /* verilator lint_on UNUSEDSIGNAL */

                if (j < BChunks - 1) begin : low
                    assign b_first_chunk  = DspBits'({1'b0, b_first[ChunkBits*j +: ChunkBits]});
                    assign b_second_chunk = DspBits'({1'b0, b_second[ChunkBits*j +: ChunkBits]});
                end else begin : top
                    assign b_first_chunk  = DspBits'(signed'(b_first[B_WIDTH-1:ChunkBits*j]));
                    assign b_second_chunk = DspBits'(signed'(b_second[B_WIDTH-1:ChunkBits*j]));
                end

                hazard_product #(.A_FORM(AForm), .B_FORM(BForm)) multiplier (
                    .clk, .first, .second,
                    .a_first(a_first_chunk), .a_second(a_second_chunk),
                    .b_first(b_first_chunk), .b_second(b_second_chunk),
                    .product(partial)
                );

                assign terms[Index] = PRODUCT_WIDTH'(partial) << Shift;
            end
        end
    end

    // A top chunk of two or three bits is added in the fabric. Three times
    // the other operand is formed beside the operand register, so that the
    // partial needs one adder and not two.
    if (ANarrow) begin : narrow_a
        localparam int Top   = top_chunk_bits(A_WIDTH);
        localparam int Shift = ChunkBits * (AChunks - 1);

        logic signed [B_WIDTH-1:0]     b_next, b;
        logic        [Top-1:0]         a_top;
        logic signed [B_WIDTH+Top-1:0] multiple, value, partial, partial_late;
        logic signed [B_WIDTH+Top-1:0] partial_kept;

        assign b_next = first ? b_first : b_second;

        always_ff @(posedge clk) begin
            a_top <= first ? a_first[A_WIDTH-1:Shift] : a_second[A_WIDTH-1:Shift];
            b     <= b_next;
        end

        if (Top == 3) begin : triple
            logic signed [B_WIDTH+1:0] b_triple;

            always_ff @(posedge clk) b_triple <= (B_WIDTH+2)'(b_next) + ((B_WIDTH+2)'(b_next) <<< 1);

            always_comb begin
                case (a_top[1:0])
                    2'd0: multiple = '0;
                    2'd1: multiple = (B_WIDTH+Top)'(b);
                    2'd2: multiple = (B_WIDTH+Top)'(b) <<< 1;
                    2'd3: multiple = (B_WIDTH+Top)'(b_triple);
                endcase
            end
        end else begin : single
            assign multiple = a_top[0] ? (B_WIDTH+Top)'(b) : '0;
        end

        assign value = a_top[Top-1] ? multiple - ((B_WIDTH+Top)'(b) <<< (Top - 1)) : multiple;

        always_ff @(posedge clk) begin
            partial      <= value;
            partial_kept <= partial;
            partial_late <= partial_kept;  // in step with the multipliers
        end

        assign terms[Partials] = PRODUCT_WIDTH'(partial_late) << Shift;
    end

    if (BNarrow) begin : narrow_b
        localparam int Top      = top_chunk_bits(B_WIDTH);
        localparam int Shift    = ChunkBits * (BChunks - 1);
        localparam int LowWidth = ANarrow ? ChunkBits * (AChunks - 1) + 1 : A_WIDTH;

        logic        [Top-1:0]          b_top;
        logic signed [LowWidth-1:0]     a_low, a_low_next;
        logic signed [LowWidth+Top-1:0] multiple, value, partial, partial_late;
        logic signed [LowWidth+Top-1:0] partial_kept;

        if (ANarrow) begin : unsigned_low
            assign a_low_next = LowWidth'({1'b0, first ? a_first[LowWidth-2:0] : a_second[LowWidth-2:0]});
        end else begin : whole
            assign a_low_next = first ? a_first : a_second;
        end

        always_ff @(posedge clk) begin
            b_top <= first ? b_first[B_WIDTH-1:Shift] : b_second[B_WIDTH-1:Shift];
            a_low <= a_low_next;
        end

        if (Top == 3) begin : triple
            logic signed [LowWidth+1:0] a_triple;

            always_ff @(posedge clk) a_triple <= (LowWidth+2)'(a_low_next) + ((LowWidth+2)'(a_low_next) <<< 1);

            always_comb begin
                case (b_top[1:0])
                    2'd0: multiple = '0;
                    2'd1: multiple = (LowWidth+Top)'(a_low);
                    2'd2: multiple = (LowWidth+Top)'(a_low) <<< 1;
                    2'd3: multiple = (LowWidth+Top)'(a_triple);
                endcase
            end
        end else begin : single
            assign multiple = b_top[0] ? (LowWidth+Top)'(a_low) : '0;
        end

        assign value = b_top[Top-1] ? multiple - ((LowWidth+Top)'(a_low) <<< (Top - 1)) : multiple;

        always_ff @(posedge clk) begin
            partial      <= value;
            partial_kept <= partial;
            partial_late <= partial_kept;  // in step with the multipliers
        end

        assign terms[Partials + int'(ANarrow)] = PRODUCT_WIDTH'(partial_late) << Shift;
    end

    // partial sums, first product one clock ahead of the second
    logic [PRODUCT_WIDTH-1:0] total;
    logic [PRODUCT_WIDTH-1:0] total_held;

    hazard_sum #(.WIDTH(PRODUCT_WIDTH), .TERMS(Terms), .LATENCY(LATENCY - 5)) sum (
        .clk, .terms, .total
    );

    always_ff @(posedge clk) total_held <= total;

    assign product_first  = total_held;
    assign product_second = total;

endmodule

module hazard_root #(
    parameter int ROOT_WIDTH = 12
) (
    input  logic                    clk,
    input  logic [2*ROOT_WIDTH-1:0] radicand,
    output logic [ROOT_WIDTH-1:0]   root
);

    localparam int RemainderWidth = ROOT_WIDTH + 2;

    // state after each step
    logic [RemainderWidth-1:0] remainder [1:ROOT_WIDTH];
    logic [2*ROOT_WIDTH-1:0]   digits    [1:ROOT_WIDTH];
    logic [ROOT_WIDTH-1:0]     partial   [1:ROOT_WIDTH];

    for (genvar step = 0; step < ROOT_WIDTH; step++) begin : stage
        // the remainder stays below 2^ROOT_WIDTH before the shift
        logic [RemainderWidth-3:0] remainder_before;
        logic [2*ROOT_WIDTH-1:0]   digits_before;
        logic [ROOT_WIDTH-1:0]     partial_before;
        logic [RemainderWidth-1:0] shifted, trial;
        logic [RemainderWidth:0]   difference;

        if (step == 0) begin : first
            assign remainder_before = '0;
            assign digits_before    = radicand;
            assign partial_before   = '0;
        end else begin : later
            assign remainder_before = remainder[step][RemainderWidth-3:0];
            assign digits_before    = digits[step];
            assign partial_before   = partial[step];
        end

        assign shifted    = {remainder_before, digits_before[2*ROOT_WIDTH-1 -: 2]};
        assign trial      = {partial_before, 2'b01};
        assign difference = {1'b0, shifted} - {1'b0, trial};

        always_ff @(posedge clk) begin
            remainder[step+1] <= difference[RemainderWidth] ? shifted : difference[RemainderWidth-1:0];
            digits[step+1]    <= digits_before << 2;
            partial[step+1]   <= {partial_before[ROOT_WIDTH-2:0], !difference[RemainderWidth]};
        end
    end

    assign root = partial[ROOT_WIDTH];

endmodule

module hazard_divide #(
    parameter int DIVISOR_WIDTH  = 25,
    parameter int QUOTIENT_WIDTH = 18
) (
    input  logic                      clk,

    // the dividend as its high part, which must be below the divisor, and
    // the QUOTIENT_WIDTH bits under it
    input  logic [DIVISOR_WIDTH-1:0]  remainder_in,
    input  logic [QUOTIENT_WIDTH-1:0] low_in,
    input  logic [DIVISOR_WIDTH-1:0]  divisor_in,
    output logic [QUOTIENT_WIDTH-1:0] quotient
);

    // state after each step
    logic [DIVISOR_WIDTH-1:0]  remainder [1:QUOTIENT_WIDTH];
    logic [QUOTIENT_WIDTH-1:0] low       [1:QUOTIENT_WIDTH];
    logic [DIVISOR_WIDTH-1:0]  divisor   [1:QUOTIENT_WIDTH];
    logic [QUOTIENT_WIDTH-1:0] bits      [1:QUOTIENT_WIDTH];

    for (genvar step = 0; step < QUOTIENT_WIDTH; step++) begin : stage
        logic [DIVISOR_WIDTH-1:0]  remainder_before, divisor_before;
        logic [QUOTIENT_WIDTH-1:0] low_before;
        logic [QUOTIENT_WIDTH-2:0] bits_before;
        logic [DIVISOR_WIDTH:0]    trial, difference;

        if (step == 0) begin : first
            assign remainder_before = remainder_in;
            assign low_before       = low_in;
            assign divisor_before   = divisor_in;
            assign bits_before      = '0;
        end else begin : later
            assign remainder_before = remainder[step];
            assign low_before       = low[step];
            assign divisor_before   = divisor[step];
            assign bits_before      = bits[step][QUOTIENT_WIDTH-2:0];
        end

        assign trial      = {remainder_before, low_before[QUOTIENT_WIDTH-1]};
        assign difference = trial - {1'b0, divisor_before};

        always_ff @(posedge clk) begin
            remainder[step+1] <= difference[DIVISOR_WIDTH] ? trial[DIVISOR_WIDTH-1:0]
                                                           : difference[DIVISOR_WIDTH-1:0];
            low[step+1]       <= low_before << 1;
            divisor[step+1]   <= divisor_before;
            bits[step+1]      <= {bits_before, !difference[DIVISOR_WIDTH]};
        end
    end

    assign quotient = bits[QUOTIENT_WIDTH];

endmodule

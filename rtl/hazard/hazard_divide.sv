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

    // Nonrestoring steps. partial holds the restoring trial difference
    // (remainder minus divisor), so each quotient bit is its inverted sign
    // and the next step adds or subtracts the divisor by that sign, with no
    // select behind the carry chain. The doubled partial may wrap, but every
    // result lies within plus or minus the divisor.
    logic [DIVISOR_WIDTH:0]    partial [1:QUOTIENT_WIDTH];
    logic [QUOTIENT_WIDTH-1:0] low     [1:QUOTIENT_WIDTH];
    logic [DIVISOR_WIDTH-1:0]  divisor [1:QUOTIENT_WIDTH];
    logic [QUOTIENT_WIDTH-1:0] bits    [2:QUOTIENT_WIDTH];

    always_ff @(posedge clk) begin
        partial[1] <= {remainder_in, low_in[QUOTIENT_WIDTH-1]} - {1'b0, divisor_in};
        low[1]     <= low_in << 1;
        divisor[1] <= divisor_in;
    end

    for (genvar step = 1; step < QUOTIENT_WIDTH; step++) begin : stage
        logic                   negative;
        logic [DIVISOR_WIDTH:0] shifted, operand;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [DIVISOR_WIDTH+1:0] sum;  // the low bit only makes the carry
        /* verilator lint_on UNUSEDSIGNAL */
        logic [QUOTIENT_WIDTH-2:0] bits_before;

        if (step == 1) begin : first
            assign bits_before = '0;
        end else begin : later
            assign bits_before = bits[step][QUOTIENT_WIDTH-2:0];
        end

        assign negative = partial[step][DIVISOR_WIDTH];
        assign shifted  = {partial[step][DIVISOR_WIDTH-1:0], low[step][QUOTIENT_WIDTH-1]};
        assign operand  = {1'b0, divisor[step]} ^ {(DIVISOR_WIDTH+1){!negative}};

        // the low bit carries the one that completes the negation
        assign sum = {shifted, 1'b1} + {operand, !negative};

        always_ff @(posedge clk) begin
            partial[step+1] <= sum[DIVISOR_WIDTH+1:1];
            low[step+1]     <= low[step] << 1;
            divisor[step+1] <= divisor[step];
            bits[step+1]    <= {bits_before, !negative};
        end
    end

    assign quotient = {bits[QUOTIENT_WIDTH][QUOTIENT_WIDTH-2:0], !partial[QUOTIENT_WIDTH][DIVISOR_WIDTH]};

endmodule

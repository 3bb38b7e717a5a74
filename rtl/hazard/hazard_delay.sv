module hazard_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             clk,  // unused when DEPTH is zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    if (DEPTH == 0) begin : wire_through
        assign out = in;
    end else begin : shift
        logic [WIDTH-1:0] stage [DEPTH];

        always_ff @(posedge clk) begin
            stage[0] <= in;
            for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
        end

        assign out = stage[DEPTH-1];
    end

endmodule

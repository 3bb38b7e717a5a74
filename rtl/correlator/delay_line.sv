module delay_line #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             clear,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [DEPTH-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage <= '0;
        end else if (clear) begin
            stage <= '0;
        end else begin
            stage[0] <= data_in;
            for (int i = 1; i < DEPTH; i++) stage[i] <= stage[i-1];
        end
    end

    assign data_out = stage[DEPTH-1];

endmodule

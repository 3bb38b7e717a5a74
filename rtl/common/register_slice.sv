module register_slice #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,

    // what the slice holds, for units that must know what is in flight
    output logic             skid_valid,
    output logic [WIDTH-1:0] skid_data
);

    // skid buffer: both the forward path and ready are registered

    assign in_ready = !skid_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_ready || !out_valid) begin
                out_valid  <= skid_valid || in_valid;
                skid_valid <= 1'b0;
            end else if (in_valid && in_ready) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_ready || !out_valid) begin
            out_data <= skid_valid ? skid_data : in_data;
        end else if (in_valid && in_ready) begin
            skid_data <= in_data;
        end
    end

endmodule

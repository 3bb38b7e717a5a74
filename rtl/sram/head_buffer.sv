module head_buffer #(
    parameter int WIDTH = 40
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    // An output register and one spare entry. Both sides see only flops, so
    // the FIFO's pop does not wait on the arbiter and the arbiter's inputs
    // do not wait on the FIFO.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             push, pop;
    logic             released;

    // ready rises a clock after the reset ends, so that nothing is taken in
    // the clock in which the reset is released
    always_ff @(posedge clk or posedge reset) begin
        if (reset) released <= 1'b0;
        else       released <= 1'b1;
    end

    assign in_ready = released && !spare_valid;
    assign push     = in_valid && in_ready;
    assign pop      = out_valid && out_ready;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (pop || !out_valid) begin
            out_valid   <= spare_valid || push;
            spare_valid <= spare_valid && push;
        end else if (push) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (pop || !out_valid) begin
            out_data <= spare_valid ? spare_data : in_data;
            if (push) spare_data <= in_data;
        end else if (push) begin
            spare_data <= in_data;
        end
    end

endmodule

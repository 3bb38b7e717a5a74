module head_buffer #(
    parameter int WIDTH = 40,
    parameter bit ALTERNATE = 1'b0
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

    if (ALTERNATE) begin : alternate
        // Two entries in turn, with the output taken from the older one. The
        // entry at write is free whenever the spare is, so it is written in
        // every such clock, and no data enable waits for out_ready. The cost
        // is a 2:1 select on the output.
        logic [1:0][WIDTH-1:0] entry;
        logic                  write, read;

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                write <= 1'b0;
                read  <= 1'b0;
            end else begin
                if (push) write <= !write;
                if (pop)  read  <= !read;
            end
        end

        always_ff @(posedge clk) begin
            if (!spare_valid) entry[write] <= in_data;
        end

        assign out_data = entry[read];
    end else begin : staged
        logic [WIDTH-1:0] spare_data;

        always_ff @(posedge clk) begin
            if (pop || !out_valid) begin
                out_data <= spare_valid ? spare_data : in_data;
                if (push) spare_data <= in_data;
            end else if (push) begin
                spare_data <= in_data;
            end
        end
    end

endmodule

module return_buffer #(
    parameter int WIDTH = 18,
    parameter int DEPTH_LOG2 = 5
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             clear,

    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,

    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    // Read data of the SRAM have no ready, so the controller grants a read
    // only when this buffer has room for all of it, and nothing is refused
    // here. read_valid is a flop, because the FIFO behind takes it straight
    // into its own full flag.
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [1 << DEPTH_LOG2];
    logic [DEPTH_LOG2:0] write_pointer, read_pointer;
    logic [DEPTH_LOG2:0] write_next, read_next;
    logic                pop;

    assign pop        = read_valid && read_ready;
    assign write_next = write_pointer + (DEPTH_LOG2 + 1)'(write_valid);
    assign read_next  = read_pointer + (DEPTH_LOG2 + 1)'(pop);
    assign read_data  = storage[read_pointer[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk) begin
        if (write_valid) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            read_valid    <= 1'b0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            read_valid    <= 1'b0;
        end else begin
            write_pointer <= write_next;
            read_pointer  <= read_next;
            read_valid    <= write_next != read_next;
        end
    end

endmodule

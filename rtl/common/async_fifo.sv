module async_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH_LOG2 = 5
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_reset,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [DEPTH_LOG2:0] write_binary, write_gray;
    logic [DEPTH_LOG2:0] read_binary, read_gray;
    logic [DEPTH_LOG2:0] read_gray_at_write, write_gray_at_read;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    // write side
    wire write_fire = write_valid && write_ready;
    wire [DEPTH_LOG2:0] write_binary_next = write_binary + 1'b1;

    assign write_ready = !write_reset &&
        (write_gray != {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]});

    always_ff @(posedge write_clk) begin
        if (write_fire) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_fire) begin
            write_binary <= write_binary_next;
            write_gray <= to_gray(write_binary_next);
        end
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) read_pointer_sync (
        .clk(write_clk), .reset(write_reset), .data_in(read_gray), .data_out(read_gray_at_write)
    );

    // read side
    wire read_fire = read_valid && read_ready;
    wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;

    assign read_valid = !read_reset && (read_gray != write_gray_at_read);
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (read_fire) begin
            read_binary <= read_binary_next;
            read_gray <= to_gray(read_binary_next);
        end
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) write_pointer_sync (
        .clk(read_clk), .reset(read_reset), .data_in(write_gray), .data_out(write_gray_at_read)
    );

endmodule

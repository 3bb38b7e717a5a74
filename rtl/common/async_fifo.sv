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

    // write side, full flag registered from the next pointer
    logic write_full;
    wire write_fire = write_valid && !write_full;
    wire [DEPTH_LOG2:0] write_binary_next = write_binary + {{DEPTH_LOG2{1'b0}}, write_fire};
    wire [DEPTH_LOG2:0] write_gray_next = to_gray(write_binary_next);
    wire write_full_next = write_gray_next ==
        {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]};

    assign write_ready = !write_full;

    always_ff @(posedge write_clk) begin
        if (write_fire) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end

    // full while in reset, so nothing is written before the pointers are known
    always_ff @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_binary <= '0;
            write_gray <= '0;
            write_full <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            write_full <= write_full_next;
        end
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) read_pointer_sync (
        .clk(write_clk), .reset(write_reset), .data_in(read_gray), .data_out(read_gray_at_write)
    );

    // read side, empty flag registered from the next pointer
    logic read_empty;
    wire read_fire = read_ready && !read_empty;
    wire [DEPTH_LOG2:0] read_binary_next = read_binary + {{DEPTH_LOG2{1'b0}}, read_fire};
    wire [DEPTH_LOG2:0] read_gray_next = to_gray(read_binary_next);
    wire read_empty_next = read_gray_next == write_gray_at_read;

    assign read_valid = !read_empty;
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
            read_empty <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            read_empty <= read_empty_next;
        end
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) write_pointer_sync (
        .clk(read_clk), .reset(read_reset), .data_in(write_gray), .data_out(write_gray_at_read)
    );

endmodule

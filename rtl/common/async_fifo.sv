module async_fifo #(
    parameter int WIDTH = 64,
    parameter int DEPTH_LOG2 = 5,
    parameter bit REGISTERED_WRITE = 1'b0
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

    // the top bit of each binary pointer is carried only to form its gray code
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH_LOG2:0] write_binary, read_binary;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DEPTH_LOG2:0] write_gray, read_gray;
    logic [DEPTH_LOG2:0] read_gray_at_write, write_gray_at_read;

    function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
        return value ^ (value >> 1);
    endfunction

    // write side
    // The full flag counts accepted entries and compares the registered
    // pointer one ahead. It can only be early, because the read pointer it
    // sees is two clocks old.
    logic write_full;
    logic [DEPTH_LOG2:0] write_binary_ahead;
    logic [DEPTH_LOG2:0] accepted_gray, accepted_gray_ahead;
    wire write_fire = write_valid && !write_full;
    wire [DEPTH_LOG2:0] read_gray_inverted =
        {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]};
    wire write_full_next = write_fire ? accepted_gray_ahead == read_gray_inverted
                                      : accepted_gray == read_gray_inverted;

    assign write_ready = !write_full;

    // full while in reset, so nothing is written before the pointers are known
    always_ff @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_binary <= '0;
            write_binary_ahead <= (DEPTH_LOG2 + 1)'(1);
            accepted_gray <= '0;
            accepted_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
            write_full <= 1'b1;
        end else begin
            if (write_fire) begin
                write_binary <= write_binary_ahead;
                write_binary_ahead <= write_binary_ahead + 1'b1;
                accepted_gray <= accepted_gray_ahead;
                accepted_gray_ahead <= to_gray(write_binary_ahead + 1'b1);
            end
            write_full <= write_full_next;
        end
    end

    // storage write
    // A registered write holds each entry one clock and writes it from there,
    // so the storage write enable comes from flops, and write_gray follows
    // accepted_gray on the edge that writes the entry. It needs one more
    // write clock edge after the last entry, so a FIFO written on the
    // quad-SPI clock, which stops with CS#, must keep the direct write.
    if (REGISTERED_WRITE) begin : registered
        logic write_pending;
        logic [DEPTH_LOG2-1:0] pending_address;
        logic [WIDTH-1:0] pending_data;

        always_ff @(posedge write_clk) begin
            pending_address <= write_binary[DEPTH_LOG2-1:0];
            pending_data <= write_data;
            if (write_pending) storage[pending_address] <= pending_data;
        end

        always_ff @(posedge write_clk or posedge write_reset) begin
            if (write_reset) begin
                write_pending <= 1'b0;
                write_gray <= '0;
            end else begin
                write_pending <= write_fire;
                write_gray <= accepted_gray;
            end
        end
    end else begin : direct
        always_ff @(posedge write_clk) begin
            if (write_fire) storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
        end

        assign write_gray = accepted_gray;
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) read_pointer_sync (
        .clk(write_clk), .reset(write_reset), .data_in(read_gray), .data_out(read_gray_at_write)
    );

    // read side, the same arrangement for the empty flag
    logic read_empty;
    logic [DEPTH_LOG2:0] read_binary_ahead, read_gray_ahead;
    wire read_fire = read_ready && !read_empty;
    wire read_empty_next = read_fire ? read_gray_ahead == write_gray_at_read
                                     : read_gray == write_gray_at_read;

    assign read_valid = !read_empty;
    assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_binary <= '0;
            read_gray <= '0;
            read_binary_ahead <= (DEPTH_LOG2 + 1)'(1);
            read_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
            read_empty <= 1'b1;
        end else begin
            if (read_fire) begin
                read_binary <= read_binary_ahead;
                read_gray <= read_gray_ahead;
                read_binary_ahead <= read_binary_ahead + 1'b1;
                read_gray_ahead <= to_gray(read_binary_ahead + 1'b1);
            end
            read_empty <= read_empty_next;
        end
    end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(2)) write_pointer_sync (
        .clk(read_clk), .reset(read_reset), .data_in(write_gray), .data_out(write_gray_at_read)
    );

endmodule

module strip_buffer #(
    parameter int ROWS    = 65,
    parameter int COLUMNS = 256
) (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [14:0] write_address,
    input  logic [15:0] write_data,

    input  logic [14:0] read_address,
    output logic [15:0] read_data
);

    // the data of a read address appear four clocks later. a row holds
    // COLUMNS words at row * COLUMNS, and each bank is one 1024 x 18 block.

    localparam int BankWords = 1024;
    localparam int Banks     = (ROWS * COLUMNS + BankWords - 1) / BankWords;
    localparam int Groups    = (Banks + 3) / 4;

    logic [4:0]              write_bank, read_bank;
    logic [Banks-1:0][15:0]  bank_data;
    logic [Banks-1:0][15:0]  bank_held;
    logic [Banks-1:0]        select_read, select_held;
    logic [Groups-1:0][15:0] group_data;

    assign write_bank = write_address[14:10];
    assign read_bank  = read_address[14:10];

    for (genvar b = 0; b < Banks; b++) begin : bank
        // a strip row is never written while a pass reads it, so yosys is
        // told to leave out the bypass for a read that meets a write
        (* no_rw_check *) logic [15:0] memory [BankWords];

        always_ff @(posedge clk) begin
            if (write_enable && write_bank == 5'(b)) memory[write_address[9:0]] <= write_data;
            bank_data[b] <= memory[read_address[9:0]];
        end
    end

    // bank select, one-hot and aligned with the bank outputs
    always_ff @(posedge clk) begin
        for (int b = 0; b < Banks; b++) select_read[b] <= read_bank == 5'(b);
        select_held <= select_read;
        bank_held   <= bank_data;
    end

    // and-or reduction in two registered levels
    always_ff @(posedge clk) begin
        for (int g = 0; g < Groups; g++) begin
            group_data[g] <= '0;
            for (int b = 4 * g; b < 4 * g + 4 && b < Banks; b++) begin
                if (select_held[b]) group_data[g] <= bank_held[b];
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [15:0] merged;
        merged = '0;
        for (int g = 0; g < Groups; g++) merged |= group_data[g];
        read_data <= merged;
    end

endmodule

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

    // the data of a read address appear five clocks later. a row holds
    // COLUMNS words at row * COLUMNS, and each bank is one 1024 x 18 block.

    localparam int BankWords = 1024;
    localparam int Banks     = (ROWS * COLUMNS + BankWords - 1) / BankWords;
    localparam int Groups    = (Banks + 3) / 4;

    logic [Banks-1:0][15:0]  bank_data;
    logic [Banks-1:0][15:0]  bank_held;
    logic [Banks-1:0]        select_read, select_held;
    logic [Groups-1:0][15:0] group_data;

    // Addresses and write data are registered again for each group of four
    // banks, and the write enable for each bank, so that no register drives
    // all the block RAMs of the strip. Keep stops synthesis merging the
    // copies. A write lands a clock later and so does every read, so a pass
    // still reads a newly completed row three clocks after its last write.
    logic [Groups-1:0][14:0] read_address_near;
    logic [Groups-1:0][9:0]  write_address_near;
    logic [Groups-1:0][15:0] write_data_near;
    logic [Banks-1:0]        write_near;

    // the copies sit beside their block rams, so their paths into them pass
    // a buffer to meet hold with the skew allowance
    logic [Groups-1:0][9:0]  read_address_held;
    logic [Groups-1:0][9:0]  write_address_held;
    logic [Groups-1:0][15:0] write_data_held;
    logic [Banks-1:0]        write_held;

    for (genvar g = 0; g < Groups; g++) begin : near
        (* keep *) always_ff @(posedge clk) read_address_near[g]  <= read_address;
        (* keep *) always_ff @(posedge clk) write_address_near[g] <= write_address[9:0];
        (* keep *) always_ff @(posedge clk) write_data_near[g]    <= write_data;

        hold_buffer #(.WIDTH(36)) near_hold (
            .data_in ({read_address_near[g][9:0], write_address_near[g], write_data_near[g]}),
            .data_out({read_address_held[g], write_address_held[g], write_data_held[g]})
        );
    end

    hold_buffer #(.WIDTH(Banks)) write_hold (.data_in(write_near), .data_out(write_held));

    for (genvar b = 0; b < Banks; b++) begin : bank
        // a strip row is never written while a pass reads it, so yosys is
        // told to leave out the bypass for a read that meets a write
        (* no_rw_check *) logic [15:0] memory [BankWords];

        always_ff @(posedge clk) begin
            write_near[b] <= write_enable && write_address[14:10] == 5'(b);
            if (write_held[b]) memory[write_address_held[b / 4]] <= write_data_held[b / 4];
            bank_data[b] <= memory[read_address_held[b / 4]];
        end
    end

    // bank select, one-hot and aligned with the bank outputs
    always_ff @(posedge clk) begin
        for (int b = 0; b < Banks; b++) select_read[b] <= read_address_near[b / 4][14:10] == 5'(b);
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

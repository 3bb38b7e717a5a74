module pose_table_ram (
    input  logic         core_clk,
    input  logic         write_enable,
    input  logic [1:0]   write_slot,
    input  logic [2:0]   write_sample,
    input  logic [257:0] write_data,

    input  logic         acc_clk,
    input  logic         read_enable,
    input  logic [4:0]   read_address,
    output logic [257:0] read_data
);

    // A sample is written and read whole, T x, y and z in bits 95:0 and the
    // nine rotation entries above them.
    // The 24 entries fit distributed RAM far better than eight block RAMs.
    logic [4:0] write_address;
    assign write_address = {write_slot, write_sample};

    for (genvar word = 0; word < 12; word++) begin : words
        localparam int Width = (word < 3) ? 32 : 18;
        localparam int Base  = (word < 3) ? 32 * word : 96 + 18 * (word - 3);

        (* ram_style = "distributed" *) logic [Width-1:0] storage [32];

        always_ff @(posedge core_clk) begin
            if (write_enable) storage[write_address] <= write_data[Base +: Width];
        end

        always_ff @(posedge acc_clk) begin
            if (read_enable) read_data[Base +: Width] <= storage[read_address];
        end
    end

endmodule

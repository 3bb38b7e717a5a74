module beam_table_ram (
    input  logic             core_clk,
    input  logic [2:0]       write_enable,
    input  logic [9:0]       write_address,
    input  logic [17:0]      write_data,

    input  logic             acc_clk,
    input  logic             read_enable,
    input  logic [9:0]       read_address,
    output logic [2:0][17:0] read_data
);

    // one 1024 x 18 block per component
    for (genvar component = 0; component < 3; component++) begin : components
        logic [17:0] storage [1024];

        always_ff @(posedge core_clk) begin
            if (write_enable[component]) storage[write_address] <= write_data;
        end

        always_ff @(posedge acc_clk) begin
            if (read_enable) read_data[component] <= storage[read_address];
        end
    end

endmodule

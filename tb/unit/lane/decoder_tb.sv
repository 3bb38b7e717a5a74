module decoder_tb;

    localparam int LATENCY = 4;

    logic        clk = 1'b0;
    logic [9:0]  code = '0;
    logic        k;
    logic [7:0]  data;
    logic        code_violation;
    logic [11:0] table_entry [1024];
    string       table_file;
    int          errors = 0;
    int          checked = 0;
    int          valid_codes = 0;

    decoder_8b10b dut (.clk(clk), .code(code), .k(k), .data(data), .code_violation(code_violation));

    always #5000 clk = !clk;

    initial begin
        if (!$value$plusargs("table=%s", table_file)) $fatal(1, "no +table");
        $readmemh(table_file, table_entry);

        for (int value = 0; value < 1024 + LATENCY; value++) begin
            @(posedge clk);
            #1;
            if (value >= LATENCY) begin
                int applied;
                applied = value - LATENCY;
                checked++;
                if (table_entry[applied][9]) begin
                    if (!code_violation || k || data != 8'h00) begin
                        $display("code %010b: expected violation, got k=%0d data=%02x violation=%0d",
                                 10'(applied), k, data, code_violation);
                        errors++;
                    end
                end else begin
                    valid_codes++;
                    if (code_violation || k != table_entry[applied][8] || data != table_entry[applied][7:0]) begin
                        $display("code %010b: expected k=%0d data=%02x, got k=%0d data=%02x violation=%0d",
                                 10'(applied), table_entry[applied][8], table_entry[applied][7:0], k, data,
                                 code_violation);
                        errors++;
                    end
                end
            end
            if (value < 1024) code = 10'(value);
        end

        if (valid_codes < 400) begin
            $display("table holds only %0d valid codes", valid_codes);
            errors++;
        end
        $display("decoder: %0d codes, %0d valid, %0d errors", checked, valid_codes, errors);
        if (errors != 0) $fatal(1, "decoder test failed");
        $finish;
    end

endmodule

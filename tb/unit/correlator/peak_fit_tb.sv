module peak_fit_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #4.444 clk = ~clk;

    logic         request_valid = 1'b0;
    logic         request_ready;
    logic [15:0]  request_frame = '0;
    logic [2:0]   request_reason = '0;
    logic         request_incomplete = 1'b0;
    logic [12:0]  request_valid_cells = '0;
    logic         request_tile = 1'b0;
    logic [9:0]   request_window_x = '0;
    logic [9:0]   request_window_y = '0;
    logic [7:0]   request_first_line = '0;
    logic [7:0]   request_last_line = '0;
    logic [7:0]   request_column = '0;
    logic [7:0]   request_line = '0;
    logic [55:0]  request_score = '0;
    logic [55:0]  request_left = '0;
    logic [55:0]  request_right = '0;
    logic [55:0]  request_above = '0;
    logic [55:0]  request_below = '0;
    logic         fix_valid;
    logic         fix_ready = 1'b0;
    logic [15:0]  fix_frame;
    logic [255:0] fix_words;
    logic         fix_done;

    peak_fit dut (.*);

    localparam int MaxCases = 1024;

    int          cases;
    logic [63:0] fields [MaxCases][15];
    logic [15:0] expected [MaxCases][16];
    int          errors = 0;
    int          checks = 0;
    int          received = 0;

    task automatic read_cases(input string path);
        int file, count;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "cannot open %s", path);
        count = $fscanf(file, "%d", cases);
        if (count != 1 || cases > MaxCases) $fatal(1, "bad case count");
        for (int c = 0; c < cases; c++) begin
            for (int f = 0; f < 15; f++) begin
                count = $fscanf(file, "%h", fields[c][f]);
                if (count != 1) $fatal(1, "bad field %0d of case %0d", f, c);
            end
            for (int w = 0; w < 16; w++) begin
                count = $fscanf(file, "%h", expected[c][w]);
                if (count != 1) $fatal(1, "bad word %0d of case %0d", w, c);
            end
        end
        $fclose(file);
    endtask

    // records, each followed by a done strobe
    int   dones = 0;
    logic taken = 1'b0;

    always @(posedge clk) begin
        taken <= fix_valid && fix_ready;
        if (fix_done) dones++;
        if (fix_done != taken) begin
            errors++;
            $display("ERROR: done strobe out of step with the record transfer");
        end
    end

    always @(posedge clk) begin
        fix_ready <= ($urandom % 3) != 0;
        if (fix_valid && fix_ready) begin
            if (received >= cases) begin
                errors++;
                $display("ERROR: record beyond the last case");
            end else begin
                checks++;
                if (fix_frame != 16'(received)) begin
                    errors++;
                    $display("ERROR: record %0d carries frame %0d", received, fix_frame);
                end
                for (int w = 0; w < 16; w++) begin
                    if (fix_words[16 * w +: 16] != expected[received][w]) begin
                        errors++;
                        if (errors < 20)
                            $display("ERROR: case %0d word %0d is %04x, expected %04x", received, w + 8,
                                     fix_words[16 * w +: 16], expected[received][w]);
                    end
                end
            end
            received++;
        end
    end

    initial begin
        string directory;
        if (!$value$plusargs("cases=%s", directory)) $fatal(1, "no +cases=<directory>");
        read_cases({directory, "/peak_fit.txt"});

        repeat (3) @(posedge clk);
        reset <= 1'b0;
        repeat (3) @(posedge clk);

        for (int c = 0; c < cases; c++) begin
            repeat ($urandom % 3) @(posedge clk);
            request_valid       <= 1'b1;
            request_frame       <= 16'(c);
            request_reason      <= 3'(fields[c][0]);
            request_incomplete  <= fields[c][1][0];
            request_valid_cells <= 13'(fields[c][2]);
            request_tile        <= fields[c][3][0];
            request_window_x    <= 10'(fields[c][4]);
            request_window_y    <= 10'(fields[c][5]);
            request_first_line  <= 8'(fields[c][6]);
            request_last_line   <= 8'(fields[c][7]);
            request_column      <= 8'(fields[c][8]);
            request_line        <= 8'(fields[c][9]);
            request_score       <= 56'(fields[c][10]);
            request_left        <= 56'(fields[c][11]);
            request_right       <= 56'(fields[c][12]);
            request_above       <= 56'(fields[c][13]);
            request_below       <= 56'(fields[c][14]);
            @(posedge clk iff request_ready);
            request_valid <= 1'b0;
        end

        repeat (200) @(posedge clk);
        if (dones != cases) begin
            errors++;
            $display("ERROR: %0d done strobes for %0d requests", dones, cases);
        end
        if (received != cases) begin
            errors++;
            $display("ERROR: %0d records for %0d requests", received, cases);
        end
        if (errors != 0) begin
            $display("%0d passed, %0d failed", checks, errors);
            $fatal(1, "peak fit testbench failed");
        end
        $display("%0d passed, 0 failed", checks);
        $finish;
    end

endmodule

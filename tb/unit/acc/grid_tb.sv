module grid_tb;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        core_clk = 1'b0;
    logic        core_reset = 1'b1;

    logic        write_valid = 1'b0;
    logic        write_bank = 1'b0;
    logic [13:0] write_cell = '0;
    logic [15:0] write_elevation = '0;
    logic [1:0]  geometry_busy;
    logic        geometry_drop = 1'b0;
    logic        geometry_drop_bank = 1'b0;

    logic        close_valid = 1'b0;
    logic        close_ready;
    logic [15:0] close_frame = '0;
    logic [13:0] close_flags = '0;
    logic        close_table_present = 1'b0;
    logic        close_tile = 1'b0;
    logic [9:0]  close_window_x = '0;
    logic [9:0]  close_window_y = '0;
    logic [31:0] close_accepted = '0;
    logic [31:0] close_dropped = '0;

    logic [1:0]  bank_busy;
    logic        banks_clear;

    logic        cell_valid;
    logic        cell_ready = 1'b0;
    logic [17:0] cell_data;
    logic        frame_valid;
    logic        frame_acknowledge = 1'b0;
    logic [15:0] frame_number;
    logic [13:0] frame_flags;
    logic        frame_table_present;
    logic        frame_tile;
    logic [9:0]  frame_window_x;
    logic [9:0]  frame_window_y;
    logic [31:0] frame_accepted;
    logic [31:0] frame_dropped;

    grid_accumulator dut (.*);

    // acc 75 MHz, core 112.5 MHz
    always #6667 clk = !clk;
    always #4444 core_clk = !core_clk;

    int errors = 0;
    int scenarios = 0;

    // the geometry output register is the last stage that the geometry counts as busy
    assign geometry_busy = {(write_valid && write_bank) || (geometry_drop && geometry_drop_bank),
                            (write_valid && !write_bank) || (geometry_drop && !geometry_drop_bank)};

    // The port a select of each block column follows the finisher a clock
    // late. A return must never find it on the finisher, and a finisher read
    // must never find it on the accumulator.
    int select_errors = 0;

    for (genvar b = 0; b < 2; b++) begin : select_check
        for (genvar c = 0; c < 5; c++) begin : column
            always @(posedge clk) begin
                if (!reset && dut.banks[b].columns[c].a_clearing != dut.clearing) begin
                    if (select_errors < 10) $display("error: bank %0d column %0d clear select differs from the clear", b, c);
                    select_errors++;
                end
                if (!reset && dut.stage_a_valid && dut.stage_a_bank == b[0] && dut.banks[b].columns[c].a_finishing) begin
                    if (select_errors < 10) $display("error: return to bank %0d read while column %0d selects the finisher", b, c);
                    select_errors++;
                end
                if (!reset && dut.issue && dut.pass_bank == b[0] && !dut.banks[b].columns[c].a_finishing) begin
                    if (select_errors < 10) $display("error: finisher read of bank %0d while column %0d selects stage a", b, c);
                    select_errors++;
                end
                if (!reset && dut.banks[b].columns[c].fetched_copy != dut.fetched_valid) begin
                    if (select_errors < 10) $display("error: bank %0d column %0d fetched copy differs from fetched_valid", b, c);
                    select_errors++;
                end
            end
        end
    end

    // expected frames
    typedef struct {
        longint header [9];
        logic [17:0] words [16384];
    } frame_t;

    frame_t expected [$];
    int     frames_checked = 0;
    int     frames_aborted = 0;
    int     cells_checked = 0;

    // stimulus
    string  lines [$];

    task automatic read_vectors(string path);
        int    file;
        string text;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("error: cannot open %s", path);
            errors++;
            return;
        end
        while ($fgets(text, file) != 0) lines.push_back(text);
        $fclose(file);
    endtask

    // core side: takes each frame's record and cells, stalls at random, then acknowledges
    int     received = 0;
    bit     receiving = 1'b0;
    frame_t current;
    int     stall_percent = 30;

    always @(posedge core_clk) begin
        cell_ready <= ($urandom_range(0, 99) >= stall_percent);
    end

    task automatic core_side();
        forever begin
            @(negedge core_clk);
            if (core_reset) begin
                if (receiving) begin
                    frames_aborted++;
                    if (current.header[8] == 0) begin
                        $display("error: frame %0d cut by a core reset that was not planned", current.header[0]);
                        errors++;
                    end
                end
                receiving = 1'b0;
                frame_acknowledge = 1'b0;
                continue;
            end
            if (!receiving && frame_valid && !frame_acknowledge) begin
                if (expected.size() == 0) begin
                    $display("error: frame %0d offered with nothing expected", frame_number);
                    errors++;
                    frame_acknowledge = 1'b1;
                    continue;
                end
                current = expected.pop_front();
                if (frame_number != 16'(current.header[0]) || frame_flags != 14'(current.header[1]) ||
                    frame_table_present != 1'(current.header[2]) || frame_tile != 1'(current.header[3]) ||
                    frame_window_x != 10'(current.header[4]) || frame_window_y != 10'(current.header[5]) ||
                    frame_accepted != 32'(current.header[6]) || frame_dropped != 32'(current.header[7])) begin
                    $display("error: record frame %0d flags %h table %0d tile %0d window %0d %0d accepted %0d dropped %0d",
                             frame_number, frame_flags, frame_table_present, frame_tile, frame_window_x,
                             frame_window_y, frame_accepted, frame_dropped);
                    $display("       expected frame %0d flags %h table %0d tile %0d window %0d %0d accepted %0d dropped %0d",
                             current.header[0], current.header[1], current.header[2], current.header[3],
                             current.header[4], current.header[5], current.header[6], current.header[7]);
                    errors++;
                end
                receiving = 1'b1;
                received = 0;
            end
            if (receiving && !frame_valid) begin
                // the request fell before the frame was acknowledged, so the pass was abandoned
                frames_aborted++;
                if (current.header[8] == 0) begin
                    $display("error: frame %0d abandoned after %0d cells", current.header[0], received);
                    errors++;
                end
                receiving = 1'b0;
            end
            if (!frame_valid && frame_acknowledge) frame_acknowledge = 1'b0;
        end
    endtask

    always @(posedge core_clk) begin
        if (!core_reset && cell_valid && cell_ready) begin
            if (!receiving) begin
                $display("error: cell %h with no frame offered", cell_data);
                errors++;
            end else if (received >= 16384) begin
                $display("error: frame %0d has more than 16384 cells", current.header[0]);
                errors++;
            end else begin
                if (cell_data != current.words[received]) begin
                    if (errors < 20) $display("error: frame %0d cell %0d is %h, expected %h", current.header[0],
                                              received, cell_data, current.words[received]);
                    errors++;
                end
                cells_checked++;
                received++;
                if (received == 16384) begin
                    frames_checked++;
                    fork
                        begin
                            repeat ($urandom_range(1, 40)) @(negedge core_clk);
                            if (receiving && received == 16384) begin
                                frame_acknowledge = 1'b1;
                                receiving = 1'b0;
                            end
                        end
                    join_none
                end
            end
        end
    end

    // acc side
    task automatic acc_reset_pulse();
        @(negedge clk);
        reset = 1'b1;
        write_valid = 1'b0;
        geometry_drop = 1'b0;
        close_valid = 1'b0;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        released_at = $time;
    endtask

    // clocks from the release of the acc reset to the end of the bank clear
    time released_at;

    task automatic wait_clear();
        longint clocks;
        while (!banks_clear) @(negedge clk);
        clocks = longint'(($time - released_at) / 13334);
        if (clocks < 8192 || clocks > 8200) begin
            $display("error: banks clear %0d clocks after the reset", clocks);
            errors++;
        end
    endtask

    // the pass of the frame closed last has sent some cells
    longint last_closed = -1;

    task automatic wait_cells(int count);
        while (!(receiving && current.header[0] == last_closed && received >= count)) @(negedge clk);
    endtask

    initial begin
        string path;
        string word;
        int    position;
        longint v [9];
        position = 0;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("error: no +vectors file given");
            $fatal(1);
        end
        read_vectors(path);
        fork core_side(); join_none

        repeat (4) @(negedge clk);
        reset = 1'b0;
        released_at = $time;
        repeat (2) @(negedge core_clk);
        core_reset = 1'b0;
        wait_clear();

        while (position < lines.size()) begin
            string text;
            text = lines[position];
            position++;
            void'($sscanf(text, "%s", word));
            if (word == "scenario") begin
                scenarios++;
                while (position < lines.size()) begin
                    frame_t frame;
                    text = lines[position];
                    void'($sscanf(text, "%s", word));
                    if (word != "expect_frame") break;
                    position++;
                    void'($sscanf(text, "%s %d %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4],
                                  v[5], v[6], v[7], v[8]));
                    for (int n = 0; n < 9; n++) frame.header[n] = v[n];
                    for (int n = 0; n < 16384; n++) begin
                        logic [17:0] value;
                        void'($sscanf(lines[position + n], "%h", value));
                        frame.words[n] = value;
                    end
                    position += 16384;
                    expected.push_back(frame);
                end
            end else if (word == "write") begin
                void'($sscanf(text, "%s %d %d %d", word, v[0], v[1], v[2]));
                if (bank_busy[v[0]]) begin
                    $display("error: write to bank %0d while it is held", v[0]);
                    errors++;
                end
                write_valid = 1'b1;
                write_bank = 1'(v[0]);
                write_cell = 14'(v[1]);
                write_elevation = 16'(v[2]);
                @(negedge clk);
                write_valid = 1'b0;
            end else if (word == "clock") begin
                // one clock of a model case: a return the gate passes or drops, and a close
                void'($sscanf(text, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]));
                if (v[0] != 0 && bank_busy[v[1]] != (v[4] != 0)) begin
                    $display("error: case return to bank %0d, bank held %0d, expected %0d", v[1], bank_busy[v[1]], v[4]);
                    errors++;
                end
                write_valid = (v[0] != 0) && !bank_busy[v[1]];
                write_bank = 1'(v[1]);
                write_cell = 14'(v[2]);
                write_elevation = 16'(v[3]);
                close_valid = (v[5] != 0);
                close_frame = 16'(v[6]);
                close_flags = '0;
                close_table_present = 1'b0;
                close_tile = 1'b0;
                close_window_x = '0;
                close_window_y = '0;
                close_accepted = 32'(v[7]);
                close_dropped = '0;
                if (close_valid && !close_ready) begin
                    $display("error: close of frame %0d refused", v[6]);
                    errors++;
                end
                @(negedge clk);
                write_valid = 1'b0;
                if (close_valid) last_closed = v[6];
                close_valid = 1'b0;
            end else if (word == "drop") begin
                void'($sscanf(text, "%s %d", word, v[0]));
                geometry_drop = 1'b1;
                geometry_drop_bank = 1'(v[0]);
                @(negedge clk);
                geometry_drop = 1'b0;
            end else if (word == "gap") begin
                void'($sscanf(text, "%s %d", word, v[0]));
                repeat (v[0]) @(negedge clk);
            end else if (word == "wait_bank") begin
                int waited;
                void'($sscanf(text, "%s %d", word, v[0]));
                waited = 0;
                while (bank_busy[v[0]] && waited < 400000) begin
                    @(negedge clk);
                    waited++;
                end
                if (bank_busy[v[0]]) begin
                    $display("error: bank %0d never released", v[0]);
                    $display("FAIL: grid, %0d errors", errors + 1);
                    $fatal(1);
                end
            end else if (word == "close") begin
                void'($sscanf(text, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]));
                close_valid = 1'b1;
                close_frame = 16'(v[0]);
                close_flags = 14'(v[1]);
                close_table_present = 1'(v[2]);
                close_tile = 1'(v[3]);
                close_window_x = 10'(v[4]);
                close_window_y = 10'(v[5]);
                close_accepted = 32'(v[6]);
                close_dropped = 32'(v[7]);
                @(posedge clk);
                while (!close_ready) @(posedge clk);
                @(negedge clk);
                close_valid = 1'b0;
                last_closed = v[0];
                if (!bank_busy[v[0] % 2]) begin
                    $display("error: bank %0d not held after the close of frame %0d", v[0] % 2, v[0]);
                    errors++;
                end
            end else if (word == "reset") begin
                acc_reset_pulse();
                wait_clear();
            end else if (word == "reset_in_pass") begin
                wait_cells(1000);
                acc_reset_pulse();
                wait_clear();
            end else if (word == "core_reset_in_pass") begin
                wait_cells(1000);
                @(negedge core_clk);
                core_reset = 1'b1;
                repeat (4) @(negedge core_clk);
                core_reset = 1'b0;
                @(negedge clk);
            end else if (word == "end") begin
                int waited;
                waited = 0;
                while ((expected.size() != 0 || receiving) && waited < 400000) begin
                    @(negedge clk);
                    waited++;
                end
                if (expected.size() != 0 || receiving) begin
                    $display("error: %0d frames never offered", expected.size() + int'(receiving));
                    errors++;
                end
                $display("grid scenario %0d: %0d frames checked, %0d abandoned, %0d cells", scenarios,
                         frames_checked, frames_aborted, cells_checked);
            end else begin
                $display("error: unparsed line %s", text);
                errors++;
            end
        end
        if (scenarios < 20 || frames_checked < 30) begin
            $display("error: %0d scenarios and %0d frames checked", scenarios, frames_checked);
            errors++;
        end
        errors += select_errors;
        if (errors != 0) begin
            $display("FAIL: grid, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: grid");
        $finish;
    end

endmodule

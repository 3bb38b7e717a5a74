module chain_tb;

    logic clk = 1'b0;
    logic reset = 1'b1;
    logic core_clk = 1'b0;
    logic core_reset = 1'b1;

    always #6667 clk = !clk;
    always #4444 core_clk = !core_clk;

    // gate inputs
    logic        event_valid = 1'b0;
    logic        event_ready;
    logic [79:0] event_data = '0;
    logic        lane_clock_present = 1'b1;
    logic        lane_clock_lost = 1'b0;
    logic        lane_clock_returned = 1'b0;
    logic [5:0]  lane_enable = 6'h3F;
    logic [29:0] frame_period = 30'd16_000_000;
    logic [29:0] frame_origin = '0;
    logic        commit_request = 1'b0;
    logic [15:0] commit_frame = '0;
    logic [29:0] commit_t0 = '0;
    logic [4:0]  commit_spacing_log2 = '0;
    logic [3:0]  commit_count = '0;
    logic        commit_tile = 1'b0;
    logic [9:0]  commit_window_x = '0;
    logic [9:0]  commit_window_y = '0;
    logic        commit_acknowledge;
    logic        commit_accepted;
    logic [1:0]  commit_slot;

    // between the units
    logic             return_valid;
    logic             return_ready;
    logic [29:0]      return_time;
    logic [16:0]      return_depth;
    logic [13:0]      return_tangent_x;
    logic [13:0]      return_tangent_y;
    logic [2:0]       return_lane;
    logic             return_bank;
    logic [1:0]       return_slot;
    logic [2:0][29:0] slot_t0;
    logic [2:0][4:0]  slot_spacing_log2;
    logic [2:0][3:0]  slot_count;
    logic             banks_clear;
    logic [1:0]       bank_busy;
    logic             close_valid;
    logic             close_ready;
    logic [15:0]      close_frame;
    logic [13:0]      close_flags;
    logic             close_table_present;
    logic             close_tile;
    logic [9:0]       close_window_x;
    logic [9:0]       close_window_y;
    logic [31:0]      close_accepted;
    logic [31:0]      close_dropped;
    logic             pose_read_enable;
    logic [4:0]       pose_read_address;
    logic [257:0]     pose_read_data = '0;
    logic             write_valid;
    logic             write_bank;
    logic [13:0]      write_cell;
    logic [15:0]      write_elevation;
    logic [1:0]       geometry_busy;
    logic [5:0]       count_accepted;
    logic             count_no_return;
    logic             count_outside_table;
    logic             count_outside_grid;
    logic             drop_bank;

    // core side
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

    /* verilator lint_off PINCONNECTEMPTY */
    frame_gate gate (
        .clk(clk), .reset(reset),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data), .merge_overflow(1'b0),
        .lane_clock_present(lane_clock_present), .lane_clock_lost(lane_clock_lost),
        .lane_clock_returned(lane_clock_returned), .lane_in_reset(1'b0),
        .run(1'b1), .lane_enable(lane_enable), .frame_period(frame_period), .frame_origin(frame_origin),
        .commit_request(commit_request), .commit_frame(commit_frame), .commit_t0(commit_t0),
        .commit_spacing_log2(commit_spacing_log2), .commit_count(commit_count), .commit_tile(commit_tile),
        .commit_window_x(commit_window_x), .commit_window_y(commit_window_y),
        .commit_acknowledge(commit_acknowledge), .commit_accepted(commit_accepted), .commit_slot(commit_slot),
        .return_valid(return_valid), .return_ready(return_ready), .return_time(return_time),
        .return_depth(return_depth), .return_tangent_x(return_tangent_x), .return_tangent_y(return_tangent_y),
        .return_lane(return_lane),
        .return_bank(return_bank), .return_slot(return_slot),
        .slot_t0(slot_t0), .slot_spacing_log2(slot_spacing_log2), .slot_count(slot_count),
        .banks_clear(banks_clear), .bank_busy(bank_busy),
        .close_valid(close_valid), .close_ready(close_ready), .close_frame(close_frame),
        .close_flags(close_flags), .close_table_present(close_table_present), .close_tile(close_tile),
        .close_window_x(close_window_x), .close_window_y(close_window_y),
        .close_accepted(close_accepted), .close_dropped(close_dropped),
        .engine_time(), .time_offset(), .lane_barred(), .lanes_relocking(), .last_decided(),
        .count_late(), .count_out_of_range(), .count_no_table(), .count_bank_held(), .count_barred(),
        .count_frame_closed(), .count_offset_change()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    return_geometry geometry (
        .clk(clk), .reset(reset),
        .return_valid(return_valid), .return_ready(return_ready), .return_time(return_time),
        .return_depth(return_depth), .return_tangent_x(return_tangent_x), .return_tangent_y(return_tangent_y),
        .return_lane(return_lane),
        .return_bank(return_bank), .return_slot(return_slot),
        .slot_t0(slot_t0), .slot_spacing_log2(slot_spacing_log2), .slot_count(slot_count),
        .pose_read_enable(pose_read_enable), .pose_read_address(pose_read_address),
        .pose_read_data(pose_read_data),
        .write_valid(write_valid), .write_bank(write_bank), .write_cell(write_cell),
        .write_elevation(write_elevation), .busy(geometry_busy), .count_accepted(count_accepted),
        .count_no_return(count_no_return), .count_outside_table(count_outside_table),
        .count_outside_grid(count_outside_grid), .drop_bank(drop_bank)
    );

    grid_accumulator accumulator (
        .clk(clk), .reset(reset), .core_clk(core_clk), .core_reset(core_reset),
        .write_valid(write_valid), .write_bank(write_bank), .write_cell(write_cell),
        .write_elevation(write_elevation), .geometry_busy(geometry_busy),
        .geometry_drop(count_no_return || count_outside_table || count_outside_grid),
        .geometry_drop_bank(drop_bank),
        .close_valid(close_valid), .close_ready(close_ready), .close_frame(close_frame),
        .close_flags(close_flags), .close_table_present(close_table_present), .close_tile(close_tile),
        .close_window_x(close_window_x), .close_window_y(close_window_y),
        .close_accepted(close_accepted), .close_dropped(close_dropped),
        .bank_busy(bank_busy), .banks_clear(banks_clear),
        .cell_valid(cell_valid), .cell_ready(cell_ready), .cell_data(cell_data),
        .frame_valid(frame_valid), .frame_acknowledge(frame_acknowledge), .frame_number(frame_number),
        .frame_flags(frame_flags), .frame_table_present(frame_table_present), .frame_tile(frame_tile),
        .frame_window_x(frame_window_x), .frame_window_y(frame_window_y),
        .frame_accepted(frame_accepted), .frame_dropped(frame_dropped)
    );

    // pose tables, written by the testbench as the register file would
    logic [257:0] pose_memory [32];

    always_ff @(posedge clk) begin
        if (pose_read_enable) pose_read_data <= pose_memory[pose_read_address];
    end

    int errors = 0;
    int scenarios = 0;

    // expected frames
    typedef struct {
        longint header [9];
        logic [17:0] words [16384];
    } frame_t;

    frame_t expected [$];
    int     frames_checked = 0;
    int     cells_checked = 0;
    logic [257:0] table_samples [longint];

    // core side, as in the grid testbench
    int     received = 0;
    bit     receiving = 1'b0;
    frame_t current;

    always @(posedge core_clk) cell_ready <= ($urandom_range(0, 99) >= 20);

    always @(negedge core_clk) begin
        if (!core_reset) begin
            if (!receiving && frame_valid && !frame_acknowledge) begin
                if (expected.size() == 0) begin
                    $display("error: frame %0d offered with nothing expected", frame_number);
                    errors++;
                    frame_acknowledge = 1'b1;
                end else begin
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
            end
            if (!frame_valid && frame_acknowledge) frame_acknowledge = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset && cell_valid && cell_ready) begin
            if (!receiving || received >= 16384) begin
                $display("error: cell %h outside a frame", cell_data);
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
                            frame_acknowledge = 1'b1;
                            receiving = 1'b0;
                        end
                    join_none
                end
            end
        end
    end

    // grid writes per lane, counted from the geometry's lane pulses
    longint lanes_expected [6];
    longint lanes_seen [6];
    bit     lanes_given = 1'b0;

    always @(negedge clk) begin
        if (!reset) begin
            if (count_accepted != 6'd0 && (!write_valid || $countones(count_accepted) != 1)) begin
                $display("error: lane pulses %b with write_valid %b", count_accepted, write_valid);
                errors++;
            end
            for (int l = 0; l < 6; l++) lanes_seen[l] += longint'(count_accepted[l]);
        end
    end

    task automatic check_lanes();
        if (!lanes_given) begin
            $display("error: scenario %0d has no expect_lanes line", scenarios);
            errors++;
        end
        for (int l = 0; l < 6; l++) begin
            if (lanes_seen[l] != lanes_expected[l]) begin
                $display("error: scenario %0d lane %0d wrote %0d returns, expected %0d", scenarios, l,
                         lanes_seen[l], lanes_expected[l]);
                errors++;
            end
        end
        $display("chain: scenario %0d grid writes per lane %0d %0d %0d %0d %0d %0d", scenarios, lanes_seen[0],
                 lanes_seen[1], lanes_seen[2], lanes_seen[3], lanes_seen[4], lanes_seen[5]);
        for (int l = 0; l < 6; l++) lanes_seen[l] = 0;
        lanes_given = 1'b0;
    endtask

    // stimulus, the frame gate testbench's format with tables and expected frames
    string  lines [$];
    time    scenario_start;

    task automatic wait_until(longint at);
        while (longint'($time - scenario_start) < at) @(negedge clk);
    endtask

    task automatic drain();
        do @(negedge clk); while (event_valid || gate.head_valid || gate.tail_valid);
        repeat (3) @(negedge clk);
    endtask

    initial begin
        string  path;
        string  text;
        string  word;
        int     file;
        int     position;
        longint v [9];
        logic [257:0] wide;
        logic [79:0]  hex;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("error: no +vectors file given");
            $fatal(1);
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("error: cannot open %s", path);
            $fatal(1);
        end
        while ($fgets(text, file) != 0) lines.push_back(text);
        $fclose(file);

        repeat (2) @(negedge core_clk);
        core_reset = 1'b0;
        position = 0;
        while (position < lines.size()) begin
            text = lines[position];
            position++;
            void'($sscanf(text, "%s", word));
            if (word == "scenario") begin
                if (scenarios != 0) begin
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
                    check_lanes();
                end
                scenarios++;
                table_samples.delete();
                @(negedge clk);
                reset = 1'b1;
                event_valid = 1'b0;
                commit_request = 1'b0;
                lane_clock_present = 1'b1;
                repeat (4) @(negedge clk);
                reset = 1'b0;
                scenario_start = $time;
            end else if (word == "config") begin
                void'($sscanf(text, "%s %d %d %d", word, v[0], v[1], v[2]));
                frame_period = 30'(v[0]);
                frame_origin = 30'(v[1]);
                lane_enable = 6'(v[2]);
            end else if (word == "expect_lanes") begin
                if ($sscanf(text, "%s %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5]) != 7) begin
                    $display("error: unparsed line %s", text);
                    errors++;
                end
                for (int l = 0; l < 6; l++) lanes_expected[l] = v[l];
                lanes_given = 1'b1;
            end else if (word == "sample") begin
                void'($sscanf(text, "%s %d %d %h", word, v[0], v[1], wide));
                table_samples[v[0] * 8 + v[1]] = wide;
            end else if (word == "expect_frame") begin
                frame_t frame;
                void'($sscanf(text, "%s %d %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5],
                              v[6], v[7], v[8]));
                for (int n = 0; n < 9; n++) frame.header[n] = v[n];
                for (int n = 0; n < 16384; n++) begin
                    logic [17:0] value;
                    void'($sscanf(lines[position + n], "%h", value));
                    frame.words[n] = value;
                end
                position += 16384;
                expected.push_back(frame);
            end else if (word == "event") begin
                void'($sscanf(text, "%s %d %h %d", word, v[0], hex, v[1]));
                wait_until(v[0]);
                event_valid = 1'b1;
                event_data = hex;
                @(posedge clk);
                while (!event_ready) @(posedge clk);
                @(negedge clk);
                event_valid = 1'b0;
            end else if (word == "commit") begin
                void'($sscanf(text, "%s %d %d %d %d %d %d %d %d", word, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]));
                if (v[0] > 0) wait_until(v[0]);
                drain();
                commit_frame = 16'(v[1]);
                commit_t0 = 30'(v[2]);
                commit_spacing_log2 = 5'(v[3]);
                commit_count = 4'(v[4]);
                commit_tile = 1'(v[5]);
                commit_window_x = 10'(v[6]);
                commit_window_y = 10'(v[7]);
                repeat (2) @(negedge clk);
                commit_request = 1'b1;
                while (!commit_acknowledge) @(negedge clk);
                if (commit_accepted) begin
                    if (!table_samples.exists(v[1] * 8)) begin
                        $display("error: no samples for frame %0d", v[1]);
                        errors++;
                    end else begin
                        for (int i = 0; i < 8; i++) pose_memory[{commit_slot, 3'(i)}] = table_samples[v[1] * 8 + i];
                    end
                end
                commit_request = 1'b0;
                while (commit_acknowledge) @(negedge clk);
            end else if (word == "lost") begin
                void'($sscanf(text, "%s %d", word, v[0]));
                wait_until(v[0]);
                drain();
                lane_clock_present = 1'b0;
                lane_clock_lost = 1'b1;
                @(negedge clk);
                lane_clock_lost = 1'b0;
            end else if (word == "released") begin
                void'($sscanf(text, "%s %d", word, v[0]));
                wait_until(v[0]);
                drain();
                lane_clock_present = 1'b1;
                lane_clock_returned = 1'b1;
                @(negedge clk);
                lane_clock_returned = 1'b0;
            end else if (word == "end") begin
                void'($sscanf(text, "%s %d", word, v[0]));
                wait_until(v[0]);
            end else if (word == "release") begin
                // the accumulator releases its banks itself
            end else begin
                $display("error: unparsed line %s", text);
                errors++;
            end
        end

        begin
            int waited;
            waited = 0;
            while ((expected.size() != 0 || receiving) && waited < 400000) begin
                @(negedge clk);
                waited++;
            end
        end
        if (expected.size() != 0 || receiving) begin
            $display("error: %0d frames never offered", expected.size() + int'(receiving));
            errors++;
        end
        check_lanes();
        $display("chain: %0d scenarios, %0d frames and %0d cells checked", scenarios, frames_checked, cells_checked);
        if (scenarios < 3 || frames_checked < 20) errors++;
        if (errors != 0) begin
            $display("FAIL: chain, %0d errors", errors);
            $fatal(1);
        end
        $display("PASS: chain");
        $finish;
    end

endmodule

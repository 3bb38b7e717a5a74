module correlator_tb;

    localparam int AfterRecords   = 0;
    localparam int AfterStream    = 1;
    localparam int AfterCoreReset = 2;

    localparam int NoAbort          = 0;
    localparam int StreamAbort      = 1;
    localparam int DemResetInStream = 2;
    localparam int DemResetAfterGo  = 3;
    localparam int CoreResetAfterGo = 4;
    localparam int DemResetAtStart  = 5;
    localparam int DemResetAtTemplate = 6;

    localparam int MaxFrames = 64;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #4.444 clk = ~clk;

    // dut
    logic         start = 1'b0;
    logic [15:0]  start_frame = '0;
    logic         start_table_present = 1'b0;
    logic         start_incomplete = 1'b0;
    logic         start_tile = 1'b0;
    logic [9:0]   start_window_x = '0;
    logic [9:0]   start_window_y = '0;
    logic [7:0]   start_extent = '0;
    logic [12:0]  start_min_valid = '0;
    logic         stream_abort = 1'b0;
    logic         cell_valid = 1'b0;
    logic [17:0]  cell_word = '0;
    logic         dem_request_valid;
    logic         dem_request_ready;
    logic         dem_request_write;
    logic [20:0]  dem_request_address;
    logic [17:0]  dem_request_data;
    logic [4:0]   dem_request_length;
    logic         dem_read_valid;
    logic [17:0]  dem_read_data;
    logic         dem_in_reset = 1'b0;
    logic         tile_busy;
    logic         tile_slot;
    logic         fix_valid;
    logic         fix_ready;
    logic [15:0]  fix_frame;
    logic [255:0] fix_words;
    logic         fix_done;

    ssd_correlator dut (
        .core_clk            (clk),
        .core_reset          (reset),
        .start               (start),
        .start_frame         (start_frame),
        .start_table_present (start_table_present),
        .start_incomplete    (start_incomplete),
        .start_tile          (start_tile),
        .start_window_x      (start_window_x),
        .start_window_y      (start_window_y),
        .start_extent        (start_extent),
        .start_min_valid     (start_min_valid),
        .stream_abort        (stream_abort),
        .cell_valid          (cell_valid),
        .cell_word           (cell_word),
        .dem_request_valid   (dem_request_valid),
        .dem_request_ready   (dem_request_ready),
        .dem_request_write   (dem_request_write),
        .dem_request_address (dem_request_address),
        .dem_request_data    (dem_request_data),
        .dem_request_length  (dem_request_length),
        .dem_read_valid      (dem_read_valid),
        .dem_read_data       (dem_read_data),
        .dem_in_reset        (dem_in_reset),
        .tile_busy           (tile_busy),
        .tile_slot           (tile_slot),
        .fix_valid           (fix_valid),
        .fix_ready           (fix_ready),
        .fix_frame           (fix_frame),
        .fix_words           (fix_words),
        .fix_done            (fix_done)
    );

    int unsigned errors = 0;
    int unsigned checks = 0;
    longint unsigned cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    // record mismatches are always shown, whatever came before them
    task automatic fail_record(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    function automatic string word_name(input int word);
        case (word)
            8:       return "reason and flags";
            9:       return "u0 and v0";
            10:      return "delta_u";
            11:      return "delta_v";
            12, 13:  return "fix_x";
            14, 15:  return "fix_y";
            16, 17, 18, 19: return "score";
            20:      return "valid cells";
            21:      return "window_x";
            22:      return "window_y";
            default: return "tile";
        endcase
    endfunction

    // sram a, in order with a random latency and random stalls. a core
    // reset empties the client's read path along with the unit
    logic [15:0] dem [1 << 21];
    int unsigned burst_address [$];
    longint unsigned burst_due [$];
    int unsigned word_in_burst = 0;
    int unsigned latency_max = 40;
    int unsigned requests_seen = 0;
    logic        ready_draw = 1'b0;

    assign dem_request_ready = ready_draw && !dem_in_reset;

    always @(posedge clk) begin
        ready_draw <= ($urandom % 4) != 0;
        dem_read_valid <= 1'b0;
        if (dem_in_reset || reset) begin
            burst_address.delete();
            burst_due.delete();
            word_in_burst = 0;
        end else begin
            if (dem_request_valid && dem_request_ready) begin
                requests_seen++;
                if (dem_request_write) fail("the correlator wrote to sram a");
                if (dem_request_length != 5'd16) fail($sformatf("burst length %0d", dem_request_length));
                if (tile_busy && dem_request_address[20] != tile_slot) fail("request outside the busy tile slot");
                burst_address.push_back(32'(dem_request_address));
                burst_due.push_back(cycle + 64'(3 + $urandom % latency_max));
            end
            if (burst_due.size() != 0 && burst_due[0] <= cycle && ($urandom % 8) != 0) begin
                dem_read_valid <= 1'b1;
                dem_read_data  <= {2'b11, dem[burst_address[0] + word_in_burst]};
                word_in_burst++;
                if (word_in_burst == 16) begin
                    word_in_burst = 0;
                    void'(burst_address.pop_front());
                    void'(burst_due.pop_front());
                end
            end
        end
    end

    // script
    int          frames;
    int          frame_number  [MaxFrames];
    int          frame_table   [MaxFrames];
    int          frame_incomplete [MaxFrames];
    int          frame_tile    [MaxFrames];
    int          frame_window_x [MaxFrames];
    int          frame_window_y [MaxFrames];
    int          frame_extent  [MaxFrames];
    int          frame_min     [MaxFrames];
    int          frame_start   [MaxFrames];
    int          frame_abort   [MaxFrames];
    int          frame_abort_at [MaxFrames];
    int          frame_scores  [MaxFrames];
    int          frame_gap     [MaxFrames];
    int          frame_pace    [MaxFrames];
    logic [15:0] record_words  [MaxFrames][16];
    int          record_frame  [MaxFrames];
    int          records_before [MaxFrames];
    int          records;
    logic [17:0] grid [16384];
    logic [55:0] expected_scores [193 * 193];
    string       directory;

    task automatic read_script();
        int    file, count, index;
        string keyword;
        records = 0;
        file = $fopen({directory, "/script.txt"}, "r");
        if (file == 0) $fatal(1, "no script in %s", directory);
        count = $fscanf(file, "%s %d", keyword, frames);
        if (count != 2 || keyword != "frames" || frames > MaxFrames) $fatal(1, "bad script header");
        for (int f = 0; f < frames; f++) begin
            count = $fscanf(file, "%s %d %h %d %d %d %d %d %d %d %d %d %d %d %d %d", keyword, index,
                            frame_number[f], frame_table[f], frame_incomplete[f], frame_tile[f],
                            frame_window_x[f], frame_window_y[f], frame_extent[f], frame_min[f],
                            frame_start[f], frame_abort[f], frame_abort_at[f], frame_scores[f],
                            frame_gap[f], frame_pace[f]);
            if (count != 16 || keyword != "frame" || index != f) $fatal(1, "bad frame line %0d", f);
            if (frame_pace[f] < 1 || frame_pace[f] > 100) $fatal(1, "frame %0d paces cells at %0d%%", f, frame_pace[f]);
            count = $fscanf(file, "%s", keyword);
            if (count != 1 || keyword != "record") $fatal(1, "bad record line %0d", f);
            records_before[f] = records;
            if (frame_abort[f] == CoreResetAfterGo) begin
                count = $fscanf(file, "%s", keyword);
                if (count != 1 || keyword != "none") $fatal(1, "frame %0d expects a record", f);
                continue;
            end
            record_frame[records] = f;
            for (int w = 0; w < 16; w++) begin
                count = $fscanf(file, "%h", record_words[records][w]);
                if (count != 1) $fatal(1, "bad record word %0d of frame %0d", w, f);
            end
            records++;
        end
        $fclose(file);
    endtask

    // records, checked in frame order
    int records_seen = 0;
    longint unsigned go_cycle = 0;

    longint unsigned first_issue_cycle = 0;
    longint unsigned last_issue_cycle = 0;

    always @(posedge clk) begin
        if (dut.go) go_cycle <= cycle;
        if (dut.sequencer.sample_valid) last_issue_cycle <= cycle;
        if (dut.sequencer.sample_valid && last_issue_cycle < go_cycle) first_issue_cycle <= cycle;
    end

    logic ready_random = 1'b0;

    assign fix_ready = ready_random;

    int dones = 0;
    logic taken = 1'b0;

    always @(posedge clk) begin
        taken <= fix_valid && fix_ready;
        if (fix_done) dones++;
        if (fix_done != taken) fail("done strobe not in the clock after the record was taken");
    end

    always @(posedge clk) begin
        ready_random <= ($urandom % 3) != 0;
        if (fix_valid && fix_ready) begin
            if (records_seen >= records) begin
                fail("record beyond the last frame");
            end else begin
                automatic int f = record_frame[records_seen];
                checks++;
                if (fix_frame != 16'(frame_number[f]))
                    fail_record($sformatf("record %0d is for frame number %04x, expected %04x (frame %0d)",
                                          records_seen, fix_frame, frame_number[f], f));
                for (int w = 0; w < 16; w++) begin
                    if (fix_words[16 * w +: 16] != record_words[records_seen][w])
                        fail_record($sformatf("frame %0d record word %0d (%s) is %04x, expected %04x", f, w + 8,
                                              word_name(w + 8), fix_words[16 * w +: 16],
                                              record_words[records_seen][w]));
                end
                $display("record %0d: reason %0d flags %02x u0 %0d v0 %0d delta %0d %0d at cycle %0d",
                         records_seen, fix_words[7:0], fix_words[15:8], fix_words[23:16], fix_words[31:24],
                         $signed(fix_words[47:32]), $signed(fix_words[63:48]), cycle);
                if (fix_words[7:0] == 8'd0)
                    $display("  go to record %0d, first pass to record %0d, last sample to record %0d clocks",
                             cycle - go_cycle, cycle - first_issue_cycle, cycle - last_issue_cycle);
            end
            records_seen++;
        end
    end

    // scores of the frame that the engine runs
    int engine_frame = -1;
    int scores_seen = 0;
    int score_errors [MaxFrames];
    int scores_compared = 0;
    int scores_expected = 0;

    task automatic load_scores(input int f);
        if (frame_scores[f] != 0) $readmemh($sformatf("%s/scores_%0d.hex", directory, f), expected_scores);
        scores_expected += frame_scores[f];
    endtask

    always @(posedge clk) begin
        if (dut.scorer.score_valid && engine_frame >= 0 && frame_scores[engine_frame] != 0) begin
            automatic int index = int'(dut.scorer.score_line) * 193 + int'(dut.scorer.score_column);
            if (index != scores_seen) fail($sformatf("score %0d arrived as %0d", scores_seen, index));
            if (index < frame_scores[engine_frame]) begin
                checks++;
                scores_compared++;
                if (dut.scorer.score != expected_scores[index]) begin
                    errors++;
                    score_errors[engine_frame]++;
                    if (score_errors[engine_frame] <= 3)
                        $display("ERROR at cycle %0d: frame %0d score (%0d, %0d) is %0h, expected %0h", cycle,
                                 engine_frame, dut.scorer.score_column, dut.scorer.score_line, dut.scorer.score,
                                 expected_scores[index]);
                end
            end
            scores_seen++;
        end
    end

    // progress trace
    bit trace_state;
    initial trace_state = $test$plusargs("trace");

    always @(posedge clk) begin
        if (trace_state && cycle % 4096 == 0)
            $display("cycle %0d: engine %0d sequencer %0d offset %0d pass %0d rows %0d lines %0d/%0d scored %0d",
                     cycle, dut.engine, dut.sequencer.state, dut.sequencer.offset, dut.sequencer.pass,
                     dut.rows_received, dut.scorer.lines_written, dut.scorer.fetch_line, dut.lines_scored);
    end

    // words of abandoned requests that the fetch dropped
    int words_dropped = 0;

    always @(posedge clk) if (!reset && dut.fetch.word_dropped) words_dropped++;

    // the block rams are built without read-during-write bypass, so a read
    // whose data are used must never meet a write to the same word
    always @(posedge clk) begin
        if (!reset) begin
            if (dut.strip_write && dut.issue_tag.valid && dut.strip_write_address == dut.strip_address)
                fail("strip buffer read meets a write");
            if (dut.capture.stage1_write && dut.sequencer.state != 0)
                fail("template written while a fix reads it");
            if (dut.accumulator.stage3_valid && !dut.accumulator.stage3_last && dut.accumulator.useful &&
                dut.accumulator.stage3_column == dut.accumulator.column)
                fail("running line read meets a write");
            if (dut.accumulator.stage3_valid && dut.accumulator.stage3_last && dut.scorer.fetch_stage[0] &&
                {dut.accumulator.stage3_half, dut.accumulator.stage3_column} == dut.line_address)
                fail("finished line read meets a write");
        end
    end

    // tile slot protection
    always @(posedge clk) begin
        if (!reset && dut.fetch.active && dut.fetch.rows_received < dut.fetch.rows_wanted && !tile_busy)
            fail("rows still wanted without the tile slot busy");
    end

    // a frame
    event reset_released;

    task automatic core_reset_pulse();
        reset <= 1'b1;
        repeat (10) @(posedge clk);
        reset <= 1'b0;
        -> reset_released;
    endtask

    task automatic dem_reset_pulse();
        dem_in_reset <= 1'b1;
        repeat (20) @(posedge clk);
        dem_in_reset <= 1'b0;
    endtask

    int current_frame = -1;

    always @(posedge clk) begin
        if (dut.run) begin
            engine_frame = current_frame;
            scores_seen = 0;
            load_scores(current_frame);
        end
    end

    task automatic run_frame(input int f);
        int sent;
        $readmemh($sformatf("%s/grid_%0d.hex", directory, f), grid);

        if (frame_start[f] == AfterRecords) begin
            while (records_seen < records_before[f]) @(posedge clk);
            repeat (frame_gap[f] + 1 + $urandom % 40) @(posedge clk);
        end else if (frame_start[f] == AfterCoreReset) begin
            // the unit's own reset copies leave reset a clock after core_reset,
            // so the start comes in the first clock that the unit can take it
            @(reset_released);
            @(posedge clk);
        end else begin
            repeat (1 + $urandom % 4) @(posedge clk);
        end

        if (frame_abort[f] == DemResetAtStart) begin
            dem_in_reset <= 1'b1;
            repeat (2) @(posedge clk);
            fork
                begin
                    repeat (20) @(posedge clk);
                    dem_in_reset <= 1'b0;
                end
            join_none
        end

        current_frame = f;
        start               <= 1'b1;
        start_frame         <= 16'(frame_number[f]);
        start_table_present <= frame_table[f] != 0;
        start_incomplete    <= frame_incomplete[f] != 0;
        start_tile          <= frame_tile[f] != 0;
        start_window_x      <= 10'(frame_window_x[f]);
        start_window_y      <= 10'(frame_window_y[f]);
        start_extent        <= 8'(frame_extent[f]);
        start_min_valid     <= 13'(frame_min[f]);
        // the first cell comes with the start or a few clocks after it
        if (($urandom % 2) == 0 || frame_start[f] == AfterCoreReset) begin
            @(posedge clk);
            start <= 1'b0;
            repeat ($urandom % 3) @(posedge clk);
        end
        if (frame_abort[f] == DemResetAfterGo) begin
            fork
                begin
                    @(posedge clk iff dut.go);
                    repeat (frame_abort_at[f]) @(posedge clk);
                    dem_reset_pulse();
                end
            join_none
        end

        // the running fix is cut in the clock in which this frame's template ends
        if (frame_abort[f] == DemResetAtTemplate) begin
            fork
                begin
                    @(posedge clk iff dut.capture.last_delay[2]);
                    dem_in_reset <= 1'b1;
                    @(posedge clk);
                    dem_in_reset <= 1'b0;
                end
            join_none
        end

        if (frame_abort[f] == CoreResetAfterGo) begin
            fork
                begin
                    @(posedge clk iff dut.go);
                    repeat (frame_abort_at[f]) @(posedge clk);
                    core_reset_pulse();
                end
            join_none
        end

        sent = 0;
        while (sent < 16384) begin
            if (frame_abort[f] == StreamAbort && sent == frame_abort_at[f]) break;
            if (reset) break;
            if (frame_abort[f] == DemResetInStream && sent == frame_abort_at[f]) begin
                fork dem_reset_pulse(); join_none
            end
            if (($urandom % 100) < frame_pace[f]) begin
                cell_valid <= 1'b1;
                cell_word  <= grid[sent];
                sent++;
            end else begin
                cell_valid <= 1'b0;
                cell_word  <= 18'h3ffff;
            end
            @(posedge clk);
            start <= 1'b0;
        end
        cell_valid <= 1'b0;
        if (frame_abort[f] == StreamAbort) begin
            stream_abort <= 1'b1;
            @(posedge clk);
            stream_abort <= 1'b0;
        end
    endtask

    initial begin
        longint unsigned limit;
        if (!$value$plusargs("cases=%s", directory)) $fatal(1, "no +cases=<directory>");
        read_script();
        $readmemh({directory, "/dem.hex"}, dem);

        repeat (5) @(posedge clk);
        reset <= 1'b0;
        repeat (5) @(posedge clk);

        limit = 0;
        for (int f = 0; f < frames; f++)
            limit += 64'(frame_extent[f] == 0 ? 1 : frame_extent[f]) * 16384 + 64'(frame_gap[f]) +
                     64'(16384 * 100 / frame_pace[f]) + 40000;
        fork
            begin
                for (int f = 0; f < frames; f++) begin
                    $display("frame %0d starts at cycle %0d", f, cycle);
                    run_frame(f);
                end
                while (records_seen < records || reset) @(posedge clk);
                repeat (100) @(posedge clk);
            end
            begin
                while (cycle < limit) @(posedge clk);
                fail($sformatf("time-out after %0d cycles with %0d of %0d records", cycle, records_seen, records));
            end
        join_any
        disable fork;

        if (records_seen != records) fail($sformatf("%0d records, %0d expected", records_seen, records));
        if (dones != records_seen) fail($sformatf("%0d done strobes for %0d records", dones, records_seen));
        begin
            int scripted = 0;
            for (int f = 0; f < frames; f++) scripted += frame_scores[f];
            if (scores_compared != scripted || scores_expected != scripted)
                fail($sformatf("%0d scores compared and %0d loaded, %0d in the script", scores_compared,
                               scores_expected, scripted));
        end
        if (requests_seen == 0) fail("no sram a request");
        for (int f = 0; f < frames; f++)
            if (score_errors[f] != 0)
                $display("frame %0d: %0d of %0d scores differ", f, score_errors[f], frame_scores[f]);
        $display("%0d records, %0d scores compared, %0d sram bursts, %0d words dropped, %0d cycles",
                 records_seen, scores_compared, requests_seen, words_dropped, cycle);
        if (errors != 0) begin
            $display("%0d passed, %0d failed", checks - errors, errors);
            $fatal(1, "correlator testbench failed");
        end
        $display("%0d passed, 0 failed", checks);
        $finish;
    end

endmodule

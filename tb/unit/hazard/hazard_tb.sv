module hazard_tb;

    parameter int FOOTPRINT = 9;

    localparam int Cells     = 128 * 128;
    localparam int MapSide   = 129 - FOOTPRINT;
    localparam int Words     = 2 * MapSide * MapSide;
    localparam int MaxFrames = 32;

    // a frame may take the unit at most this long, stalls included
    localparam int FrameTimeout = 40 * Cells;

    localparam int StartEarly  = 1;
    localparam int ResetInput  = 1;
    localparam int ResetOutput = 2;

    logic clk = 1'b0;
    always #5 clk = !clk;

    logic        core_reset;
    logic        frame_start;
    logic [6:0]  min_valid;
    logic [11:0] slope_limit, rough_limit;
    logic        cell_valid, cell_ready;
    logic [17:0] cell_data;
    logic        map_valid, map_ready;
    logic [17:0] map_data;
    logic        frame_done;

    hazard_unit #(.FOOTPRINT(FOOTPRINT)) dut (
        .core_clk(clk), .core_reset,
        .frame_start, .min_valid, .slope_limit, .rough_limit,
        .cell_valid, .cell_ready, .cell_data,
        .map_valid, .map_ready, .map_data,
        .frame_done
    );

    // frames from the model
    string       vectors;
    int          frames;
    int          frame_min_valid [MaxFrames];
    int          frame_slope     [MaxFrames];
    int          frame_rough     [MaxFrames];
    int          frame_gap       [MaxFrames];
    int          frame_stall     [MaxFrames];
    int          frame_start_kind[MaxFrames];
    int          frame_reset     [MaxFrames];
    string       frame_name      [MaxFrames];
    logic [17:0] cells    [MaxFrames * Cells];
    logic [17:0] expected [MaxFrames * Words];

    initial begin
        int    file, index, count;
        int    corrupt;
        string name;

        if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "hazard_tb: +vectors=<directory> missing");
        file = $fopen({vectors, "/frames.txt"}, "r");
        if (file == 0) $fatal(1, "hazard_tb: no %s/frames.txt", vectors);
        frames = 0;
        while (!$feof(file)) begin
            count = $fscanf(file, "%d %d %d %d %d %d %d %d %s\n", index, frame_min_valid[frames],
                            frame_slope[frames], frame_rough[frames], frame_gap[frames], frame_stall[frames],
                            frame_start_kind[frames], frame_reset[frames], name);
            frame_name[frames] = name;
            if (count != 9 || index != frames) $fatal(1, "hazard_tb: frames.txt line %0d unreadable", frames);
            $readmemh($sformatf("%s/frame%0d.cells", vectors, frames), cells, frames * Cells, (frames + 1) * Cells - 1);
            $readmemh($sformatf("%s/frame%0d.map", vectors, frames), expected, frames * Words, (frames + 1) * Words - 1);
            frames++;
        end
        $fclose(file);
        if (frames == 0) $fatal(1, "hazard_tb: no frames");
        for (int k = 0; k < frames; k++)
            if ((^cells[k * Cells + Cells - 1]) === 1'bx || (^expected[k * Words + Words - 1]) === 1'bx)
                $fatal(1, "hazard_tb: frame %0d files short", k);

        // a deliberate error, to show that the checker catches one
        if ($value$plusargs("corrupt=%d", corrupt)) expected[corrupt] = expected[corrupt] ^ 18'h1;

        // a short run, for the four-state simulator
        if ($value$plusargs("frames=%d", count) && count < frames) frames = count;
    end

    // shared state between the driver and the checker
    bit  started [MaxFrames];
    bit  sending;
    int  send_frame;
    int  send_limit;
    int  frames_done;
    int  checked_frame;
    int  word_index;
    int  errors;
    int  words_checked;
    int  sent_cells;
    bit  in_reset;
    bit  aborted [MaxFrames];
    longint cycle;
    longint first_take [MaxFrames];
    longint done_cycle [MaxFrames];

    // frames that must be done before frame k takes its first cell
    function automatic int done_before(int k);
        int count = 0;
        for (int j = 0; j < k; j++) count += int'(!aborted[j]);
        return count;
    endfunction

    function automatic bit chance(int percent);
        return ($urandom % 100) < percent;
    endfunction

    task automatic error(string message);
        errors++;
        if (errors <= 20) $display("hazard_tb: cycle %0d: %s", cycle, message);
    endtask

    // output stalls
    always @(posedge clk) begin
        map_ready <= !in_reset && !chance(frame_stall[checked_frame < frames ? checked_frame : frames - 1]);
    end

    // checker
    bit take_last;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (core_reset || in_reset) begin
            if (cell_ready !== 1'b0) error("cell_ready during reset");
            if (map_valid !== 1'b0)  error("map_valid during reset");
            if (frame_done !== 1'b0) error("frame_done during reset");
        end else if ((^{cell_ready, map_valid, frame_done}) === 1'bx) begin
            error("unknown control output");
        end

        if (cell_valid && cell_ready) begin
            if (take_last) error("cells taken on consecutive clocks");
            if (frames_done < done_before(send_frame))
                error($sformatf("cell of frame %0d taken before the frame ahead of it was done", send_frame));
        end
        take_last <= cell_valid && cell_ready;

        if (map_valid && map_ready && !core_reset) begin
            if (checked_frame >= frames) begin
                error("map word after the last frame");
            end else begin
                logic [17:0] want;
                want = expected[checked_frame * Words + word_index];
                if (map_data !== want)
                    error($sformatf("frame %0d (%s) footprint %0d word %0d: got %05h, expected %05h",
                                    checked_frame, frame_name[checked_frame], word_index / 2, word_index % 2,
                                    map_data, want));
                words_checked++;
                word_index++;
            end
        end

        if (frame_done && !core_reset) begin
            if (checked_frame >= frames) error("frame_done after the last frame");
            else if (word_index != Words)
                error($sformatf("frame_done after %0d of %0d words", word_index, Words));
            done_cycle[checked_frame] <= cycle;
            frames_done++;
            checked_frame++;
            while (checked_frame < frames && aborted[checked_frame]) checked_frame++;
            word_index = 0;
        end
    end

    // cell driver, which holds a cell until it is taken

    always @(posedge clk) begin
        bit taken;
        taken = cell_valid && cell_ready;
        if (taken) begin
            if (sent_cells == 0) first_take[send_frame] <= cycle;
            sent_cells++;
        end
        if (!sending || core_reset) begin
            cell_valid <= 1'b0;
        end else if (cell_valid && !taken) begin
            cell_valid <= 1'b1;
        end else if (sent_cells < send_limit && !chance(frame_gap[send_frame])) begin
            cell_valid <= 1'b1;
            cell_data  <= cells[send_frame * Cells + sent_cells];
        end else begin
            cell_valid <= 1'b0;
        end
    end

    // sequencer; it drives on the falling edge, so exactly one rising edge
    // sees each strobe and each change of reset
    task automatic strobe_now(int k);
        frame_start = 1'b1;
        min_valid   = 7'(frame_min_valid[k]);
        slope_limit = 12'(frame_slope[k]);
        rough_limit = 12'(frame_rough[k]);
        @(negedge clk);
        frame_start = 1'b0;
        min_valid   = 'x;
        slope_limit = 'x;
        rough_limit = 'x;
    endtask

    task automatic start_frame(int k);
        @(negedge clk);
        strobe_now(k);
    endtask

    // the frame in hand is dropped once the checker has seen the reset, and
    // the next frame's strobe meets the first rising edge at which the unit
    // can take it. the unit's reset copies leave reset one rising edge after
    // core_reset, and cell_ready is checked low in that clock as well.
    task automatic reset_then_start(int k, int clocks);
        @(negedge clk);
        in_reset   = 1'b1;
        core_reset = 1'b1;
        repeat (clocks) @(posedge clk);
        abort_frame(k);
        @(negedge clk);
        core_reset = 1'b0;
        @(negedge clk);
        in_reset   = 1'b0;
        if (k + 1 < frames) begin
            started[k + 1] = 1'b1;
            strobe_now(k + 1);
        end
    endtask

    task automatic abort_frame(int k);
        aborted[k] = 1'b1;
        if (checked_frame == k) begin
            checked_frame = k + 1;
            word_index    = 0;
        end
    endtask

    initial begin
        int seed;
        longint wait_start;

        core_reset  = 1'b1;
        frame_start = 1'b0;
        cell_valid  = 1'b0;
        cell_data   = '0;
        min_valid   = '0;
        slope_limit = '0;
        rough_limit = '0;
        in_reset    = 1'b1;
        errors      = 0;
        cycle       = 0;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

        repeat (5) @(negedge clk);
        core_reset = 1'b0;
        in_reset   = 1'b0;
        @(posedge clk);

        for (int k = 0; k < frames; k++) begin
            bit early_done, decoy_done;
            int reset_after;

            if (!started[k]) begin
                wait_start = cycle;
                while (frames_done < done_before(k)) begin
                    @(posedge clk);
                    if (cycle - wait_start > FrameTimeout) $fatal(1, "hazard_tb: frame %0d never finished", k - 1);
                end
                repeat ($urandom % 20) @(posedge clk);
                start_frame(k);
                started[k] = 1'b1;
            end

            // cells, with the next frame's strobe halfway through when asked
            early_done  = 1'b0;
            decoy_done  = 1'b0;
            reset_after = frame_reset[k] == ResetInput ? 2000 + $urandom % 10000 : Cells;
            send_frame  = k;
            send_limit  = reset_after;
            sent_cells  = 0;
            sending     = 1'b1;
            wait_start  = cycle;
            while (sent_cells < send_limit) begin
                @(posedge clk);
                // an early strobe is preceded by one with other registers, which it must replace
                if (k + 1 < frames && frame_start_kind[k + 1] == StartEarly && !decoy_done &&
                    sent_cells >= Cells / 4) begin
                    @(negedge clk);
                    frame_start = 1'b1;
                    min_valid   = 7'd127;
                    slope_limit = 12'd0;
                    rough_limit = 12'd0;
                    @(negedge clk);
                    frame_start = 1'b0;
                    decoy_done  = 1'b1;
                end
                if (k + 1 < frames && frame_start_kind[k + 1] == StartEarly && !early_done &&
                    sent_cells >= Cells / 2) begin
                    start_frame(k + 1);
                    early_done     = 1'b1;
                    started[k + 1] = 1'b1;
                end
                if (cycle - wait_start > FrameTimeout) $fatal(1, "hazard_tb: frame %0d stuck at cell %0d", k, sent_cells);
            end
            sending = 1'b0;

            if (frame_reset[k] == ResetInput) begin
                reset_then_start(k, 3 + $urandom % 8);
            end else if (frame_reset[k] == ResetOutput) begin
                repeat (50 + $urandom % 200) @(posedge clk);
                if (frames_done >= done_before(k + 1)) $fatal(1, "hazard_tb: frame %0d drained before its reset", k);
                reset_then_start(k, 2);
            end
        end

        // last map
        wait_start = cycle;
        while (checked_frame < frames) begin
            @(posedge clk);
            if (cycle - wait_start > FrameTimeout) $fatal(1, "hazard_tb: frame %0d never finished", checked_frame);
        end
        repeat (100) @(posedge clk);

        // a frame with neither gaps nor stalls must run at one cell every two clocks
        for (int k = 0; k < frames; k++) begin
            if (!aborted[k] && frame_gap[k] == 0 && frame_stall[k] == 0) begin
                longint clocks;
                clocks = done_cycle[k] - first_take[k];
                $display("hazard_tb: frame %0d (%s) took %0d clocks from first cell to done", k, frame_name[k],
                         clocks);
                if (clocks > 2 * Cells + 256) error($sformatf("frame %0d slower than one cell per two clocks", k));
            end
        end

        if (errors != 0 || words_checked == 0)
            $fatal(1, "hazard_tb: FAIL, %0d errors, %0d words checked", errors, words_checked);
        $display("hazard_tb: PASS, %0d frames, %0d map words compared, %0d frames done", frames, words_checked,
                 frames_done);
        $finish;
    end

endmodule

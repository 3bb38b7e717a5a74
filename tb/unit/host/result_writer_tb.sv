module result_writer_tb;

    localparam int Cells = 16384;
    localparam int MapWords = 2 * 120 * 120;
    localparam int Frames = 5;
    localparam int LostFrame = 3;

    logic core_clk = 1'b0;
    always #4.444 core_clk = !core_clk;

    logic core_reset = 1'b1;

    // the first frame and its cells are offered a clock before core_reset
    // ends, so that they meet the writer while it is still in reset
    logic stimulus_hold = 1'b1;

    logic         cell_valid = 1'b0, cell_ready;
    logic [17:0]  cell_data = '0;
    logic         frame_valid = 1'b0, frame_taken;
    logic [15:0]  frame_number = '0, frame_flags = '0;
    logic [31:0]  frame_accepted = '0, frame_dropped = '0;
    logic         map_valid = 1'b0, map_ready;
    logic [17:0]  map_data = '0;
    logic         fix_valid = 1'b0, fix_ready;
    logic [255:0] fix_words = '0;
    logic         client_request_valid, client_request_ready = 1'b0, client_request_fence;
    logic [20:0]  client_request_address;
    logic [17:0]  client_request_data;
    logic         client_write_acknowledge = 1'b0, client_in_reset = 1'b0;
    logic         frame_done;
    logic [15:0]  done_frame, done_flags;
    logic [255:0] done_fix;

    result_writer writer (.*);

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors < 20) $display("%0t ERROR %s", $realtime, message);
        end
    endtask

    // the registered free-slot choice must name a free slot whenever a frame is taken
    always @(posedge core_clk)
        if (!core_reset && writer.take_cell && !writer.archive_active)
            check(writer.free_slot_found && !writer.slot_busy[writer.free_slot],
                  "a frame was taken into a busy slot");

    // no transfer is accepted while the writer's own reset copy is asserted,
    // which lasts a clock past core_reset
    always @(posedge core_clk)
        if (writer.writer_reset)
            check(!cell_ready && !frame_taken && !map_ready && !fix_ready, "a transfer accepted in reset");

    // frame contents
    function automatic logic [17:0] cell_word(input int frame, input int cell_index);
        logic [31:0] mix = 32'(frame * 40503 + cell_index * 2654435761);
        if (mix[7:0] < 8'd20) return {2'b01, 16'hFFFF};
        if (mix[7:0] < 8'd60) return 18'd0;
        return {2'b10, mix[23:8]};
    endfunction

    function automatic logic [17:0] map_word(input int frame, input int index);
        return 18'(frame * 7777 + index * 13 + 1);
    endfunction

    function automatic logic [15:0] fix_word(input int frame, input int word);
        if (word == 0) return (frame == 2) ? 16'h0105 : 16'h0200;
        return 16'(frame * 301 + word * 17);
    endfunction

    // sram b client stand-in
    logic [17:0] memory [int];
    int          fence_delay = -1;
    bit          lose_words = 1'b0;

    always @(posedge core_clk) begin
        client_write_acknowledge <= 1'b0;
        if (client_request_valid && client_request_ready) begin
            if (!lose_words) memory[int'(client_request_address)] = client_request_data;
            if (client_request_fence && !lose_words) fence_delay = 20;
        end
        if (fence_delay > 0) fence_delay--;
        if (fence_delay == 0) begin
            client_write_acknowledge <= 1'b1;
            fence_delay = -1;
        end
        client_request_ready <= !client_in_reset && ($urandom % 8 != 0);
    end

    // cell stream and frame data, with pauses
    int cells_sent[Frames];
    int cell_frame = 0, cell_position = 0, cell_pause = 0;

    always @(posedge core_clk) begin
        if (stimulus_hold) begin
            cell_valid <= 1'b0;
        end else begin
            if (frame_taken) frame_valid <= 1'b0;
            if (cell_valid && cell_ready) begin
                cells_sent[cell_frame] = cell_position + 1;
                cell_position++;
                if (cell_position == Cells) begin
                    cell_position = 0;
                    cell_frame++;
                    cell_pause = 3000;
                end else if ($urandom % 64 == 0) begin
                    cell_pause = $urandom % 20;
                end
            end
            if (cell_pause > 0) cell_pause--;
            cell_valid <= cell_frame < Frames && cell_pause == 0 && !(cell_valid && cell_ready && cell_position == 0);
            cell_data  <= cell_word(cell_frame, cell_position);
            if (cell_frame < Frames && cell_position == 0 && !frame_valid && !(cell_valid && cell_ready)) begin
                frame_valid    <= 1'b1;
                frame_number   <= 16'(cell_frame + 30);
                frame_flags    <= 16'(cell_frame << 8);
                frame_accepted <= 32'(cell_frame * 100000 + 12345);
                frame_dropped  <= 32'(cell_frame * 1000 + 7);
            end
        end
    end

    // map words lag the cells by nine rows
    int map_frame = 0, map_position = 0;

    always @(posedge core_clk) begin
        if (core_reset) begin
            map_valid <= 1'b0;
        end else begin
            if (map_valid && map_ready) begin
                map_position++;
                if (map_position == MapWords) begin
                    map_position = 0;
                    map_frame++;
                end
            end
            map_valid <= map_frame < Frames && !(map_valid && map_ready && map_position == 0) &&
                         (cells_sent[map_frame] == Cells ? $urandom % 4 != 0 : cells_sent[map_frame] - 9 * 128 > map_position);
            map_data  <= map_word(map_frame, map_position);
        end
    end

    // one fix record per frame, some time after its cells
    int fix_frame = 0, fix_wait = 2000;

    always @(posedge core_clk) begin
        if (core_reset) begin
            fix_valid <= 1'b0;
        end else begin
            if (fix_valid && fix_ready) begin
                fix_frame++;
                fix_wait = 2000;
            end
            if (fix_frame < Frames && cells_sent[fix_frame] == Cells && fix_wait > 0) fix_wait--;
            fix_valid <= fix_frame < Frames && cells_sent[fix_frame] == Cells && fix_wait == 0 && !(fix_valid && fix_ready);
            for (int word = 0; word < 16; word++) fix_words[16*word +: 16] <= fix_word(fix_frame, word);
        end
    end

    initial begin
        #41 stimulus_hold = 1'b0;
        #9  core_reset = 1'b0;
    end

    // sram b reset during one frame's archive
    initial begin
        @(negedge core_reset);
        while (cells_sent[LostFrame] < 5000) @(posedge core_clk);
        #1;
        client_in_reset = 1'b1;
        lose_words = 1'b1;
        repeat (50) @(posedge core_clk);
        #1;
        client_in_reset = 1'b0;
        lose_words = 1'b0;
    end

    // results
    int done_count = 0;
    int overlap_cycles = 0;

    always @(posedge core_clk) if (map_valid && map_ready && map_frame + 1 < Frames && cells_sent[map_frame + 1] > 0) overlap_cycles++;

    always @(posedge core_clk) begin
        if (frame_done) begin
            int frame;
            frame = done_count;
            check(done_frame == 16'(frame + 30), $sformatf("frame_done %0d for frame %0d", done_frame, frame + 30));
            for (int word = 0; word < 16; word++)
                check(done_fix[16*word +: 16] == fix_word(frame, word), $sformatf("frame %0d fix word %0d", frame, word));
            check(done_flags[15:8] == 8'(frame), $sformatf("frame %0d flags %04x", frame, done_flags));
            check(done_flags[4], $sformatf("frame %0d saturated flag", frame));
            check(done_flags[5] == (frame == 2 || frame == LostFrame), $sformatf("frame %0d fix_aborted flag %04x", frame, done_flags));
            done_count++;
        end
    end

    initial begin
        wait (done_count == Frames);
        repeat (10) @(posedge core_clk);
        for (int frame = 0; frame < Frames; frame++) begin
            int base;
            int valid_cells, saturated_cells;
            logic [15:0] expected_record[32];
            if (frame == LostFrame) continue;
            base = ((frame + 30) % 16) << 17;
            valid_cells = 0;
            saturated_cells = 0;
            for (int cell_index = 0; cell_index < Cells; cell_index++) begin
                valid_cells += int'(cell_word(frame, cell_index)[17]);
                saturated_cells += int'(cell_word(frame, cell_index)[16]);
                check(memory.exists(base + cell_index) && memory[base + cell_index] == cell_word(frame, cell_index),
                      $sformatf("frame %0d archive cell_index %0d", frame, cell_index));
            end
            for (int index = 0; index < MapWords; index++)
                check(memory.exists(base + 'h4000 + 3 * (index / 2) + index % 2) &&
                      memory[base + 'h4000 + 3 * (index / 2) + index % 2] == map_word(frame, index),
                      $sformatf("frame %0d map word %0d", frame, index));
            for (int footprint = 0; footprint < 14400; footprint++)
                check(!memory.exists(base + 'h4000 + 3 * footprint + 2), "third map word is not written");
            expected_record[0] = 16'(frame + 30);
            expected_record[1] = 16'(frame << 8) | 16'h0010 | ((frame == 2) ? 16'h0020 : 16'h0);
            expected_record[2] = 16'(frame * 100000 + 12345);
            expected_record[3] = 16'((frame * 100000 + 12345) >> 16);
            expected_record[4] = 16'(frame * 1000 + 7);
            expected_record[5] = 16'((frame * 1000 + 7) >> 16);
            expected_record[6] = 16'(valid_cells);
            expected_record[7] = 16'(saturated_cells);
            for (int word = 0; word < 16; word++) expected_record[8 + word] = fix_word(frame, word);
            for (int word = 24; word < 32; word++) expected_record[word] = 16'd0;
            for (int word = 0; word < 32; word++)
                check(memory.exists(base + 'h10000 + word) && memory[base + 'h10000 + word] == {2'b00, expected_record[word]},
                      $sformatf("frame %0d record word %0d: %05x expected %04x", frame, word,
                                memory[base + 'h10000 + word], expected_record[word]));
        end
        check(overlap_cycles > 1000, $sformatf("%0d map words taken after the next frame's cells began", overlap_cycles));
        $display("result_writer_tb: %0d frames, %0d errors", done_count, errors);
        if (errors != 0) $fatal(1, "result_writer_tb failed");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "result_writer_tb timed out");
    end

endmodule

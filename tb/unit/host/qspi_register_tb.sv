module qspi_register_tb;

    // clocks
    logic core_clk = 1'b0;
    logic acc_clk  = 1'b0;
    logic lane_clk = 1'b0;
    logic sram_clk = 1'b0;

    always #4.444 core_clk = !core_clk;
    always #6.667 acc_clk  = !acc_clk;
    always #3.125 lane_clk = !lane_clk;
    always #4.0   sram_clk = !sram_clk;

    // resets
    logic board_reset = 1'b1;
    logic qspi_reset  = 1'b1;
    logic qspi_board_reset = 1'b1;
    logic [1:0] sram_reset = 2'b11;
    logic register_reset, acc_board_reset, lane_board_reset;

    reset_sync core_sync (.clk(core_clk), .reset_in(board_reset), .reset_out(register_reset));
    reset_sync acc_sync  (.clk(acc_clk),  .reset_in(board_reset), .reset_out(acc_board_reset));
    reset_sync lane_sync (.clk(lane_clk), .reset_in(board_reset), .reset_out(lane_board_reset));

    // host bus with the board pull-ups
    logic       qspi_sck  = 1'b0;
    logic       qspi_cs_n = 1'b1;
    logic [3:0] host_out  = 4'h0;
    logic       host_oe   = 1'b0;
    logic [3:0] dut_io_out;
    logic       dut_io_oe;
    logic [3:0] io_bus;

    assign io_bus = host_oe ? host_out : dut_io_oe ? dut_io_out : 4'hF;

    // pad registers of the i/o shell
    logic [3:0] target_io_in, target_io_out;
    logic       target_io_oe, target_io_clear;

    always_ff @(posedge qspi_sck or posedge target_io_clear) begin
        if (target_io_clear) target_io_in <= '0;
        else                 target_io_in <= io_bus;
    end

    always_ff @(negedge qspi_sck or posedge target_io_clear) begin
        if (target_io_clear) begin
            dut_io_out <= '0;
            dut_io_oe  <= 1'b0;
        end else begin
            dut_io_out <= target_io_out;
            dut_io_oe  <= target_io_oe;
        end
    end

    // admission flop as in the clock and reset block
    logic qspi_admit;

    always_ff @(negedge qspi_cs_n or posedge qspi_reset) begin
        if (qspi_reset) qspi_admit <= 1'b0;
        else            qspi_admit <= 1'b1;
    end

    `include "qspi_host.svh"

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%0t ERROR %s", $realtime, message);
        end
    endtask

    always @(posedge qspi_sck) begin
        if (host_oe && dut_io_oe) begin
            errors++;
            $display("%0t ERROR bus contention", $realtime);
        end
    end

    // toggles of the register handshake, counted while handshake_watch is set
    bit   handshake_watch = 1'b0;
    int   request_toggles = 0, answer_toggles = 0;
    logic request_last, answer_last;

    always @(posedge core_clk) begin
        if (handshake_watch) begin
            if (register_request !== request_last) request_toggles++;
            if (register_acknowledge !== answer_last) answer_toggles++;
        end
        request_last <= register_request;
        answer_last  <= register_acknowledge;
    end

    // domain status levels
    logic core_reset = 1'b0, acc_reset = 1'b0, lane_down = 1'b0;

    // dut
    logic        register_request, register_write, register_acknowledge, register_refused, status_read_done;
    logic [23:0] register_address;
    logic [31:0] register_write_data, register_read_data;
    logic        irq, irq_pending;

    logic [1:0]       host_request_valid, host_request_ready, host_request_read;
    logic [1:0]       host_read_flush, host_read_valid, host_read_ready, host_refused;
    logic [1:0][20:0] host_request_address;
    logic [1:0][17:0] host_request_data, host_read_data;

    qspi_target target (
        .qspi_sck, .qspi_cs_n, .qspi_reset, .qspi_board_reset, .qspi_admit,
        .io_in(target_io_in), .io_out(target_io_out), .io_oe(target_io_oe), .io_clear(target_io_clear),
        .core_reset, .acc_reset, .lane_down, .register_reset, .irq_pending,
        .register_request, .register_write, .register_address, .register_write_data,
        .register_acknowledge, .register_refused, .register_read_data, .status_read_done,
        .sram_clk, .sram_reset,
        .host_request_valid, .host_request_ready, .host_request_read, .host_request_address, .host_request_data,
        .host_read_flush, .host_read_valid, .host_read_ready, .host_read_data,
        .host_refused
    );

    logic        soft_reset_lane, soft_reset_acc, soft_reset_core, soft_reset_sram_a, soft_reset_sram_b, soft_reset_qspi;
    logic [6:0]  hazard_min_valid;
    logic [11:0] slope_limit, rough_limit;
    logic [12:0] fix_min_valid;
    logic [7:0]  search_extent;
    logic        acc_run;
    logic [5:0]  acc_lane_enable;
    logic [29:0] acc_frame_period, acc_frame_origin;

    logic        lane_clock_present = 1'b1, lanes_relocking = 1'b0;
    logic [5:0]  lane_framed = 6'h2A, lane_barred = 6'h11;
    logic [29:0] engine_time = 30'h1234_5678;
    logic [15:0] time_offset = 16'h00AB;
    logic [15:0] last_decided = 16'd40;

    logic [5:0]  accepted_event = '0;
    logic [7:0]  drop_event = '0;
    logic        frame_closed_event = 1'b0, offset_changed_event = 1'b0;
    logic [5:0]  slot_error_event = '0, marker_failure_event = '0, synthetic_marker_event = '0;
    logic [5:0]  unlocked_drop_event = '0;
    logic        merge_overflow_event = 1'b0;

    logic        commit_request, commit_tile;
    logic [15:0] commit_frame;
    logic [29:0] commit_t0;
    logic [4:0]  commit_spacing_log2;
    logic [3:0]  commit_count;
    logic [9:0]  commit_window_x, commit_window_y;
    logic        commit_acknowledge = 1'b0, commit_accepted = 1'b0;
    logic [1:0]  commit_slot = '0;

    logic         pose_read_enable = 1'b0;
    logic [4:0]   pose_read_address = '0;
    logic [257:0] pose_read_data;

    logic         frame_done = 1'b0;
    logic [15:0]  done_frame = '0, done_flags = '0;
    logic [255:0] done_fix = '0;

    register_file registers (
        .core_clk, .register_reset,
        .register_request, .register_write, .register_address, .register_write_data,
        .register_acknowledge, .register_refused, .register_read_data, .status_read_done,
        .soft_reset_lane, .soft_reset_acc, .soft_reset_core, .soft_reset_sram_a, .soft_reset_sram_b, .soft_reset_qspi,
        .hazard_min_valid, .slope_limit, .rough_limit, .fix_min_valid, .search_extent, .irq, .irq_pending,
        .acc_clk, .acc_board_reset, .acc_run, .acc_lane_enable, .acc_frame_period, .acc_frame_origin,
        .lane_clock_present, .lanes_relocking, .lane_framed, .lane_barred, .engine_time, .time_offset, .last_decided,
        .accepted_event, .drop_event, .frame_closed_event, .offset_changed_event,
        .lane_clk, .lane_board_reset, .slot_error_event, .marker_failure_event, .synthetic_marker_event,
        .unlocked_drop_event,
        .merge_overflow_event,
        .commit_request, .commit_frame, .commit_t0, .commit_spacing_log2, .commit_count, .commit_tile,
        .commit_window_x, .commit_window_y, .commit_acknowledge, .commit_accepted, .commit_slot,
        .pose_read_enable, .pose_read_address, .pose_read_data,
        .frame_done, .done_frame, .done_flags, .done_fix
    );

    // Frame gate stand-in. A commit is accepted unless its frame is listed in
    // refuse_frames, and the slot is the frame modulo 3.
    logic [2:0] commit_sync_chain = '0;
    int gate_delay = 0;
    int unsigned refuse_frames[$];
    int commits_seen = 0;
    logic [15:0] gate_frame;
    logic [29:0] gate_t0;
    logic [4:0]  gate_spacing;
    logic [3:0]  gate_count;
    logic        gate_tile;
    logic [9:0]  gate_window_x, gate_window_y;

    always @(posedge acc_clk) begin
        bit refuse;
        commit_sync_chain <= {commit_sync_chain[1:0], commit_request};
        if (commit_sync_chain[1] && !commit_acknowledge && gate_delay < 40) gate_delay++;
        if (commit_sync_chain[1] && !commit_acknowledge && gate_delay == 40) begin
            gate_delay = 0;
            refuse = 1'b0;
            foreach (refuse_frames[i]) if (refuse_frames[i] == int'(commit_frame)) refuse = 1'b1;
            commit_acknowledge <= 1'b1;
            commit_accepted    <= !refuse;
            commit_slot        <= 2'(commit_frame % 3);
            gate_frame    <= commit_frame;
            gate_t0       <= commit_t0;
            gate_spacing  <= commit_spacing_log2;
            gate_count    <= commit_count;
            gate_tile     <= commit_tile;
            gate_window_x <= commit_window_x;
            gate_window_y <= commit_window_y;
            commits_seen++;
        end else if (!commit_sync_chain[1]) begin
            commit_acknowledge <= 1'b0;
        end
    end

    // SRAM side stand-in: two memories behind the host FIFOs, with random
    // backpressure and host writes refused in a protected range. A read entry
    // empties the read FIFO for two clocks and starts streaming from its address.
    logic [17:0] memory [2][int];
    int          protect_low[2] = '{-1, -1};
    int          protect_high[2] = '{-1, -1};
    int          session_address[2];
    bit          session_active[2] = '{0, 0};
    int          flush_left[2] = '{0, 0};
    int          words_written[2] = '{0, 0};
    int          words_refused[2] = '{0, 0};

    function automatic logic [17:0] memory_word(input int s, input int address);
        if (memory[s].exists(address)) return memory[s][address];
        return 18'(address * 7 + s * 1000 + 3);
    endfunction

    for (genvar s = 0; s < 2; s++) begin : sram_stand_in
        always @(posedge sram_clk) begin
            host_refused[s] <= 1'b0;
            if (sram_reset[s]) begin
                host_request_ready[s] <= 1'b0;
                host_read_valid[s]    <= 1'b0;
                host_read_flush[s]    <= 1'b0;
                session_active[s]     = 1'b0;
            end else begin
                if (flush_left[s] > 0) flush_left[s]--;
                host_read_flush[s] <= flush_left[s] > 0;
                if (host_request_valid[s] && host_request_ready[s]) begin
                    int address;
                    address = int'(host_request_address[s]);
                    if (host_request_read[s]) begin
                        session_active[s]  = 1'b1;
                        session_address[s] = address;
                        flush_left[s]      = 2;
                        host_read_flush[s] <= 1'b1;
                        host_read_valid[s] <= 1'b0;
                    end else if (address >= protect_low[s] && address <= protect_high[s]) begin
                        host_refused[s] <= 1'b1;
                        words_refused[s]++;
                    end else begin
                        memory[s][address] = host_request_data[s];
                        words_written[s]++;
                    end
                end
                host_request_ready[s] <= $urandom % 4 != 0;

                if (session_active[s] && flush_left[s] == 0 && !host_read_flush[s]) begin
                    if (host_read_valid[s] && host_read_ready[s]) session_address[s] = (session_address[s] + 1) % (1 << 21);
                    if (!host_read_valid[s] || host_read_ready[s]) begin
                        host_read_valid[s] <= $urandom % 3 != 0;
                        host_read_data[s]  <= memory_word(s, session_address[s]);
                    end
                end
            end
        end
    end

    // event generators
    task automatic acc_pulses(input int counter, input int count);
        repeat (count) begin
            @(posedge acc_clk);
            if (counter < 6)       accepted_event[counter] <= 1'b1;
            else if (counter < 32) drop_event[counter - 24] <= 1'b1;
            else if (counter == 32) merge_overflow_event <= 1'b1;
            else if (counter == 33) frame_closed_event <= 1'b1;
            else                    offset_changed_event <= 1'b1;
            @(posedge acc_clk);
            accepted_event <= '0;
            drop_event <= '0;
            merge_overflow_event <= 1'b0;
            frame_closed_event <= 1'b0;
            offset_changed_event <= 1'b0;
        end
    endtask

    task automatic lane_pulses(input int counter, input int count);
        repeat (count) begin
            @(posedge lane_clk);
            if (counter < 12)      slot_error_event[counter - 6] <= 1'b1;
            else if (counter < 18) marker_failure_event[counter - 12] <= 1'b1;
            else                   synthetic_marker_event[counter - 18] <= 1'b1;
        end
        @(posedge lane_clk);
        slot_error_event <= '0;
        marker_failure_event <= '0;
        synthetic_marker_event <= '0;
    endtask

    function automatic bit is_lane_counter(input int counter);
        return counter >= 6 && counter <= 23;
    endfunction

    // expected register contents after reset
    function automatic logic [31:0] reset_value(input int address);
        case (address)
            'h00: return 32'h5054524E;
            'h01: return 32'h00010000;
            'h03: return {17'd0, 1'b0, 6'h11, 6'h2A, 1'b0, 1'b1};
            'h04: return 32'h3F;
            'h05: return 32'd16_000_000;
            'h07: return 32'h1234_5678;
            'h08: return 32'h00AB;
            'h09: return 32'd41;
            'h0A: return 32'd80;
            'h0B: return 32'd16;
            'h0C: return 32'd2048;
            'h0D: return 32'd193;
            'h10: return 32'hFFFF;
            'h12: return {16'd40, 16'd0};
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] staging_mask(input int offset);
        if (offset == 0) return 32'h3FFF_FFFF;
        if (offset == 1) return 32'h0000_0F1F;
        if (offset == 2) return 32'h83FF_03FF;
        if (offset < 16 || offset >= 16 * 9) return 32'h0;
        if (offset % 16 < 3) return 32'hFFFF_FFFF;
        if (offset % 16 < 12) return 32'h0003_FFFF;
        return 32'h0;
    endfunction

    logic [7:0]  status;
    logic [31:0] words[$];
    logic [23:0] memory_words[$];
    logic [15:0] write_words[$];
    logic [31:0] write_values[$];

    task automatic expect_status(input logic [7:0] expected, input string where);
        logic [7:0] value;
        qspi_read_status(value);
        check(value === expected, $sformatf("%s: status %02x, expected %02x", where, value, expected));
    endtask

    task automatic read_one(input logic [23:0] address, output logic [31:0] value);
        logic [31:0] result[$];
        logic [7:0]  read_status;
        qspi_register_read(address, 1, result, read_status);
        check(read_status[0] && !read_status[2], $sformatf("read %03x status %02x", address, read_status));
        value = result[0];
    endtask

    task automatic write_one(input logic [23:0] address, input logic [31:0] value);
        logic [31:0] values[$];
        values.push_back(value);
        qspi_register_write(address, values);
    endtask

    task automatic release_qspi_reset();
        qspi_reset = 1'b1;
        #50;
        qspi_reset = 1'b0;
        #20;
    endtask

    int sweep_admitted, sweep_ignored;

    localparam logic [7:0]  StatusClean = 8'h01;
    localparam logic [7:0]  StatusRefused = 8'h05;

    // the range that held the beam table, 1024 beams of four words
    localparam logic [23:0] FormerBeamTable = 24'h001000;
    localparam int          FormerBeamWords = 4096;

    function automatic logic [31:0] former_word(input int address);
        return {8'hA5, 12'(address), ~12'(address)};
    endfunction

    // every register that exists: 0x000 to 0x028, the counters and the pose staging
    task automatic read_registers(input string where, output logic [31:0] values[$]);
        logic [31:0] part[$];
        logic [7:0]  burst_status;
        values = {};
        qspi_register_read(24'h000000, 41, part, burst_status);
        check(burst_status == StatusClean, $sformatf("%s: low registers read with status %02x", where, burst_status));
        values = {values, part};
        qspi_register_read(24'h000040, 35, part, burst_status);
        check(burst_status == StatusClean, $sformatf("%s: counters read with status %02x", where, burst_status));
        values = {values, part};
        qspi_register_read(24'h000100, 256, part, burst_status);
        check(burst_status == StatusClean, $sformatf("%s: staging read with status %02x", where, burst_status));
        values = {values, part};
    endtask

    task automatic read_pose_slot(input int slot, output logic [257:0] samples[8]);
        for (int sample = 0; sample < 8; sample++) begin
            @(posedge acc_clk);
            #1;
            pose_read_enable  = 1'b1;
            pose_read_address = {2'(slot), 3'(sample)};
            @(posedge acc_clk);
            #1 pose_read_enable = 1'b0;
            @(negedge acc_clk);
            samples[sample] = pose_read_data;
        end
    endtask

    task automatic check_pose_slot(input int slot, input logic [31:0] table_words[256], input string where);
        logic [257:0] samples[8];
        logic [257:0] expected;
        read_pose_slot(slot, samples);
        for (int sample = 0; sample < 8; sample++) begin
            for (int k = 0; k < 3; k++) expected[32*k +: 32] = table_words[16 + 16*sample + k];
            for (int k = 0; k < 9; k++) expected[96 + 18*k +: 18] = table_words[16 + 16*sample + 3 + k][17:0];
            check(samples[sample] == expected, $sformatf("%s, sample %0d: %h, expected %h", where, sample,
                                                         samples[sample], expected));
        end
    endtask

    initial begin
        int counts[35];
        logic [31:0] value;
        logic [31:0] staging_values[256];
        logic [31:0] other_values[256];

        #100;
        board_reset = 1'b0;
        sram_reset  = 2'b00;
        #200;
        qspi_reset = 1'b0;
        qspi_board_reset = 1'b0;

        // first transaction right after the release
        $display("test: first access after reset");
        expect_status(8'h01, "first transaction");
        read_one(24'h000000, value);
        check(value == 32'h5054524E, $sformatf("ID %08x", value));

        $display("test: reset values, one burst over the low registers");
        qspi_register_read(24'h000000, 41, words, status);
        check(status == 8'h01, $sformatf("burst status %02x", status));
        for (int a = 0; a < 41; a++)
            check(words[a] == reset_value(a), $sformatf("register %03x reads %08x, expected %08x", a, words[a], reset_value(a)));

        $display("test: writes, masks and clamps");
        write_values = {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0001_0000, 32'hFFFF_FFFF, 32'h0000_0000};
        qspi_register_write(24'h000009, write_values);
        qspi_register_read(24'h000009, 6, words, status);
        check(words[0] == 32'h7F && words[1] == 32'hFFF && words[2] == 32'h0 && words[3] == 32'h0 &&
              words[4] == 32'd193 && words[5] == 32'd0,
              $sformatf("write-back %p", words));
        check(hazard_min_valid == 7'h7F && slope_limit == 12'hFFF && search_extent == 8'd193 && fix_min_valid == 13'd0,
              "core outputs");
        write_one(24'h00000D, 32'd0);
        read_one(24'h00000D, value);
        check(value == 32'd1, $sformatf("search extent zero clamps to %0d", value));
        write_one(24'h00000D, 32'd7);
        read_one(24'h00000D, value);
        check(value == 32'd7, "search extent 7");
        write_one(24'h000005, 32'd1000);
        read_one(24'h000005, value);
        check(value == 32'd262_144, $sformatf("frame period clamps to %0d", value));
        write_values = {32'h0000_1F01, 32'hDEAD_BEEF, 32'h0000_0015, 32'h4000_0123, 32'hC000_0456};
        qspi_register_write(24'h000002, write_values);
        qspi_register_read(24'h000002, 5, words, status);
        check(words[0] == 32'h0000_1F01, $sformatf("CONTROL %08x", words[0]));
        check(words[1] == reset_value(3), "STATUS is read only");
        check(words[2] == 32'h15 && words[3] == 32'd262_144 && words[4] == 32'h0000_0456, $sformatf("frame config %p", words));
        check({soft_reset_sram_b, soft_reset_sram_a, soft_reset_core, soft_reset_acc, soft_reset_lane} == 5'b11111,
              "soft reset outputs");
        #200;
        check(acc_run && acc_lane_enable == 6'h15 && acc_frame_period == 30'd262_144, "acc copy");
        check(acc_frame_origin == 30'h456, $sformatf("acc origin %h", acc_frame_origin));
        write_values = {32'h0000_0000};
        qspi_register_write(24'h000002, write_values);
        write_one(24'h000005, 32'd16_000_000);
        #200;
        check(!acc_run && acc_frame_period == 30'd16_000_000, "acc copy after second write");
        write_one(24'h000007, 32'h0);
        read_one(24'h000007, value);
        check(value == 32'h1234_5678, "ENGINE_TIME is read only");
        engine_time = 30'h0ABC_DEF0;
        #100;
        read_one(24'h000007, value);
        check(value == 32'h0ABC_DEF0, $sformatf("ENGINE_TIME follows, %08x", value));

        $display("test: write without its trailing clocks");
        expect_status(8'h01, "clean before a write without its trail");
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h02);
            push_address(out, 24'h00000D);
            for (int n = 7; n >= 0; n--) out.push_back(4'(32'd9 >> (4 * n)));
            qspi_cycle_transaction(out, 0, 0, in);
        end
        expect_status(8'h05, "write without its trail refused");
        read_one(24'h00000D, value);
        check(value == 32'd7, $sformatf("search extent %0d after a write without its trail", value));
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h02);
            push_address(out, 24'h00000D);
            for (int n = 7; n >= 0; n--) out.push_back(4'(32'd9 >> (4 * n)));
            qspi_cycle_transaction(out, 1, 0, in);
        end
        begin
            // the spec leaves the sticky bit after a half byte open, so it
            // is only cleared here
            logic [7:0] cleared;
            qspi_read_status(cleared);
        end
        read_one(24'h00000D, value);
        check(value == 32'd9, $sformatf("search extent %0d after a write with one trailing clock", value));

        $display("test: counters from the acc and lane domains");
        for (int n = 0; n < 35; n++) counts[n] = 1 + (n * 13) % 70;
        fork
            for (int n = 0; n < 35; n++) if (!is_lane_counter(n)) acc_pulses(n, counts[n]);
            for (int n = 0; n < 35; n++) if (is_lane_counter(n)) lane_pulses(n, counts[n]);
        join
        #1000;
        qspi_register_read(24'h000040, 35, words, status);
        for (int n = 0; n < 35; n++)
            check(words[n] == 32'(counts[n]), $sformatf("counter %0d reads %0d, expected %0d", n, words[n], counts[n]));
        read_one(24'h000063, value);
        check(value == 0, "past the counters reads zero");

        $display("test: counter saturation");
        registers.counter_value[29] = 32'hFFFF_FFF0;
        acc_pulses(29, 40);
        #1000;
        read_one(24'h00005D, value);
        check(value == 32'hFFFF_FFFF, $sformatf("saturated counter %08x", value));

        $display("test: offset change, STATUS bit 14 and IRQ_STATUS bit 2");
        read_one(24'h000003, value);
        check(value[14], "STATUS bit 14 after the offset changes");
        read_one(24'h000003, value);
        check(!value[14], "STATUS bit 14 cleared by the read that showed it");
        acc_pulses(34, 1);
        #1000;
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h0B);
            push_address(out, 24'h000003);
            qspi_cycle_transaction(out, 8, 2 + 4, in, 8 + 8 + 2 + 4);
        end
        read_one(24'h000003, value);
        check(value[14], "STATUS bit 14 kept when its read was cut");
        read_one(24'h000003, value);
        check(!value[14], "STATUS bit 14 cleared");
        read_one(24'h00000E, value);
        check(value == 32'h4, $sformatf("IRQ_STATUS %08x", value));
        write_one(24'h00000E, 32'h4);
        read_one(24'h00000E, value);
        check(value == 32'h0, "IRQ_STATUS cleared by writing one");

        $display("test: frame results and the interrupt");
        write_one(24'h00000F, 32'h3);
        done_frame = 16'd77;
        done_flags = 16'h0302;
        for (int w = 0; w < 16; w++) done_fix[16*w +: 16] = 16'(16'h1111 * (w + 1) + w);
        done_fix[47:32] = 16'hFF85;
        done_fix[63:48] = 16'h0040;
        @(posedge core_clk);
        #1 frame_done = 1'b1;
        @(posedge core_clk);
        #1 frame_done = 1'b0;
        #100;
        check(irq && irq_pending, "interrupt raised");
        qspi_read_status(status);
        check(status == 8'h03, $sformatf("status with frame_done %02x", status));
        qspi_register_read(24'h000020, 9, words, status);
        check(words[0] == {done_fix[15:8], done_fix[7:0], 16'd77}, $sformatf("FIX_FRAME %08x", words[0]));
        check(words[1] == {7'd0, 9'h185, done_fix[31:16]}, $sformatf("FIX_OFFSET %08x", words[1]));
        check(words[2] == 32'h040, $sformatf("FIX_DELTA_V %08x", words[2]));
        check(words[3] == done_fix[95:64] && words[4] == done_fix[127:96], "FIX_X and FIX_Y");
        check(words[5] == done_fix[159:128] && words[6] == {8'd0, done_fix[183:160]}, "FIX_SCORE");
        check(words[7] == {19'd0, done_fix[204:192]}, "FIX_VALID_CELLS");
        check(words[8] == 32'h0302, "FRAME_FLAGS");
        qspi_register_read(24'h00000E, 3, words, status);
        check(words[0] == 32'h3 && words[2] == 32'd77, $sformatf("IRQ_STATUS %08x LAST_FRAME %08x", words[0], words[2]));
        write_one(24'h00000E, 32'h1);
        read_one(24'h00000E, value);
        check(value == 32'h2, "frame_done cleared, incomplete kept");
        #50;
        check(irq, "interrupt held by the incomplete bit");
        write_one(24'h00000E, 32'h2);
        #50;
        check(!irq && !irq_pending, "interrupt released");

        $display("test: pose staging and commit");
        for (int i = 0; i < 256; i++) begin
            logic [31:0] mask;
            mask = staging_mask(i);
            staging_values[i] = $urandom() & mask;
        end
        staging_values[0] = 32'h0123_4567;
        staging_values[1] = 32'h0000_0816;
        staging_values[2] = 32'h8155_0222;
        write_values = {};
        for (int i = 0; i < 256; i++) write_values.push_back(32'hFFFF_FFFF);
        qspi_register_write(24'h000100, write_values);
        qspi_register_read(24'h000100, 256, words, status);
        for (int i = 0; i < 256; i++)
            check(words[i] == staging_mask(i), $sformatf("staging %02x reads %08x, expected %08x", i, words[i], staging_mask(i)));
        write_values = {};
        for (int i = 0; i < 256; i++) write_values.push_back(staging_values[i]);
        qspi_register_write(24'h000100, write_values);
        qspi_register_read(24'h000100, 256, words, status);
        for (int i = 0; i < 256; i++)
            check(words[i] == staging_values[i], $sformatf("staging %02x reads %08x", i, words[i]));
        write_one(24'h000011, 32'd41);
        #3000;
        read_one(24'h000012, value);
        check(value == {16'd40, 16'd1}, $sformatf("POSE_STATUS after an accepted commit %08x", value));
        check(gate_frame == 16'd41 && gate_t0 == 30'h0123_4567 && gate_spacing == 5'h16 && gate_count == 4'h8 &&
              gate_tile && gate_window_y == 10'h155 && gate_window_x == 10'h222, "header fields at the gate");
        for (int sample = 0; sample < 8; sample++) begin
            logic [257:0] expected;
            @(posedge acc_clk);
            #1;
            pose_read_enable  = 1'b1;
            pose_read_address = {2'd2, 3'(sample)};
            @(posedge acc_clk);
            #1 pose_read_enable = 1'b0;
            @(negedge acc_clk);
            for (int k = 0; k < 3; k++) expected[32*k +: 32] = staging_values[16 + 16*sample + k];
            for (int k = 0; k < 9; k++) expected[96 + 18*k +: 18] = staging_values[16 + 16*sample + 3 + k][17:0];
            check(pose_read_data == expected, $sformatf("pose slot 2 sample %0d: %h, expected %h", sample, pose_read_data, expected));
        end
        // a second commit at once after the first, refused by the gate
        refuse_frames.push_back(45);
        write_one(24'h000011, 32'd46);
        write_one(24'h000011, 32'd45);
        qspi_read_status(status);
        check(status == StatusClean, $sformatf("a commit written while one is handled, status %02x", status));
        #3000;
        read_one(24'h000012, value);
        check(value == {16'd40, 16'd2}, $sformatf("POSE_STATUS after the gate refused the second commit %08x", value));
        check(commits_seen == 3, $sformatf("gate saw %0d commits", commits_seen));
        check(gate_frame == 16'd45, $sformatf("gate saw frame %0d last", gate_frame));
        check_pose_slot(1, staging_values, "pose slot 1 of the first commit");

        // another table staged and committed, then the staging rewritten at
        // once, samples first and then the header
        for (int i = 0; i < 256; i++) other_values[i] = ~staging_values[i] & staging_mask(i);
        write_values = {};
        for (int i = 0; i < 256; i++) write_values.push_back(other_values[i]);
        qspi_register_write(24'h000100, write_values);
        write_one(24'h000011, 32'd47);
        write_values = {};
        for (int i = 16; i < 256; i++) write_values.push_back(staging_values[i]);
        qspi_register_write(24'h000110, write_values);
        write_values = {staging_values[0], staging_values[1], staging_values[2]};
        qspi_register_write(24'h000100, write_values);
        qspi_read_status(status);
        check(status == StatusClean, $sformatf("staging writes at once after a commit, status %02x", status));
        #3000;
        read_one(24'h000012, value);
        check(value == {16'd40, 16'd1}, $sformatf("POSE_STATUS after commit 47 %08x", value));
        check(gate_frame == 16'd47 && gate_t0 == other_values[0][29:0] && gate_spacing == other_values[1][4:0] &&
              gate_count == other_values[1][11:8] && gate_tile == other_values[2][31] &&
              gate_window_y == other_values[2][25:16] && gate_window_x == other_values[2][9:0],
              "header fields at the gate are those staged at the commit");
        check_pose_slot(2, other_values, "pose slot 2 with the staging rewritten after the commit");
        qspi_register_read(24'h000100, 256, words, status);
        check(status == StatusClean, $sformatf("staging read after the rewrite, status %02x", status));
        for (int i = 0; i < 256; i++)
            check(words[i] == staging_values[i], $sformatf("staging %02x reads %08x after the rewrite", i, words[i]));

        // staging read at once after a commit, then the header rewritten
        write_one(24'h000011, 32'd48);
        qspi_register_read(24'h000101, 1, words, status);
        check(status == StatusClean && words[0] == staging_values[1],
              $sformatf("staging read during a commit reads %08x, status %02x", words[0], status));
        write_values = {other_values[0], other_values[1], other_values[2]};
        qspi_register_write(24'h000100, write_values);
        qspi_register_read(24'h000100, 3, words, status);
        check(status == StatusClean, $sformatf("header read during a commit, status %02x", status));
        for (int i = 0; i < 3; i++)
            check(words[i] == other_values[i], $sformatf("staging %02x reads %08x during a commit", i, words[i]));
        #3000;
        check(gate_frame == 16'd48 && gate_t0 == staging_values[0][29:0] &&
              gate_window_x == staging_values[2][9:0], "header fields of commit 48 at the gate");
        check_pose_slot(0, staging_values, "pose slot 0 with the header rewritten after the commit");
        read_one(24'h000012, value);
        check(value == {16'd40, 16'd1}, $sformatf("POSE_STATUS after commit 48 %08x", value));

        $display("test: the former beam table range is not decoded");
        begin
            logic [31:0]  first_snapshot[$];
            logic [31:0]  second_snapshot[$];
            logic [257:0] slot_before[8];
            logic [257:0] slot_after[8];
            logic [63:0]  outputs_before;
            logic [63:0]  outputs_after;
            int           commits_before;

            expect_status(StatusClean, "clean before the former beam table range");
            read_registers("before", first_snapshot);
            read_pose_slot(2, slot_before);
            outputs_before = {hazard_min_valid, slope_limit, rough_limit, fix_min_valid, search_extent, acc_run,
                              acc_lane_enable, soft_reset_lane, soft_reset_acc, soft_reset_core, soft_reset_sram_a,
                              soft_reset_sram_b, soft_reset_qspi};
            commits_before = commits_seen;

            // the whole range in one burst, then single words at its ends and at a former fourth offset
            write_values = {};
            for (int i = 0; i < FormerBeamWords; i++) write_values.push_back(former_word(i));
            qspi_register_write(FormerBeamTable, write_values);
            expect_status(StatusClean, "burst over the former beam table range");
            write_one(FormerBeamTable, 32'hFFFF_FFFF);
            write_one(FormerBeamTable + 24'd3, 32'hFFFF_FFFF);
            write_one(FormerBeamTable + 24'(FormerBeamWords - 1), 32'hFFFF_FFFF);
            expect_status(StatusClean, "single writes to the former beam table range");

            // the run bit no longer refuses these writes
            write_one(24'h000002, 32'h1);
            #200;
            check(acc_run, "run bit at the acc side");
            write_one(FormerBeamTable + 24'd2069, former_word(2069));
            expect_status(StatusClean, "former beam table write with the run bit set");
            write_values = {};
            for (int i = 0; i < 16; i++) write_values.push_back(former_word(i));
            qspi_register_write(FormerBeamTable, write_values);
            expect_status(StatusClean, "former beam table burst with the run bit set");
            write_one(24'h000002, 32'h0);
            #200;
            check(!acc_run, "run bit cleared at the acc side");

            // reads there are not refused and give back nothing that was written
            qspi_register_read(FormerBeamTable, 4, words, status);
            check(status == StatusClean, $sformatf("read of the former beam table range, status %02x", status));
            for (int i = 0; i < 4; i++)
                check(words[i] !== former_word(i),
                      $sformatf("former beam table word %0d reads back %08x", i, words[i]));
            qspi_register_read(FormerBeamTable + 24'd2069, 1, words, status);
            check(status == StatusClean && words[0] !== former_word(2069),
                  $sformatf("former beam table word 2069 reads back %08x, status %02x", words[0], status));

            read_registers("after", second_snapshot);
            check(second_snapshot.size() == first_snapshot.size(), "register snapshots of equal size");
            foreach (first_snapshot[i])
                check(second_snapshot[i] === first_snapshot[i], $sformatf("register snapshot word %0d changed from %08x to %08x",
                                                        i, first_snapshot[i], second_snapshot[i]));
            read_pose_slot(2, slot_after);
            foreach (slot_before[i])
                check(slot_after[i] === slot_before[i], $sformatf("pose slot 2 sample %0d changed", i));
            outputs_after = {hazard_min_valid, slope_limit, rough_limit, fix_min_valid, search_extent, acc_run,
                             acc_lane_enable, soft_reset_lane, soft_reset_acc, soft_reset_core, soft_reset_sram_a,
                             soft_reset_sram_b, soft_reset_qspi};
            check(outputs_after === outputs_before, $sformatf("register outputs changed from %h to %h",
                                                              outputs_before, outputs_after));
            check(commits_seen == commits_before, "a write to the former beam table range made a pose commit");
            check(!irq, "interrupt raised by the former beam table range");
            expect_status(StatusClean, "clean after the former beam table range");
        end

        $display("test: unknown command and the sticky bit");
        expect_status(8'h01, "clean");
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h9F);
            push_address(out, 24'h0);
            qspi_cycle_transaction(out, 4, 8, in);
            check(!dut_drove, "unknown command is not driven");
        end
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h05);
            qspi_cycle_transaction(out, 2, 1, in);
            check(in[0] == 4'h0, "high nibble of a cut status byte");
        end
        expect_status(8'h05, "sticky bit kept by a cut status byte");
        expect_status(8'h01, "sticky bit cleared by a whole status byte");
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h9F);
            qspi_cycle_transaction(out, 0, 0, in);
            out = {};
            push_byte(out, 8'h05);
            qspi_cycle_transaction(out, 2, 6, in);
            check({in[0], in[1]} == 8'h05 && {in[2], in[3]} == 8'h01 && {in[4], in[5]} == 8'h01,
                  $sformatf("repeated status bytes %p", in));
        end

        $display("test: memory write and read, both srams");
        for (int s = 0; s < 2; s++) begin
            write_words = {};
            for (int i = 0; i < 40; i++) write_words.push_back(16'(16'hA000 + s * 256 + i * 3));
            qspi_memory_write({1'(s), 2'b00, 21'h1FFFEC}, write_words);
            #500;
            for (int i = 0; i < 40; i++) begin
                int address;
                address = (32'h1FFFEC + i) % (1 << 21);
                check(memory[s].exists(address) && memory[s][address] == {2'b00, write_words[i]},
                      $sformatf("sram %0d word %06x", s, address));
            end
            qspi_memory_read({1'(s), 2'b00, 21'h1FFFEC}, 64, memory_words, status);
            check(status == 8'h01, $sformatf("memory read status %02x", status));
            for (int i = 0; i < 64; i++) begin
                int address;
                address = (32'h1FFFEC + i) % (1 << 21);
                check(memory_words[i] == {6'd0, memory_word(s, address)},
                      $sformatf("sram %0d read %06x: %06x", s, address, memory_words[i]));
            end
        end
        expect_status(8'h01, "memory traffic clean");

        $display("test: refused memory transfers");
        sram_reset[0] = 1'b1;
        #100;
        write_words = {16'h1234, 16'h5678};
        qspi_memory_write(24'h000100, write_words);
        expect_status(8'h15, "write to sram a in reset");
        // the read start is refused before the status byte is taken, so that byte shows it
        qspi_memory_read(24'h000100, 4, memory_words, status);
        check(status == 8'h15 && memory_words[0] == 24'hFFFFFF && memory_words[3] == 24'hFFFFFF,
              $sformatf("read of sram a in reset %02x %p", status, memory_words));
        expect_status(8'h11, "cleared by the read's own status byte");
        sram_reset[0] = 1'b0;
        #100;
        protect_low[1]  = 32'h300;
        protect_high[1] = 32'h3FF;
        write_words = {};
        for (int i = 0; i < 8; i++) write_words.push_back(16'(i));
        words_refused[1] = 0;
        qspi_memory_write({1'b1, 23'h0002FC}, write_words);
        #400;
        check(words_refused[1] == 4, $sformatf("%0d words refused by the sram side", words_refused[1]));
        expect_status(8'h05, "sram side refusal after CS# rose");
        expect_status(8'h01, "cleared");
        protect_low[1]  = -1;
        protect_high[1] = -1;

        $display("test: sram reset in mid burst");
        fork
            begin
                write_words = {};
                for (int i = 0; i < 64; i++) write_words.push_back(16'(i));
                qspi_memory_write(24'h800000, write_words);
            end
            begin
                #2000;
                sram_reset[1] = 1'b1;
                #200;
                sram_reset[1] = 1'b0;
            end
        join
        expect_status(8'h05, "burst cut by an sram reset");
        check(words_written[1] > 0, "first words went through");
        write_words = {16'h4242};
        qspi_memory_write(24'h800000, write_words);
        #300;
        check(memory[1][0] == 18'h4242, "first write after the reset");
        expect_status(8'h01, "clean after reset");

        $display("test: register file in reset");
        // the reset comes with the request toggle odd, and must not answer a
        // request that was never made
        if (!register_request) read_one(24'h000000, value);
        #200;
        check(register_request && register_acknowledge, "handshake toggles odd before the register file reset");
        handshake_watch = 1'b1;
        board_reset = 1'b1;
        #100;
        qspi_register_read(24'h000000, 2, words, status);
        check(status == 8'h01 || status == 8'h05, $sformatf("status %02x", status));
        check(words[0] == 32'hFFFF_FFFF && words[1] == 32'hFFFF_FFFF, "refused register read");
        write_one(24'h000009, 32'h5);
        expect_status(8'h05, "register access refused while the register file is in reset");
        board_reset = 1'b0;
        #500;
        read_one(24'h000009, value);
        check(value == 32'd41, "register reset value after board reset");
        #200;
        handshake_watch = 1'b0;
        check(request_toggles > 0 && answer_toggles == request_toggles,
              $sformatf("register file reset alone: %0d requests, %0d answers", request_toggles, answer_toggles));

        $display("test: quad-spi soft reset");
        write_one(24'h000002, 32'h2000);
        #50;
        check(soft_reset_qspi, "soft reset pulse");
        qspi_reset = 1'b1;
        #300;
        check(!soft_reset_qspi, "soft reset pulse ends");
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h05);
            qspi_cycle_transaction(out, 2, 2, in);
            check(!dut_drove, "no drive in reset");
        end
        qspi_reset = 1'b0;
        #20;
        expect_status(8'h05, "transaction during the reset shown as refused");
        read_one(24'h000002, value);
        check(value == 32'h0, $sformatf("CONTROL after the pulse %08x", value));
        expect_status(8'h01, "cleared after the soft reset");

        $display("test: refusals across a quad-spi reset");
        begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h9F);
            qspi_cycle_transaction(out, 0, 0, in);
        end
        release_qspi_reset();
        expect_status(8'h05, "refusal made before the reset kept by it");
        expect_status(8'h01, "cleared once shown");

        // two transactions in one reset, which must not cancel each other
        qspi_reset = 1'b1;
        #50;
        for (int n = 0; n < 2; n++) begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h05);
            qspi_cycle_transaction(out, 2, 2, in);
            check(!dut_drove, $sformatf("transaction %0d in reset not driven", n));
        end
        qspi_reset = 1'b0;
        #20;
        expect_status(8'h05, "two transactions ignored in one reset");
        expect_status(8'h01, "cleared after two ignored transactions");

        // the reset asserts while CS# is low and is released after CS# rises
        for (int cycles = 3; cycles <= 15; cycles += 4) begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            push_byte(out, 8'h0B);
            push_address(out, 24'h000000);
            fork
                qspi_cycle_transaction(out, 8, 2 + 8, in);
                begin
                    #(CsSetup + 2 * SckHalf * cycles + 5.0);
                    qspi_reset = 1'b1;
                end
            join
            #30;
            qspi_reset = 1'b0;
            #20;
            expect_status(8'h05, $sformatf("transaction cut after %0d cycles shown as refused", cycles));
            expect_status(8'h01, $sformatf("cleared after the cut at %0d cycles", cycles));
        end

        $display("test: CS# falling against the reset release");
        sweep_admitted = 0;
        sweep_ignored = 0;
        for (int offset = -60; offset <= 60; offset += 3) begin
            logic [3:0] out[$];
            logic [3:0] in[$];
            bit admitted;
            qspi_reset = 1'b1;
            #100;
            fork
                begin
                    #(100.0 + offset);
                    qspi_reset = 1'b0;
                end
                begin
                    #100;
                    out = {};
                    push_byte(out, 8'h0B);
                    push_address(out, 24'h000000);
                    qspi_cycle_transaction(out, 8, 2 + 8, in);
                end
            join
            admitted = dut_drove;
            if (admitted) sweep_admitted++;
            else          sweep_ignored++;
            if (admitted) begin
                check({in[0], in[1]} == 8'h01, $sformatf("offset %0d: admitted status %02x", offset, {in[0], in[1]}));
                void'(take_bits(in, 2));
                check(take_bits(in, 8) == 32'h5054524E, $sformatf("offset %0d: ID", offset));
                expect_status(8'h01, $sformatf("offset %0d: clean after an admitted transaction", offset));
            end else begin
                if (offset < 0) check(0, $sformatf("offset %0d: released before CS# fell but not admitted", offset));
                expect_status(8'h05, $sformatf("offset %0d: refused after an ignored transaction", offset));
                expect_status(8'h01, $sformatf("offset %0d: cleared", offset));
            end
            if (offset > 0 && admitted) check(0, $sformatf("offset %0d: admitted before the release", offset));
        end

        check(sweep_admitted >= 20 && sweep_ignored >= 20,
              $sformatf("sweep admitted %0d and ignored %0d transactions", sweep_admitted, sweep_ignored));

        $display("qspi_register_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "qspi_register_tb failed");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "qspi_register_tb timed out");
    end

endmodule

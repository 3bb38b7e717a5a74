module sram_controller_tb;

    // clocks, the capture phase of the clock plan and its board delays
    localparam realtime CapturePhase = 6.5;
    localparam realtime ClockOut = 2.3;

    logic sram_clk = 1'b0;
    logic core_clk = 1'b0;
    logic capture_clk = 1'b0;

    always #4.0   sram_clk = !sram_clk;
    always #4.444 core_clk = !core_clk;

    // sram_clk rises at 4 ns and every 8 ns after, the capture clock
    // CapturePhase later
    initial begin
        #(4.0 + CapturePhase);
        forever begin
            capture_clk = !capture_clk;
            #4.0;
        end
    end

    // resets
    logic       board_reset = 1'b0;
    logic [1:0] sram_reset_request = 2'b00;
    logic       core_reset_request = 1'b0;
    logic [1:0] sram_reset;
    logic       core_reset;
    logic       qspi_reset = 1'b0;

    initial begin
        #1 board_reset = 1'b1;
        qspi_reset = 1'b1;
        #200 board_reset = 1'b0;
        #100 qspi_reset = 1'b0;
    end

    reset_sync sram_a_reset_sync (.clk(sram_clk), .reset_in(board_reset || sram_reset_request[0]), .reset_out(sram_reset[0]));
    reset_sync sram_b_reset_sync (.clk(sram_clk), .reset_in(board_reset || sram_reset_request[1]), .reset_out(sram_reset[1]));
    reset_sync core_reset_sync (.clk(core_clk), .reset_in(board_reset || core_reset_request), .reset_out(core_reset));

    // host bus
    logic       qspi_sck  = 1'b0;
    logic       qspi_cs_n = 1'b1;
    logic [3:0] host_out  = 4'h0;
    logic       host_oe   = 1'b0;
    logic [3:0] dut_io_out;
    logic       dut_io_oe;
    logic [3:0] io_bus;
    logic       qspi_admit;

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

    always_ff @(negedge qspi_cs_n or posedge qspi_reset) begin
        if (qspi_reset) qspi_admit <= 1'b0;
        else            qspi_admit <= 1'b1;
    end

    `include "qspi_host.svh"

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors < 30) $display("%0t ERROR %s", $realtime, message);
        end
    endtask

    // quad-spi target, its register port unused here
    logic [1:0]       host_request_valid, host_request_ready, host_request_read;
    logic [1:0]       host_read_flush, host_read_valid, host_read_ready, host_refused;
    logic [1:0][20:0] host_request_address;
    logic [1:0][17:0] host_request_data, host_read_data;
    logic             register_request, register_write, status_read_done;
    logic [23:0]      register_address;
    logic [31:0]      register_write_data;

    qspi_target target (
        .qspi_sck, .qspi_cs_n, .qspi_reset, .qspi_board_reset(qspi_reset), .qspi_admit,
        .io_in(target_io_in), .io_out(target_io_out), .io_oe(target_io_oe), .io_clear(target_io_clear),
        .core_reset(1'b0), .acc_reset(1'b0), .lane_down(1'b0), .register_reset(1'b0), .irq_pending(1'b0),
        .register_request, .register_write, .register_address, .register_write_data,
        .register_acknowledge(1'b0), .register_refused(1'b0), .register_read_data(32'd0), .status_read_done,
        .sram_clk, .sram_reset,
        .host_request_valid, .host_request_ready, .host_request_read, .host_request_address, .host_request_data,
        .host_read_flush, .host_read_valid, .host_read_ready, .host_read_data, .host_refused
    );

    // core clients
    logic        strip_valid = 1'b0, strip_ready, strip_fix_begin = 1'b0, strip_fix_end = 1'b0;
    logic [20:0] strip_address = '0;
    logic        strip_read_valid, strip_in_reset;
    logic [17:0] strip_read_data;
    logic        result_valid = 1'b0, result_ready, result_fence = 1'b0;
    logic [20:0] result_address = '0;
    logic [17:0] result_data = '0;
    logic        result_acknowledge, result_in_reset;

    // controllers, shells and parts
    logic [1:0][20:0] out_addr;
    logic [1:0]       out_cke_n, out_ce_n, out_we_n, out_adv_ld_n, out_oe_n, out_zz, dq_oe;
    logic [1:0][1:0]  out_bw_n;
    logic [1:0][17:0] out_dq, in_dq;
    logic [1:0]       unused_read_valid, unused_acknowledge;
    logic [1:0][17:0] unused_read_data;

    sram_controller #(.CLIENT_SET(0)) sram_a_controller (
        .sram_clk, .sram_reset(sram_reset[0]), .core_clk, .core_reset,
        .host_request_valid(host_request_valid[0]), .host_request_ready(host_request_ready[0]),
        .host_request_read(host_request_read[0]), .host_request_address(host_request_address[0]),
        .host_request_data(host_request_data[0]), .host_read_flush(host_read_flush[0]),
        .host_read_valid(host_read_valid[0]), .host_read_ready(host_read_ready[0]),
        .host_read_data(host_read_data[0]), .host_refused(host_refused[0]),
        .client_request_valid(strip_valid), .client_request_ready(strip_ready),
        .client_request_address(strip_address), .client_request_length(5'd16),
        .client_request_fix_begin(strip_fix_begin), .client_request_fix_end(strip_fix_end),
        .client_request_data(18'd0), .client_request_fence(1'b0),
        .client_read_valid(strip_read_valid), .client_read_data(strip_read_data),
        .client_write_acknowledge(unused_acknowledge[0]), .client_in_reset(strip_in_reset),
        .out_addr(out_addr[0]), .out_cke_n(out_cke_n[0]), .out_ce_n(out_ce_n[0]), .out_we_n(out_we_n[0]),
        .out_adv_ld_n(out_adv_ld_n[0]), .out_oe_n(out_oe_n[0]), .out_zz(out_zz[0]), .out_bw_n(out_bw_n[0]),
        .out_dq(out_dq[0]), .dq_oe(dq_oe[0]), .in_dq(in_dq[0])
    );

    sram_controller #(.CLIENT_SET(1)) sram_b_controller (
        .sram_clk, .sram_reset(sram_reset[1]), .core_clk, .core_reset,
        .host_request_valid(host_request_valid[1]), .host_request_ready(host_request_ready[1]),
        .host_request_read(host_request_read[1]), .host_request_address(host_request_address[1]),
        .host_request_data(host_request_data[1]), .host_read_flush(host_read_flush[1]),
        .host_read_valid(host_read_valid[1]), .host_read_ready(host_read_ready[1]),
        .host_read_data(host_read_data[1]), .host_refused(host_refused[1]),
        .client_request_valid(result_valid), .client_request_ready(result_ready),
        .client_request_address(result_address), .client_request_length(5'd1),
        .client_request_fix_begin(1'b0), .client_request_fix_end(1'b0),
        .client_request_data(result_data), .client_request_fence(result_fence),
        .client_read_valid(unused_read_valid[1]), .client_read_data(unused_read_data[1]),
        .client_write_acknowledge(result_acknowledge), .client_in_reset(result_in_reset),
        .out_addr(out_addr[1]), .out_cke_n(out_cke_n[1]), .out_ce_n(out_ce_n[1]), .out_we_n(out_we_n[1]),
        .out_adv_ld_n(out_adv_ld_n[1]), .out_oe_n(out_oe_n[1]), .out_zz(out_zz[1]), .out_bw_n(out_bw_n[1]),
        .out_dq(out_dq[1]), .dq_oe(dq_oe[1]), .in_dq(in_dq[1])
    );

    logic [1:0]       pin_clk, part_clk, pin_cke_n, pin_ce_n, pin_we_n, pin_adv_ld_n, pin_oe_n, pin_zz;
    logic [1:0][1:0]  pin_bw_n;
    logic [1:0][20:0] pin_addr;
    wire  [17:0]      pin_dq_a, pin_dq_b;
    logic [1:0]       part_driving;
    logic [1:0]       fpga_driving;

    sram_io sram_a_io (
        .sram_clk, .capture_clk,
        .out_addr(out_addr[0]), .out_cke_n(out_cke_n[0]), .out_ce_n(out_ce_n[0]), .out_we_n(out_we_n[0]),
        .out_adv_ld_n(out_adv_ld_n[0]), .out_oe_n(out_oe_n[0]), .out_zz(out_zz[0]), .out_bw_n(out_bw_n[0]),
        .out_dq(out_dq[0]), .dq_oe(dq_oe[0]), .in_dq(in_dq[0]),
        .pin_clk(pin_clk[0]), .pin_cke_n(pin_cke_n[0]), .pin_ce_n(pin_ce_n[0]), .pin_we_n(pin_we_n[0]),
        .pin_adv_ld_n(pin_adv_ld_n[0]), .pin_oe_n(pin_oe_n[0]), .pin_zz(pin_zz[0]), .pin_bw_n(pin_bw_n[0]),
        .pin_addr(pin_addr[0]), .pin_dq(pin_dq_a)
    );

    sram_io sram_b_io (
        .sram_clk, .capture_clk,
        .out_addr(out_addr[1]), .out_cke_n(out_cke_n[1]), .out_ce_n(out_ce_n[1]), .out_we_n(out_we_n[1]),
        .out_adv_ld_n(out_adv_ld_n[1]), .out_oe_n(out_oe_n[1]), .out_zz(out_zz[1]), .out_bw_n(out_bw_n[1]),
        .out_dq(out_dq[1]), .dq_oe(dq_oe[1]), .in_dq(in_dq[1]),
        .pin_clk(pin_clk[1]), .pin_cke_n(pin_cke_n[1]), .pin_ce_n(pin_ce_n[1]), .pin_we_n(pin_we_n[1]),
        .pin_adv_ld_n(pin_adv_ld_n[1]), .pin_oe_n(pin_oe_n[1]), .pin_zz(pin_zz[1]), .pin_bw_n(pin_bw_n[1]),
        .pin_addr(pin_addr[1]), .pin_dq(pin_dq_b)
    );

    assign #(ClockOut) part_clk = pin_clk;

    sram_model #(.INPUT_DELAY(2.6), .OUTPUT_DELAY(1.6)) sram_a (
        .clk(part_clk[0]), .cke_n(pin_cke_n[0]), .ce_n(pin_ce_n[0]), .we_n(pin_we_n[0]),
        .adv_ld_n(pin_adv_ld_n[0]), .oe_n(pin_oe_n[0]), .zz(pin_zz[0]), .bw_n(pin_bw_n[0]),
        .addr(pin_addr[0]), .dq(pin_dq_a), .dq_driven(fpga_driving[0]), .driving(part_driving[0])
    );

    sram_model #(.INPUT_DELAY(2.6), .OUTPUT_DELAY(1.6)) sram_b (
        .clk(part_clk[1]), .cke_n(pin_cke_n[1]), .ce_n(pin_ce_n[1]), .we_n(pin_we_n[1]),
        .adv_ld_n(pin_adv_ld_n[1]), .oe_n(pin_oe_n[1]), .zz(pin_zz[1]), .bw_n(pin_bw_n[1]),
        .addr(pin_addr[1]), .dq(pin_dq_b), .dq_driven(fpga_driving[1]), .driving(part_driving[1])
    );

    // Bus contention at the pads: the FPGA drives from its tristate register
    // plus the output delay of the budget, the part as it reports.
    int contention[2] = '{0, 0};

    assign #(2.6) fpga_driving = {!sram_b_io.dq_tristate[0], !sram_a_io.dq_tristate[0]};

    always @(fpga_driving or part_driving) begin
        for (int s = 0; s < 2; s++) begin
            if (fpga_driving[s] && part_driving[s]) begin
                contention[s]++;
                if (contention[s] < 5) $display("%0t ERROR contention on sram %0d", $realtime, s);
            end
        end
    end

    // host wait, as the controllers count it
    int longest_host_wait[2] = '{0, 0};

    always @(posedge sram_clk) begin
        if (sram_a_controller.host_wait > longest_host_wait[0]) longest_host_wait[0] = sram_a_controller.host_wait;
        if (sram_b_controller.host_wait > longest_host_wait[1]) longest_host_wait[1] = sram_b_controller.host_wait;
    end

    // First-word slack of a memory read: the SCK edge at which the first word
    // is ready in the read FIFO, against edge 26, where it is taken.
    int sck_edge = 0;
    int first_ready_edge = 0;
    int least_slack = 100;
    int reads_measured = 0;

    always @(negedge qspi_cs_n) begin
        sck_edge = 0;
        first_ready_edge = 0;
    end

    always @(posedge qspi_sck) begin
        sck_edge++;
        if (target.kind == target.KindMemoryRead && first_ready_edge == 0 &&
            target.fifo_read_valid[target.memory_select] && sck_edge > 8)
            first_ready_edge = sck_edge;
        if (target.kind == target.KindMemoryRead && sck_edge == 26) begin
            reads_measured++;
            if (first_ready_edge == 0 || 26 - first_ready_edge < least_slack)
                least_slack = (first_ready_edge == 0) ? -1 : 26 - first_ready_edge;
        end
    end

    // contents
    function automatic logic [17:0] tile_word(input int address);
        return 18'(address * 13 + 7);
    endfunction

    // Strip client: a fix begin on slot 0, 16-word reads of random rows of
    // slot 0 while strip_run is set, then a fix end. Every word is checked in
    // request order against the preloaded tile.
    bit strip_run = 1'b0;
    bit strip_locked = 1'b0;
    int strip_expected[$];
    int strip_words = 0;
    int strip_requests = 0;
    typedef enum {StripIdle, StripBegin, StripReads, StripEnd} strip_t;
    strip_t strip_state = StripIdle;

    always @(posedge core_clk) begin
        if (strip_in_reset) begin
            strip_valid     <= 1'b0;
            strip_fix_begin <= 1'b0;
            strip_fix_end   <= 1'b0;
            strip_expected.delete();
            strip_locked    = 1'b0;
            strip_state     = StripIdle;
        end else begin
            if (strip_read_valid) begin
                if (strip_expected.size() == 0) begin
                    check(0, "strip word with no read outstanding");
                end else begin
                    int address;
                    address = strip_expected.pop_front();
                    check(strip_read_data == tile_word(address),
                          $sformatf("strip word %06x reads %05x", address, strip_read_data));
                    strip_words++;
                end
            end

            if (strip_valid && strip_ready) begin
                if (strip_fix_end) strip_locked = 1'b0;
                strip_valid     <= 1'b0;
                strip_fix_begin <= 1'b0;
                strip_fix_end   <= 1'b0;
            end else if (!strip_valid) begin
                case (strip_state)
                    StripIdle: if (strip_run) strip_state = StripBegin;
                    StripBegin: begin
                        strip_valid     <= 1'b1;
                        strip_fix_begin <= 1'b1;
                        strip_address   <= 21'h000000;
                        strip_locked    = 1'b1;
                        strip_state     = StripReads;
                    end
                    StripReads: begin
                        if (!strip_run) begin
                            strip_valid   <= 1'b1;
                            strip_fix_end <= 1'b1;
                            strip_state   = StripIdle;
                        end else if (strip_expected.size() < 400) begin
                            int base;
                            base = ($urandom % 1000) * 1024 + ($urandom % 64) * 16;
                            strip_valid   <= 1'b1;
                            strip_address <= 21'(base);
                            for (int i = 0; i < 16; i++) strip_expected.push_back(base + i);
                            strip_requests++;
                        end
                    end
                    default: strip_state = StripIdle;
                endcase
            end
        end
    end

    // Result client: one word per request into a region of SRAM B, every
    // 32nd fenced, while result_run is set. The last value of each word is
    // kept for the final check.
    bit          result_run = 1'b0;
    logic [17:0] result_shadow [int];
    int          result_count = 0;
    int          fences_sent = 0;
    int          fences_acknowledged = 0;

    always @(posedge core_clk) begin
        if (result_acknowledge) fences_acknowledged++;
        if (result_in_reset) begin
            result_valid <= 1'b0;
        end else if (!result_valid || result_ready) begin
            if (result_valid) begin
                result_shadow[int'(result_address)] = result_data;
                if (result_fence) fences_sent++;
            end
            result_valid <= result_run && ($urandom % 8 != 0);
            result_address <= 21'(21'h100000 + (result_count % 3000));
            result_data    <= 18'(result_count * 5 + 1);
            result_fence   <= result_count % 32 == 31;
            if (result_run) result_count++;
        end
    end

    // host helpers
    task automatic expect_status(input logic [7:0] expected, input string where);
        logic [7:0] value;
        qspi_read_status(value);
        check(value === expected, $sformatf("%s: status %02x, expected %02x", where, value, expected));
    endtask

    task automatic host_write_words(input int sram, input int address, input int count, input int seed);
        logic [15:0] words[$];
        for (int i = 0; i < count; i++) words.push_back(16'(seed + i * 97));
        qspi_memory_write({1'(sram), 23'(address)}, words);
    endtask

    task automatic host_check_words(input int sram, input int address, input int count, input int seed,
                                    input string where);
        logic [23:0] words[$];
        logic [7:0]  status;
        qspi_memory_read({1'(sram), 23'(address)}, count, words, status);
        check(status == 8'h01, $sformatf("%s: read status %02x", where, status));
        for (int i = 0; i < count; i++)
            check(words[i] == {8'd0, 16'(seed + i * 97)}, $sformatf("%s: word %0d reads %06x", where, i, words[i]));
    endtask

    initial begin
        logic [23:0] words[$];
        logic [7:0]  status;

        for (int address = 0; address < 1 << 20; address++) begin
            sram_a.poke(address, tile_word(address));
            sram_a.poke(address + (1 << 20), 18'h0);
        end
        wait (!qspi_reset);
        #500;

        $display("test: host write and read, both srams, no other client");
        host_write_words(0, 21'h100000, 48, 1000);
        host_check_words(0, 21'h100000, 48, 1000, "sram a idle");
        host_write_words(1, 21'h000400, 48, 2000);
        host_check_words(1, 21'h000400, 48, 2000, "sram b idle");
        expect_status(8'h01, "idle traffic");

        $display("test: host traffic on sram a against continuous strip bursts");
        strip_run = 1'b1;
        wait (strip_locked);
        #2000;
        for (int round = 0; round < 4; round++) begin
            host_write_words(0, 21'h100000 + round * 300, 200, 3000 + round);
            host_check_words(0, 21'h100000 + round * 300, 200, 3000 + round, "sram a under strip load");
        end
        for (int round = 0; round < 40; round++) begin
            qspi_memory_read({1'b0, 23'h100000 + 23'(round)}, 2, words, status);
            check(status == 8'h01 && words[0] == {8'd0, 16'(3000 + round * 97)},
                  $sformatf("short read %0d: status %02x word %06x", round, status, words[0]));
        end
        expect_status(8'h01, "strip load");

        $display("test: host write into the locked slot");
        // each word waits behind a strip burst, so the refusals are spread out
        host_write_words(0, 21'h000010, 8, 4000);
        #3000;
        expect_status(8'h05, "write into the slot of a running fix");
        expect_status(8'h01, "cleared");
        for (int i = 0; i < 8; i++)
            check(sram_a.peek(32'h10 + i) == tile_word(32'h10 + i), $sformatf("locked word %0d kept", i));
        // the lock ends when the controller takes the fix end, behind the queued reads
        strip_run = 1'b0;
        wait (!strip_locked);
        wait (!sram_a_controller.lock_valid);
        host_write_words(0, 21'h000010, 8, 4100);
        host_check_words(0, 21'h000010, 8, 4100, "slot 0 after the fix ended");
        for (int i = 0; i < 8; i++) sram_a.poke(32'h10 + i, tile_word(32'h10 + i));

        $display("test: host traffic on sram b against result writes");
        result_run = 1'b1;
        #5000;
        for (int round = 0; round < 4; round++) begin
            host_write_words(1, 21'h000800 + round * 300, 200, 5000 + round);
            host_check_words(1, 21'h000800 + round * 300, 200, 5000 + round, "sram b under result load");
        end
        result_run = 1'b0;
        #3000;
        check(fences_acknowledged == fences_sent && fences_sent > 10,
              $sformatf("%0d of %0d fences acknowledged", fences_acknowledged, fences_sent));
        qspi_memory_read({1'b1, 23'h100000}, 100, words, status);
        for (int i = 0; i < 100; i++)
            check(words[i] == {6'd0, result_shadow[32'h100000 + i]},
                  $sformatf("result word %0d reads %06x, expected %05x", i, words[i], result_shadow[32'h100000 + i]));
        expect_status(8'h01, "result load");

        $display("test: sram a reset in the middle of a host burst");
        strip_run = 1'b1;
        fork
            host_write_words(0, 21'h180000, 64, 6000);
            begin
                #2500;
                sram_reset_request[0] = 1'b1;
                #100;
                sram_reset_request[0] = 1'b0;
            end
        join
        expect_status(8'h05, "burst cut by the reset");
        expect_status(8'h01, "cleared");
        check(sram_a.peek(32'h180000) == 18'(6000) && sram_a.peek(32'h180000 + 63) != 18'(6000 + 63 * 97),
              "words before the reset written, the last one refused");
        #3000;
        check(strip_locked, "strip client started again after the reset");
        host_write_words(0, 21'h1C0000, 16, 6100);
        host_check_words(0, 21'h1C0000, 16, 6100, "first access after the reset");
        strip_run = 1'b0;
        wait (!strip_locked);
        #3000;

        $display("test: sram b reset in the middle of result writes");
        result_run = 1'b1;
        #3000;
        for (int round = 0; round < 6; round++) begin
            #(1000.0 + round * 1.3);
            sram_reset_request[1] = 1'b1;
            #(60.0 + round * 8.0);
            sram_reset_request[1] = 1'b0;
            #1000;
        end
        host_write_words(1, 21'h000C00, 16, 6200);
        host_check_words(1, 21'h000C00, 16, 6200, "first host access after the sram b resets");
        // every result word is written again after the resets, so the shadow holds
        #40000;
        result_run = 1'b0;
        #3000;
        qspi_memory_read({1'b1, 23'h100000}, 100, words, status);
        for (int i = 0; i < 100; i++)
            check(words[i] == {6'd0, result_shadow[32'h100000 + i]},
                  $sformatf("result word %0d after the resets reads %06x, expected %05x", i, words[i],
                            result_shadow[32'h100000 + i]));
        expect_status(8'h01, "after the sram b resets");
        check(sram_b.violations == 0, $sformatf("%0d sram b violations across its resets", sram_b.violations));

        $display("test: core reset in the middle of strip reads");
        strip_run = 1'b1;
        #5000;
        core_reset_request = 1'b1;
        #100;
        core_reset_request = 1'b0;
        #5000;
        host_check_words(0, 21'h100000, 200, 3000, "host read after a core reset");
        strip_run = 1'b0;
        wait (!strip_locked);
        #3000;

        check(strip_words > 5000, $sformatf("%0d strip words checked", strip_words));
        check(least_slack >= 1, $sformatf("least first-word slack %0d SCK edges over %0d reads", least_slack, reads_measured));
        check(longest_host_wait[0] > 8 && longest_host_wait[0] <= 17,
              $sformatf("longest host wait on sram a %0d clocks", longest_host_wait[0]));
        check(longest_host_wait[1] <= 17, $sformatf("longest host wait on sram b %0d clocks", longest_host_wait[1]));
        check(sram_a.violations == 0 && sram_b.violations == 0,
              $sformatf("sram timing violations %0d and %0d", sram_a.violations, sram_b.violations));
        check(contention[0] == 0 && contention[1] == 0, "no bus contention");
        $display("sram_controller_tb: strip words %0d, result words %0d, longest host wait %0d and %0d clocks",
                 strip_words, result_count, longest_host_wait[0], longest_host_wait[1]);
        $display("sram_controller_tb: least first-word slack %0d SCK edges over %0d memory reads", least_slack, reads_measured);
        $display("sram_controller_tb: sram a %0d reads %0d writes, sram b %0d reads %0d writes",
                 sram_a.reads, sram_a.writes, sram_b.reads, sram_b.writes);
        $display("sram_controller_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "sram_controller_tb failed");
        $finish;
    end

    initial begin
        #10ms;
        $fatal(1, "sram_controller_tb timed out");
    end

endmodule

`timescale 1ns/1ps

module io_clock_tb;

    logic ref_clk = 1'b0;
    logic board_reset_n = 1'b0;
    logic lane_clk_p = 1'b0;
    logic [5:0] lane_p = '0;
    logic qspi_sck = 1'b0;
    logic qspi_cs_n = 1'b1;
    wire  [3:0] qspi_io;
    wire  [17:0] sram_a_dq;
    wire  [17:0] sram_b_dq;
    logic irq_n;
    logic sram_a_clk, sram_a_cke_n, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_zz;
    logic [1:0] sram_a_bw_n;
    logic [20:0] sram_a_addr;
    logic sram_b_clk, sram_b_cke_n, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_zz;
    logic [1:0] sram_b_bw_n;
    logic [20:0] sram_b_addr;

    logic lane_clk;
    logic [5:0][1:0] lane_bits;
    logic host_sck, host_cs_n;
    logic [3:0] host_io_in;
    logic core_clk, acc_clk, sram_clk, capture_a, capture_b;
    logic core_pll_locked, sram_pll_locked;
    logic lane_reset, acc_reset, core_reset, sram_a_reset, sram_b_reset, qspi_reset, qspi_admit;
    logic lane_hold = 1'b0;
    logic [5:0] soft_reset = '0;

    logic [20:0] a_addr = '0;
    logic a_ce_n = 1'b1;
    logic a_we_n = 1'b1;
    logic a_oe_n = 1'b1;
    logic [17:0] a_write_data = '0;
    logic a_dq_oe = 1'b0;
    logic [17:0] a_read_data;
    logic [17:0] b_read_data;

    int errors = 0;

    always #20 ref_clk = !ref_clk;

    clock_reset clocks (
        .ref_clk           (ref_clk),
        .board_reset_n     (board_reset_n),
        .lane_clk          (lane_clk),
        .lane_hold         (lane_hold),
        .qspi_cs_n         (host_cs_n),
        .soft_reset_lane   (soft_reset[0]),
        .soft_reset_acc    (soft_reset[1]),
        .soft_reset_core   (soft_reset[2]),
        .soft_reset_sram_a (soft_reset[3]),
        .soft_reset_sram_b (soft_reset[4]),
        .soft_reset_qspi   (soft_reset[5]),
        .core_clk          (core_clk),
        .acc_clk           (acc_clk),
        .sram_clk          (sram_clk),
        .sram_a_capture_clk(capture_a),
        .sram_b_capture_clk(capture_b),
        .core_pll_locked   (core_pll_locked),
        .sram_pll_locked   (sram_pll_locked),
        .lane_reset        (lane_reset),
        .acc_reset         (acc_reset),
        .core_reset        (core_reset),
        .sram_a_reset      (sram_a_reset),
        .sram_b_reset      (sram_b_reset),
        .qspi_reset        (qspi_reset),
        .qspi_admit        (qspi_admit)
    );

    io_shell shell (
        .lane_clk_p(lane_clk_p), .lane_clk_n(!lane_clk_p), .lane_p(lane_p), .lane_n(~lane_p),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .irq_n(irq_n),
        .sram_a_clk(sram_a_clk), .sram_a_cke_n(sram_a_cke_n), .sram_a_ce_n(sram_a_ce_n),
        .sram_a_we_n(sram_a_we_n), .sram_a_adv_ld_n(sram_a_adv_ld_n), .sram_a_oe_n(sram_a_oe_n),
        .sram_a_zz(sram_a_zz), .sram_a_bw_n(sram_a_bw_n), .sram_a_addr(sram_a_addr), .sram_a_dq(sram_a_dq),
        .sram_b_clk(sram_b_clk), .sram_b_cke_n(sram_b_cke_n), .sram_b_ce_n(sram_b_ce_n),
        .sram_b_we_n(sram_b_we_n), .sram_b_adv_ld_n(sram_b_adv_ld_n), .sram_b_oe_n(sram_b_oe_n),
        .sram_b_zz(sram_b_zz), .sram_b_bw_n(sram_b_bw_n), .sram_b_addr(sram_b_addr), .sram_b_dq(sram_b_dq),
        .lane_clk(lane_clk), .lane_bits(lane_bits),
        .host_sck(host_sck), .host_cs_n(host_cs_n), .host_io_in(host_io_in),
        .host_io_out(4'ha), .host_io_oe(1'b0), .host_irq(1'b1),
        .sram_clk(sram_clk), .sram_a_capture_clk(capture_a), .sram_b_capture_clk(capture_b),
        .sram_a_out_addr(a_addr), .sram_a_out_cke_n(1'b0), .sram_a_out_ce_n(a_ce_n),
        .sram_a_out_we_n(a_we_n), .sram_a_out_adv_ld_n(1'b0), .sram_a_out_oe_n(a_oe_n),
        .sram_a_out_zz(1'b0), .sram_a_out_bw_n(2'b00), .sram_a_out_dq(a_write_data),
        .sram_a_dq_oe(a_dq_oe), .sram_a_in_dq(a_read_data),
        .sram_b_out_addr('0), .sram_b_out_cke_n(1'b0), .sram_b_out_ce_n(1'b1),
        .sram_b_out_we_n(1'b1), .sram_b_out_adv_ld_n(1'b0), .sram_b_out_oe_n(1'b1),
        .sram_b_out_zz(1'b0), .sram_b_out_bw_n(2'b11), .sram_b_out_dq('0),
        .sram_b_dq_oe(1'b0), .sram_b_in_dq(b_read_data)
    );

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // lane line, centre-aligned clock, 3.125 ns per bit
    localparam int Bits = 400;
    localparam realtime LaneStart = 2000ns;

    logic [Bits-1:0] pattern;

    initial begin
        for (int i = 0; i < Bits; i++) pattern[i] = ((i * 37 + (i >> 3)) % 5) < 2;
        #(LaneStart);
        forever for (int i = 0; i < Bits; i++) begin
            lane_p = {6{pattern[i]}} ^ 6'b000101;
            #1.5625ns lane_clk_p = !lane_clk_p;
            #1.5625ns;
        end
    end

    logic arrival [256];
    int arrived = 0;

    always @(posedge lane_clk) begin
        if ($realtime > LaneStart + 20ns && arrived < 256) begin
            arrival[arrived]     = lane_bits[0][1];
            arrival[arrived + 1] = lane_bits[0][0];
            arrived += 2;
        end
    end

    // offset of the first 200 arrivals in the line pattern, or -1
    function automatic int lane_offset(input bit swapped);
        int mismatches;
        for (int offset = 0; offset < Bits; offset++) begin
            mismatches = 0;
            for (int k = 0; k < 200; k++) begin
                if (arrival[swapped ? (k ^ 1) : k] !== !pattern[(offset + k) % Bits]) mismatches++;
            end
            if (mismatches == 0) return offset;
        end
        return -1;
    endfunction

    // pipelined sram: read data from the edge after the command, write data
    // at the second edge after it. The 6 ns output delay stands for the clock
    // to output, pad and board delays, which the primitive models lack. The
    // word is read into read_value first, because Verilator evaluates the
    // right side of a delayed assignment when the delay ends.
    logic [17:0] memory [16];
    logic [17:0] read_value;
    logic [17:0] drive_value;
    logic drive_enable = 1'b0;
    logic [20:0] read_address;
    logic read_pending = 1'b0;
    logic [20:0] write_address [2];
    logic write_pending [2] = '{1'b0, 1'b0};

    assign sram_a_dq = drive_enable ? drive_value : 'z;

    always @(posedge sram_a_clk) begin
        if (write_pending[1]) memory[write_address[1][3:0]] <= sram_a_dq;
        write_pending[1] <= write_pending[0];
        write_address[1] <= write_address[0];
        write_pending[0] <= !sram_a_ce_n && !sram_a_we_n;
        write_address[0] <= sram_a_addr;

        if (read_pending) begin
            read_value = memory[read_address[3:0]];
            drive_value  <= #6ns read_value;
            drive_enable <= #6ns 1'b1;
        end else begin
            drive_enable <= #6ns 1'b0;
        end
        read_pending <= !sram_a_ce_n && sram_a_we_n;
        read_address <= sram_a_addr;
    end

    // write data one clock after the command
    logic [17:0] write_stage;
    logic write_stage_valid = 1'b0;

    always @(posedge sram_clk) begin
        write_stage       <= 18'h100 + 18'(a_addr);
        write_stage_valid <= !a_ce_n && !a_we_n;
        a_write_data      <= write_stage;
        a_dq_oe           <= write_stage_valid;
    end

    // read transfer on the falling edge, then the rising edge; a read
    // presented at edge n is in read_a after edge n + 4
    logic [17:0] falling_a;
    logic [17:0] read_a;
    logic [4:0] read_issued = '0;
    logic [20:0] read_issued_address [5];
    int reads_checked = 0;

    always @(negedge sram_clk) falling_a <= a_read_data;

    always @(posedge sram_clk) begin
        read_a <= falling_a;
        read_issued <= {read_issued[3:0], !a_ce_n && a_we_n};
        read_issued_address[0] <= a_addr;
        for (int k = 1; k < 5; k++) read_issued_address[k] <= read_issued_address[k-1];
        if (read_issued[4]) begin
            reads_checked++;
            check(read_a === 18'h100 + 18'(read_issued_address[4]),
                  $sformatf("read of word %0d returned %h", read_issued_address[4], read_a));
        end
    end

    initial begin
        #1us board_reset_n = 1'b1;
        check(qspi_reset === 1'b1, "quad-SPI reset held until the reference domain leaves reset");

        wait (!core_reset && !acc_reset && !sram_a_reset && !sram_b_reset);
        check(core_pll_locked && sram_pll_locked, "domains leave reset only after both locks settle");
        check(qspi_reset === 1'b0, "quad-SPI reset released while CS# is high");
        wait (!lane_reset);

        // write words 1 to 4, then read them back through the pads
        @(posedge sram_clk);
        for (int i = 1; i <= 4; i++) begin
            a_addr <= 21'(i);
            a_ce_n <= 1'b0;
            a_we_n <= 1'b0;
            @(posedge sram_clk);
        end
        a_ce_n <= 1'b1;
        a_we_n <= 1'b1;
        repeat (4) @(posedge sram_clk);
        for (int i = 1; i <= 4; i++) begin
            a_addr <= 21'(i);
            a_ce_n <= 1'b0;
            a_oe_n <= 1'b0;
            @(posedge sram_clk);
        end
        a_ce_n <= 1'b1;
        a_oe_n <= 1'b1;
        repeat (8) @(posedge sram_clk);
        check(reads_checked == 4, $sformatf("four reads checked, saw %0d", reads_checked));

        // a soft reset of one domain leaves the others running
        soft_reset[3] = 1'b1;
        #5ns check(sram_a_reset === 1'b1 && sram_b_reset === 1'b0 && core_reset === 1'b0,
                   "SRAM A soft reset asserts its own reset at once and no other");
        soft_reset[3] = 1'b0;
        #100ns check(sram_a_reset === 1'b0, "SRAM A reset released after its synchronizer");

        // quad-SPI: the release waits for CS# high
        soft_reset[5] = 1'b1;
        #200ns check(qspi_reset && !qspi_admit, "quad-SPI soft reset asserts the reset and clears admit");
        qspi_cs_n = 1'b0;
        #100ns soft_reset[5] = 1'b0;
        #400ns check(qspi_reset === 1'b1, "quad-SPI reset held while CS# is low");
        qspi_cs_n = 1'b1;
        #200ns check(qspi_reset === 1'b0, "quad-SPI reset released after CS# rises");
        qspi_cs_n = 1'b0;
        #50ns check(qspi_admit === 1'b1, "transaction after the release admitted");
        qspi_cs_n = 1'b1;
        #100ns;

        // CS# falls after the last reference edge that saw it high and before
        // the release that this edge's sample allows
        soft_reset[5] = 1'b1;
        #200ns soft_reset[5] = 1'b0;
        wait (clocks.qspi_request === 1'b0);
        #1ns qspi_cs_n = 1'b0;
        check(qspi_reset === 1'b1, "still in reset when CS# falls");
        #300ns check(qspi_reset === 1'b0, "release lands after CS# has fallen");
        check(qspi_admit === 1'b0, "transaction that began before the release is not admitted");
        qspi_cs_n = 1'b1;
        #100ns qspi_cs_n = 1'b0;
        #50ns check(qspi_admit === 1'b1, "next transaction admitted");
        qspi_cs_n = 1'b1;

        // the clock monitor holds the lane domain
        lane_hold = 1'b1;
        #1ns check(lane_reset === 1'b1, "lane hold asserts the lane reset at once");
        lane_hold = 1'b0;
        #100ns check(lane_reset === 1'b0, "lane reset released on lane clock edges");

        check(arrived == 256, "lane bits received");
        check(lane_offset(0) >= 0, "lane bits arrive in line order with lane_bits[1] first");
        check(lane_offset(1) < 0, "the swapped pair order does not also match");
        $display("io_clock_tb: %0d errors, %0d reads checked, lane offset %0d", errors, reads_checked, lane_offset(0));
        $finish;
    end

endmodule

module clock_monitor_tb;

    localparam int ACC_HALF = 6667;
    localparam int STEADY_CLOCKS = 65536;

    logic lane_clk = 1'b0;
    logic acc_clk = 1'b0;
    logic acc_reset = 1'b1;
    logic lane_hold;
    logic lane_clock_present;
    logic lane_clock_lost;
    logic lane_clock_returned;

    clock_monitor dut (
        .lane_clk(lane_clk),
        .acc_clk(acc_clk),
        .acc_reset(acc_reset),
        .lane_hold(lane_hold),
        .lane_clock_present(lane_clock_present),
        .lane_clock_lost(lane_clock_lost),
        .lane_clock_returned(lane_clock_returned)
    );

    // lane clock with a settable half period and gaps
    int lane_half = 3125;
    bit lane_running = 1'b1;

    always begin
        #lane_half;
        if (lane_running) lane_clk = !lane_clk;
    end

    always begin
        #ACC_HALF;
        acc_clk = !acc_clk;
    end

    int      errors = 0;
    longint  acc_clock = 0;
    longint  loss_clock = -1;
    longint  return_clock = -1;
    int      losses = 0;
    int      returns = 0;
    longint  last_toggle_clock = 0;

    always @(posedge acc_clk) begin
        acc_clock++;
        if (!acc_reset) begin
            if (lane_clock_lost) begin
                losses++;
                loss_clock = acc_clock;
            end
            if (lane_clock_returned) begin
                returns++;
                return_clock = acc_clock;
            end
            if (lane_hold != !lane_clock_present) begin
                $display("clock %0d: lane_hold %0d with present %0d", acc_clock, lane_hold, lane_clock_present);
                errors++;
            end
        end
    end

    always @(dut.toggle) last_toggle_clock = acc_clock;

    task automatic expect_state(string step, bit present, int loss_count, int return_count);
        if (lane_clock_present != present || losses != loss_count || returns != return_count) begin
            $display("%s: present %0d losses %0d returns %0d, expected %0d %0d %0d", step,
                     lane_clock_present, losses, returns, present, loss_count, return_count);
            errors++;
        end
    endtask

    task automatic stop_lane_clock(string step, int loss_count, int return_count);
        longint latency;
        lane_running = 1'b0;
        repeat (200) @(posedge acc_clk);
        expect_state(step, 1'b0, loss_count, return_count);
        latency = loss_clock - last_toggle_clock;
        $display("%s: loss %0d acc clocks after the last toggle", step, latency);
        if (latency < 64 || latency > 69) begin
            $display("%s: loss declared %0d clocks after the last toggle", step, latency);
            errors++;
        end
    endtask

    // Run the lane clock at half period `half` and see whether it returns.
    // The rate is judged over whole windows of 1024 clocks, so a clock that
    // settles without a gap can return up to one window early.
    task automatic restart(string step, int half, int wait_clocks, bit returns_expected,
                           int loss_count, int return_count, int early = 0);
        longint started;
        lane_half = half;
        lane_running = 1'b1;
        started = acc_clock;
        repeat (wait_clocks) @(posedge acc_clk);
        expect_state(step, returns_expected, loss_count, return_count);
        if (returns_expected) $display("%s: return %0d acc clocks after the restart", step, return_clock - started);
        else $display("%s: no return in %0d acc clocks", step, wait_clocks);
        if (returns_expected && (return_clock - started < longint'(STEADY_CLOCKS - early) ||
                                 return_clock - started > longint'(STEADY_CLOCKS + 2 * 1024))) begin
            $display("%s: returned %0d clocks after the restart", step, return_clock - started);
            errors++;
        end
    endtask

    initial begin
        repeat (4) @(posedge acc_clk);
        acc_reset <= 1'b0;
        @(posedge acc_clk);
        @(negedge acc_clk);
        if (!lane_clock_present || lane_hold || lane_clock_lost || lane_clock_returned) begin
            $display("outputs not idle in the first clock after reset");
            errors++;
        end
        repeat (5000) @(posedge acc_clk);
        expect_state("running after reset", 1'b1, 0, 0);

        stop_lane_clock("first loss", 1, 0);
        repeat (STEADY_CLOCKS) @(posedge acc_clk);
        expect_state("held while absent", 1'b0, 1, 0);

        restart("nominal return", 3125, STEADY_CLOCKS + 3000, 1'b1, 1, 1);

        // 15% fast never qualifies, 5% slow does
        stop_lane_clock("second loss", 2, 1);
        restart("15% fast", 2717, 3 * STEADY_CLOCKS, 1'b0, 2, 1);
        restart("5% slow", 3289, STEADY_CLOCKS + 3000, 1'b1, 2, 2, 1024);

        // a clock with gaps of 100 acc clocks every 20,000 never qualifies
        stop_lane_clock("third loss", 3, 2);
        lane_half = 3125;
        for (int burst = 0; burst < 8; burst++) begin
            lane_running = 1'b1;
            repeat (20000) @(posedge acc_clk);
            lane_running = 1'b0;
            repeat (100) @(posedge acc_clk);
        end
        expect_state("gapped clock", 1'b0, 3, 2);
        restart("steady after gaps", 3125, STEADY_CLOCKS + 3000, 1'b1, 3, 3);

        // acc reset while absent, then an absent clock after it
        lane_running = 1'b0;
        repeat (500) @(posedge acc_clk);
        acc_reset <= 1'b1;
        repeat (3) @(posedge acc_clk);
        acc_reset <= 1'b0;
        losses = 0;
        returns = 0;
        repeat (200) @(posedge acc_clk);
        expect_state("absent after acc reset", 1'b0, 1, 0);
        restart("return after acc reset", 3125, STEADY_CLOCKS + 3000, 1'b1, 1, 1);

        $display("clock monitor: %0d errors", errors);
        if (errors != 0) $fatal(1, "clock monitor test failed");
        $finish;
    end

endmodule

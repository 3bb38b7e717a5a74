module merge_tb;

    localparam int LANE_HALF = 3125;

    logic             lane_clk = 1'b0;
    logic             lane_clock_run = 1'b1;
    logic             lane_reset = 1'b1;
    logic [5:0]       event_valid = '0;
    logic [5:0][79:0] event_data = '0;
    logic             acc_clk = 1'b0;
    logic             acc_reset = 1'b1;
    logic             lane_hold = 1'b0;
    logic             merged_valid;
    logic             merged_ready = 1'b1;
    logic [79:0]      merged_data;
    logic             overflow;

    lane_merge dut (
        .lane_clk(lane_clk),
        .lane_reset(lane_reset),
        .event_valid(event_valid),
        .event_data(event_data),
        .acc_clk(acc_clk),
        .acc_reset(acc_reset),
        .lane_hold(lane_hold),
        .merged_valid(merged_valid),
        .merged_ready(merged_ready),
        .merged_data(merged_data),
        .overflow(overflow)
    );

    // clocks, the acc period drifts between 13.20 and 13.50 ns
    int acc_half = 6667;

    always begin
        #LANE_HALF;
        if (lane_clock_run) lane_clk = !lane_clk;
    end

    always begin
        #acc_half;
        acc_clk = !acc_clk;
    end

    always begin
        #1000000;
        acc_half = 6600 + $urandom_range(0, 150);
    end

    // scoreboard
    logic [79:0] arrivals [$];
    int          errors = 0;
    int          delivered = 0;
    int          dropped = 0;
    int          overflows = 0;
    int          sent = 0;
    logic [31:0] serial = 0;

    function automatic logic [79:0] expected_word(int lane, logic [79:0] word);
        return {word[79:78], 3'(lane), word[74:0]};
    endfunction

    // Records fill every bit below the lane field. Markers carry a serial in
    // the epoch and predicted bits and leave the rest zero, as a receiver does.
    function automatic logic [79:0] random_event(logic [31:0] number);
        logic [79:0] word;
        word = {$urandom(), $urandom(), $urandom()};
        if (word[79:78] == 2'd3) word[79:78] = 2'd0;
        if (word[79:78] == 2'd0) word[74:43] = number;
        else                     word[74:0] = {number[16:0], 58'd0};
        return word;
    endfunction

    // Inputs change just after a rising edge. Arrivals are taken at the
    // falling edge, where they and the write-side reset are stable.
    always @(negedge lane_clk) begin
        for (int lane = 0; lane < 6; lane++)
            if (event_valid[lane] && !dut.write_reset) begin
                arrivals.push_back(expected_word(lane, event_data[lane]));
                sent++;
            end
    end

    always @(posedge acc_clk) begin
        if (overflow) overflows++;
        if (merged_valid && merged_ready) begin
            int skipped;
            skipped = 0;
            while (arrivals.size() != 0 && arrivals[0] != merged_data) begin
                void'(arrivals.pop_front());
                skipped++;
            end
            if (arrivals.size() == 0) begin
                $display("%t: event %020x out of order or unknown", $time, merged_data);
                errors++;
            end else begin
                void'(arrivals.pop_front());
                delivered++;
                dropped += skipped;
            end
        end
    end

    task automatic forget(string reason);
        $display("%t: %s, %0d arrivals forgotten", $time, reason, arrivals.size());
        arrivals.delete();
        dropped = 0;
        overflows = 0;
    endtask

    // stimulus
    task automatic drive(int clocks, int percent_busy, int percent_ready, bit slotted);
        for (int clock = 0; clock < clocks; clock++) begin
            logic [5:0]       valid;
            logic [5:0][79:0] data;
            valid = '0;
            for (int lane = 0; lane < 6; lane++) begin
                if (slotted)
                    valid[lane] = (clock % 40) == (lane * 7 % 40) || ((clock % 2000) < 2 && clock >= 40);
                else
                    valid[lane] = $urandom_range(0, 99) < percent_busy;
                serial++;
                data[lane] = random_event(serial);
            end
            event_valid = valid;
            event_data = data;
            merged_ready = $urandom_range(0, 99) < percent_ready;
            @(posedge lane_clk);
            #1;
        end
        event_valid = '0;
    endtask

    // records with extreme depth and tangents, one lane after another and then all six in one clock
    task automatic drive_extremes(output int count);
        logic [16:0] depths [3] = '{17'h1FFFF, 17'h00000, 17'h00001};
        logic [13:0] tangents [4] = '{14'h2000, 14'h1FFF, 14'h0000, 14'h3FFF};
        count = 0;
        for (int d = 0; d < 3; d++)
            for (int x = 0; x < 4; x++)
                for (int y = 0; y < 4; y++)
                    for (int h = 0; h < 2; h++) begin
                        logic [29:0] head;
                        head = h ? 30'h3FFF_FFFF - 30'(count) : 30'(count);
                        event_valid = '0;
                        event_valid[count % 6] = 1'b1;
                        event_data[count % 6] = {2'd0, 3'(count), head, depths[d], tangents[x], tangents[y]};
                        count++;
                        @(posedge lane_clk);
                        #1;
                        event_valid = '0;
                        repeat (6) @(posedge lane_clk);
                        #1;
                    end
        for (int burst = 0; burst < 4; burst++) begin
            for (int lane = 0; lane < 6; lane++) begin
                case (burst)
                    0: event_data[lane] = {2'd0, 3'd7, {75{1'b1}}};
                    1: event_data[lane] = {2'd0, 3'd0, 30'(lane), 17'h1FFFF, 14'h2000, 14'h2000};
                    2: event_data[lane] = {2'd0, 3'd5, 30'h3FFF_FFF0 + 30'(lane), 17'h1FFFF, 14'h1FFF, 14'h1FFF};
                    default: event_data[lane] = {2'd0, 3'd0, 30'(lane + 8), 45'd0};
                endcase
            end
            event_valid = 6'h3F;
            count += 6;
            @(posedge lane_clk);
            #1;
            event_valid = '0;
            repeat (39) @(posedge lane_clk);
            #1;
        end
    endtask

    // drops are reported one per three lane clocks, so wait for the backlog too
    task automatic drain();
        merged_ready = 1'b1;
        repeat (400) @(posedge lane_clk);
        while (dut.backlog != '0) @(posedge lane_clk);
        repeat (100) @(posedge lane_clk);
        #1;
    endtask

    // whatever is still expected after a drain was dropped
    task automatic check(string phase, bit allow_drops);
        dropped += arrivals.size();
        arrivals.delete();
        if (dropped != overflows) begin
            $display("%s: %0d events dropped, %0d overflow pulses", phase, dropped, overflows);
            errors++;
        end
        if (!allow_drops && dropped != 0) begin
            $display("%s: %0d events dropped at nominal rate", phase, dropped);
            errors++;
        end
        $display("%s: sent %0d, delivered %0d, dropped %0d, overflow pulses %0d", phase, sent, delivered,
                 dropped, overflows);
        sent = 0;
        delivered = 0;
        dropped = 0;
        overflows = 0;
    endtask

    // one event in the first lane clock that the write side accepts
    task automatic first_event(string phase);
        int delivered_before;
        delivered_before = delivered;
        while (dut.write_reset) @(negedge lane_clk);
        serial++;
        event_valid = 6'b000100;
        event_data[2] = {2'd1, 3'd0, serial[16:0], 58'd0};
        @(posedge lane_clk);
        #1;
        event_valid = '0;
        drain();
        if (delivered != delivered_before + 1) begin
            $display("%s: event in the first clock after reset not delivered", phase);
            errors++;
        end
    endtask

    initial begin
        repeat (5) @(posedge acc_clk);
        acc_reset <= 1'b0;
        @(posedge lane_clk);
        lane_reset <= 1'b0;
        repeat (10) @(posedge lane_clk);
        #1;

        // nominal rate: one event per lane per slot, with same-clock bursts
        drive(40000, 0, 100, 1'b1);
        drain();
        check("nominal", 1'b0);

        // nominal rate with the consumer ready one clock in two
        drive(40000, 0, 50, 1'b1);
        drain();
        check("nominal, slow consumer", 1'b0);

        // extreme field values must come through bit for bit and in arrival order
        begin
            int count;
            drive_extremes(count);
            drain();
            if (delivered != count || sent != count) begin
                $display("extreme records: %0d sent, %0d arrived, %0d delivered", count, sent, delivered);
                errors++;
            end
            check("extreme records", 1'b0);
        end

        // overload and a stalling consumer
        drive(20000, 25, 20, 1'b0);
        drain();
        check("overload", 1'b1);
        drive(20000, 8, 0, 1'b0);
        drain();
        check("stalled consumer", 1'b1);

        // lane reset in mid-traffic
        fork
            drive(6000, 10, 50, 1'b0);
            begin
                repeat (3000) @(posedge lane_clk);
                lane_reset <= 1'b1;
                #1 forget("lane reset");
                repeat (20) @(posedge lane_clk);
                lane_reset <= 1'b0;
            end
        join
        drain();
        check("lane reset", 1'b1);
        lane_reset <= 1'b1;
        #1 forget("lane reset");
        repeat (5) @(posedge lane_clk);
        lane_reset <= 1'b0;
        first_event("lane reset");
        check("after lane reset", 1'b0);

        // acc reset in mid-traffic
        fork
            drive(6000, 10, 50, 1'b0);
            begin
                repeat (3000) @(posedge lane_clk);
                @(posedge acc_clk);
                acc_reset <= 1'b1;
                #1 forget("acc reset");
                repeat (10) @(posedge acc_clk);
                acc_reset <= 1'b0;
                @(posedge acc_clk);
                @(negedge acc_clk);
                if (merged_valid || overflow) begin
                    $display("acc reset: output active in the first clock after release");
                    errors++;
                end
            end
        join
        drain();
        check("acc reset", 1'b1);
        @(posedge acc_clk);
        acc_reset <= 1'b1;
        #1 forget("acc reset");
        repeat (3) @(posedge acc_clk);
        acc_reset <= 1'b0;
        first_event("acc reset");
        check("after acc reset", 1'b0);

        // lane clock lost under lane_hold in mid-traffic
        fork
            drive(6000, 10, 50, 1'b0);
            begin
                repeat (3000) @(posedge lane_clk);
                @(posedge acc_clk);
                lane_hold <= 1'b1;
                #1 forget("lane hold");
                @(posedge acc_clk);
                lane_clock_run = 1'b0;
                repeat (200) @(posedge acc_clk);
                if (merged_valid) begin
                    $display("lane hold: output valid while held");
                    errors++;
                end
                lane_clock_run = 1'b1;
                repeat (20) @(posedge acc_clk);
                lane_hold <= 1'b0;
            end
        join
        drain();
        check("lane hold", 1'b1);
        first_event("lane hold");
        check("after lane hold", 1'b0);

        $display("merge: %0d errors", errors);
        if (errors != 0) $fatal(1, "merge test failed");
        $finish;
    end

endmodule

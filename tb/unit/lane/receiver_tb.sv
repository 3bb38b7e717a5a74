module receiver_tb;

    localparam int MAX_CLOCKS = 1 << 21;

    logic        lane_clk = 1'b0;
    logic        lane_reset = 1'b1;
    logic [1:0]  lane_bits = 2'b00;
    logic        event_valid;
    logic [79:0] event_data;
    logic        slot_error, marker_failure, synthetic_marker, misplaced_marker, dropped_unlocked;
    logic        aligned, framed;

    lane_receiver dut (
        .lane_clk(lane_clk),
        .lane_reset(lane_reset),
        .lane_bits(lane_bits),
        .event_valid(event_valid),
        .event_data(event_data),
        .slot_error(slot_error),
        .marker_failure(marker_failure),
        .synthetic_marker(synthetic_marker),
        .misplaced_marker(misplaced_marker),
        .dropped_unlocked(dropped_unlocked),
        .aligned(aligned),
        .framed(framed)
    );

    always #3125 lane_clk = !lane_clk;

    // Expected lines: E word gap (gap to the previous marker event, 0 for
    // none), M word clock (the model's clock of the slot), L latency, H the
    // model's last clock, R first clock and clocks of a lane reset, C counters.
    logic [2:0]  stimulus [MAX_CLOCKS];
    logic [79:0] expected_event [$];
    longint      expected_time [$];
    bit          expected_dated [$];
    int          expected_count [5];
    int          seen_count [5];
    int          latency = -1;
    longint      horizon = -1;
    longint      reset_start = -1;
    longint      reset_clocks = 0;
    string       case_dir;
    string       tag;
    int          file, status, errors, events, stimulus_clocks;
    longint      cycle, last_marker_cycle, number;
    logic [79:0] value;

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
        for (int i = 0; i < MAX_CLOCKS; i++) stimulus[i] = 3'b000;
        $readmemh({case_dir, "/bits.hex"}, stimulus);

        file = $fopen({case_dir, "/expected.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/expected.txt", case_dir);
        while (!$feof(file)) begin
            status = $fscanf(file, "%s", tag);
            if (status != 1) break;
            if (tag == "E" || tag == "M") begin
                status = $fscanf(file, "%h %d", value, number);
                if (status != 2) $fatal(1, "bad event line");
                expected_event.push_back(value);
                expected_time.push_back(number);
                expected_dated.push_back(tag == "M");
            end else if (tag == "L") begin
                status = $fscanf(file, "%d", latency);
                if (status != 1) $fatal(1, "bad latency line");
            end else if (tag == "R") begin
                status = $fscanf(file, "%d %d", reset_start, reset_clocks);
                if (status != 2) $fatal(1, "bad reset line");
            end else if (tag == "H") begin
                status = $fscanf(file, "%d", horizon);
                if (status != 1) $fatal(1, "bad horizon line");
            end else if (tag == "C") begin
                status = $fscanf(file, "%d %d %d %d %d", expected_count[0], expected_count[1],
                                 expected_count[2], expected_count[3], expected_count[4]);
                if (status != 5) $fatal(1, "bad count line");
            end else begin
                $fatal(1, "unknown line %s", tag);
            end
        end
        $fclose(file);
        if (expected_event.size() == 0) $fatal(1, "no expected events");
        if (expected_dated.size() != 0 && expected_dated[0] && (latency < 0 || horizon < 0))
            $fatal(1, "dated events need the latency and horizon lines");
    end

    // stimulus, one bit pair a clock, changed just after the rising edge
    initial begin
        errors = 0;
        events = 0;
        cycle = -1;
        last_marker_cycle = -1;
        repeat (4) @(posedge lane_clk);
        #1;
        lane_reset = 1'b0;
        stimulus_clocks = 0;
        while (stimulus_clocks < MAX_CLOCKS && stimulus[stimulus_clocks][2]) stimulus_clocks++;
        for (cycle = 0; cycle < longint'(stimulus_clocks) + 32; cycle++) begin
            if (horizon >= 0 && cycle > horizon + latency) break;
            lane_bits = cycle < longint'(stimulus_clocks) ? stimulus[cycle][1:0] : 2'b00;
            lane_reset = cycle >= reset_start && cycle < reset_start + reset_clocks;
            @(posedge lane_clk);
            #1;
        end

        if (expected_event.size() != 0) begin
            $display("%0d expected events never came, next %020x", expected_event.size(), expected_event[0]);
            errors++;
        end
        for (int i = 0; i < 5; i++)
            if (seen_count[i] != expected_count[i]) begin
                $display("counter %0d: expected %0d, seen %0d", i, expected_count[i], seen_count[i]);
                errors++;
            end
        if (!aligned || !framed) begin
            $display("lane not aligned and framed at the end");
            errors++;
        end
        $display("%s: %0d events, counters %0d %0d %0d %0d %0d, %0d errors", case_dir, events,
                 seen_count[0], seen_count[1], seen_count[2], seen_count[3], seen_count[4], errors);
        if (errors != 0) $fatal(1, "receiver test failed");
        $finish;
    end

    // checks, at the falling edge of the clock that shows the outputs
    always @(negedge lane_clk) begin
        if (!lane_reset && cycle >= 0) begin
            seen_count[0] += int'(slot_error);
            seen_count[1] += int'(marker_failure);
            seen_count[2] += int'(synthetic_marker);
            seen_count[3] += int'(misplaced_marker);
            seen_count[4] += int'(dropped_unlocked);
            if (event_valid) begin
                events++;
                if (expected_event.size() == 0) begin
                    $display("clock %0d: unexpected event %020x", cycle, event_data);
                    errors++;
                end else begin
                    value = expected_event.pop_front();
                    number = expected_time.pop_front();
                    if (event_data != value) begin
                        $display("clock %0d: event %0d is %020x, expected %020x", cycle, events, event_data, value);
                        errors++;
                    end
                    if (expected_dated.pop_front()) begin
                        if (cycle - latency != number) begin
                            $display("clock %0d: event %0d dated %0d, the model has %0d", cycle, events,
                                     cycle - latency, number);
                            errors++;
                        end
                    end else if (number != 0 && cycle - last_marker_cycle != number) begin
                        $display("clock %0d: marker gap %0d, expected %0d", cycle, cycle - last_marker_cycle,
                                 number);
                        errors++;
                    end
                end
                if (event_data[79:78] != 2'd0) last_marker_cycle = cycle;
            end
        end
    end

endmodule

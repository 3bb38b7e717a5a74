`timescale 1ps/1ps
module unknown_tb;

    localparam int MAX_CLOCKS = 1 << 16;

    reg         lane_clk = 1'b0;
    reg         acc_clk = 1'b0;
    reg         lane_reset = 1'b1;
    reg         acc_reset = 1'b1;
    reg  [1:0]  lane_bits = 2'b00;
    reg  [2:0]  stimulus [0:MAX_CLOCKS-1];

    wire        event_valid;
    wire [79:0] event_data;
    wire        slot_error, marker_failure, synthetic_marker, misplaced_marker, dropped_unlocked;
    wire        aligned, framed;
    wire        merged_valid;
    wire [79:0] merged_data;
    wire        overflow;
    wire        lane_hold, lane_clock_present, lane_clock_lost, lane_clock_returned;

    lane_receiver receiver (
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

    lane_merge merge (
        .lane_clk(lane_clk),
        .lane_reset(lane_reset),
        .event_valid({5'b00000, event_valid}),
        .event_data({400'd0, event_data}),
        .acc_clk(acc_clk),
        .acc_reset(acc_reset),
        .lane_hold(lane_hold),
        .merged_valid(merged_valid),
        .merged_ready(1'b1),
        .merged_data(merged_data),
        .overflow(overflow)
    );

    clock_monitor monitor (
        .lane_clk(lane_clk),
        .acc_clk(acc_clk),
        .acc_reset(acc_reset),
        .lane_hold(lane_hold),
        .lane_clock_present(lane_clock_present),
        .lane_clock_lost(lane_clock_lost),
        .lane_clock_returned(lane_clock_returned)
    );

    always #3125 lane_clk = !lane_clk;
    always #6667 acc_clk = !acc_clk;

    integer errors = 0;
    integer events = 0;
    integer merged = 0;
    integer cycle;
    reg [1023:0] case_file;

    wire [10:0] lane_controls = {event_valid, slot_error, marker_failure, synthetic_marker, misplaced_marker,
                                 dropped_unlocked, aligned, framed, 3'b000};
    wire [5:0]  acc_controls = {merged_valid, overflow, lane_hold, lane_clock_present, lane_clock_lost,
                                lane_clock_returned};

    // no control output may be unknown once its reset is released
    always @(negedge lane_clk) begin
        if (!lane_reset && ^lane_controls === 1'bx) begin
            if (errors < 10) $display("%0t: unknown lane control %b", $time, lane_controls);
            errors = errors + 1;
        end
        if (!lane_reset && event_valid === 1'b1) events = events + 1;
    end

    always @(negedge acc_clk) begin
        if (!acc_reset && ^acc_controls === 1'bx) begin
            if (errors < 10) $display("%0t: unknown acc control %b", $time, acc_controls);
            errors = errors + 1;
        end
        if (!acc_reset && merged_valid === 1'b1) begin
            merged = merged + 1;
            if (^merged_data === 1'bx) begin
                if (errors < 10) $display("%0t: unknown merged data %h", $time, merged_data);
                errors = errors + 1;
            end
        end
    end

    initial begin
        if (!$value$plusargs("bits=%s", case_file)) begin
            $display("no +bits");
            $finish(1);
        end
        for (cycle = 0; cycle < MAX_CLOCKS; cycle = cycle + 1) stimulus[cycle] = 3'b000;
        $readmemh(case_file, stimulus);

        repeat (3) @(posedge acc_clk);
        #1 acc_reset = 1'b0;
        repeat (4) @(posedge lane_clk);
        #1 lane_reset = 1'b0;
        for (cycle = 0; cycle < MAX_CLOCKS && stimulus[cycle][2] === 1'b1; cycle = cycle + 1) begin
            lane_bits = stimulus[cycle][1:0];
            @(posedge lane_clk);
            #1;
        end
        repeat (400) @(posedge lane_clk);

        $display("unknown check: %0d lane clocks, %0d events, %0d merged, %0d errors", cycle, events, merged, errors);
        if (events == 0 || merged != events) begin
            $display("events did not pass through the merge");
            errors = errors + 1;
        end
        if (errors != 0) $fatal(1, "unknown check failed");
        $finish;
    end

endmodule

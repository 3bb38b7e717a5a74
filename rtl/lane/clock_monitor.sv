module clock_monitor (
    input  logic lane_clk,

    input  logic acc_clk,
    input  logic acc_reset,
    output logic lane_hold,
    output logic lane_clock_present,
    output logic lane_clock_lost,
    output logic lane_clock_returned
);

    localparam logic [6:0]  QUIET_LIMIT = 7'd64;
    localparam logic [10:0] EDGES_LOW   = 11'd246;
    localparam logic [10:0] EDGES_HIGH  = 11'd300;
    localparam logic [5:0]  LAST_STEADY = 6'd63;

    // lane clock divided by 16
    // The divider has its own reset from acc_reset, because the lane domain
    // reset is held by lane_hold and would stop the toggle being watched.
    logic       divider_reset;
    logic [2:0] divider;
    logic       toggle;

    reset_sync divider_reset_sync (
        .clk(lane_clk),
        .reset_in(acc_reset),
        .reset_out(divider_reset)
    );

    always_ff @(posedge lane_clk or posedge divider_reset) begin
        if (divider_reset) begin
            divider <= '0;
            toggle <= 1'b0;
        end else begin
            divider <= divider + 3'd1;
            if (divider == 3'd7) toggle <= !toggle;
        end
    end

    // toggle edges on acc_clk
    logic toggle_at_acc;
    logic toggle_last;

    sync_bits #(.WIDTH(1), .STAGES(2)) toggle_sync (
        .clk(acc_clk),
        .reset(acc_reset),
        .data_in(toggle),
        .data_out(toggle_at_acc)
    );

    wire toggle_edge = toggle_at_acc != toggle_last;

    // loss after 64 clocks without an edge
    logic [6:0] quiet;
    logic       timed_out;

    // rate over windows of 1024 clocks
    // The nominal count is 1024 x 20 / 75 = 273 edges, and 246 to 300 is
    // within 10%. Sixty-four good windows in a row make 2^16 clocks. A
    // window is judged in the clock after it ends.
    logic [9:0]  window_clock;
    logic [10:0] window_edges;
    logic        window_spoiled;
    logic [10:0] judged_edges;
    logic        judged_spoiled;
    logic        judge;
    logic [5:0]  steady;

    wire window_good = !judged_spoiled && judged_edges >= EDGES_LOW && judged_edges <= EDGES_HIGH;

    always_ff @(posedge acc_clk or posedge acc_reset) begin
        if (acc_reset) begin
            toggle_last <= 1'b0;
            quiet <= '0;
            timed_out <= 1'b0;
            window_clock <= '0;
            window_edges <= '0;
            window_spoiled <= 1'b0;
            judged_edges <= '0;
            judged_spoiled <= 1'b0;
            judge <= 1'b0;
            steady <= '0;
            lane_clock_present <= 1'b1;
            lane_hold <= 1'b0;
            lane_clock_lost <= 1'b0;
            lane_clock_returned <= 1'b0;
        end else begin
            toggle_last <= toggle_at_acc;
            if (toggle_edge)
                quiet <= '0;
            else if (quiet != QUIET_LIMIT)
                quiet <= quiet + 7'd1;
            timed_out <= !toggle_edge && quiet >= QUIET_LIMIT - 7'd1;

            window_clock <= window_clock + 10'd1;
            judge <= window_clock == 10'd1023;
            if (window_clock == 10'd1023) begin
                judged_edges <= window_edges + 11'(toggle_edge);
                judged_spoiled <= window_spoiled || timed_out;
                window_edges <= '0;
                window_spoiled <= 1'b0;
            end else begin
                window_edges <= window_edges + 11'(toggle_edge);
                window_spoiled <= window_spoiled || timed_out;
            end

            lane_clock_lost <= 1'b0;
            lane_clock_returned <= 1'b0;
            if (lane_clock_present) begin
                steady <= '0;
                if (timed_out) begin
                    lane_clock_present <= 1'b0;
                    lane_hold <= 1'b1;
                    lane_clock_lost <= 1'b1;
                end
            end else if (timed_out) begin
                steady <= '0;
            end else if (judge) begin
                if (!window_good) begin
                    steady <= '0;
                end else if (steady == LAST_STEADY) begin
                    steady <= '0;
                    lane_clock_present <= 1'b1;
                    lane_hold <= 1'b0;
                    lane_clock_returned <= 1'b1;
                end else begin
                    steady <= steady + 6'd1;
                end
            end
        end
    end

endmodule

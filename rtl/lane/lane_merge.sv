module lane_merge #(
    parameter int FIFO_DEPTH_LOG2 = 5
) (
    input  logic             lane_clk,
    input  logic             lane_reset,
    input  logic [5:0]       event_valid,
    input  logic [5:0][79:0] event_data,

    input  logic             acc_clk,
    input  logic             acc_reset,
    input  logic             lane_hold,
    output logic             merged_valid,
    input  logic             merged_ready,
    output logic [79:0]      merged_data,
    output logic             overflow
);

    localparam int LANE_DEPTH_LOG2 = 2;
    localparam int ORDER_DEPTH_LOG2 = 5;

    function automatic logic [5:0] lowest(input logic [5:0] mask);
        logic seen;
        seen = 1'b0;
        for (int i = 0; i < 6; i++) begin
            lowest[i] = mask[i] && !seen;
            seen = seen || mask[i];
        end
    endfunction

    function automatic logic [5:0] to_gray(input logic [5:0] value);
        return value ^ (value >> 1);
    endfunction

    // resets
    // Either side's reset empties the whole FIFO. lane_hold and acc_reset
    // enter the read side directly and reach the write side through a
    // synchronizer, so the read side is in reset first. A lane reset reaches
    // the read side asynchronously, well before the cleared write pointer can
    // pass the two-flop pointer synchronizer. Release needs no order, because
    // both pointers restart from zero.
    logic lane_reset_at_acc;
    logic acc_hold_at_lane;
    logic read_reset;
    logic write_reset;

    reset_sync lane_reset_to_acc (
        .clk(acc_clk),
        .reset_in(lane_reset),
        .reset_out(lane_reset_at_acc)
    );

    reset_sync acc_hold_to_lane (
        .clk(lane_clk),
        .reset_in(acc_reset || lane_hold),
        .reset_out(acc_hold_at_lane)
    );

    // Each side's reset goes through a synchronizer of its own clock, so the
    // gate that combines the sources of both domains drives two flops and
    // not every flop of the side, and the release is synchronous.
    wire read_reset_any  = acc_reset || lane_hold || lane_reset_at_acc;
    wire write_reset_any = lane_reset || acc_hold_at_lane;

    reset_sync #(.STAGES(2)) read_reset_sync (
        .clk(acc_clk), .reset_in(read_reset_any), .reset_out(read_reset)
    );

    reset_sync #(.STAGES(2)) write_reset_sync (
        .clk(lane_clk), .reset_in(write_reset_any), .reset_out(write_reset)
    );

    // per-lane queues
    // The level of each queue is a thermometer code, so full is one bit.
    logic [5:0]       accept;
    logic [5:0]       pop;
    logic [5:0][3:0]  lane_level;
    logic [5:0]       lane_open;
    logic [5:0][76:0] lane_head;
    logic             order_full;

    for (genvar lane = 0; lane < 6; lane++) begin : lanes
        logic [76:0]                store [1 << LANE_DEPTH_LOG2];
        logic [LANE_DEPTH_LOG2-1:0] write_pointer;
        logic [LANE_DEPTH_LOG2-1:0] read_pointer;

        assign accept[lane] = event_valid[lane] && !lane_level[lane][3] && !order_full;

        // The free entry at the write pointer is written whenever the queue
        // is short of full, accepted or not, so the RAM write enable comes
        // straight from a flop (lane_open). The head is copied every clock,
        // and the server reads the copy one clock after its grant, when the
        // head cannot have moved.
        always_ff @(posedge lane_clk) begin
            if (lane_open[lane]) store[write_pointer] <= {event_data[lane][79:78], event_data[lane][74:0]};
            lane_head[lane] <= store[read_pointer];
        end

        always_ff @(posedge lane_clk or posedge write_reset) begin
            if (write_reset) begin
                write_pointer <= '0;
                read_pointer <= '0;
                lane_level[lane] <= '0;
                lane_open[lane] <= 1'b1;
            end else begin
                if (accept[lane]) write_pointer <= write_pointer + 1'b1;
                if (pop[lane]) read_pointer <= read_pointer + 1'b1;
                if (accept[lane] && !pop[lane]) begin
                    lane_level[lane] <= {lane_level[lane][2:0], 1'b1};
                    lane_open[lane] <= !lane_level[lane][2];
                end else if (pop[lane] && !accept[lane]) begin
                    lane_level[lane] <= {1'b0, lane_level[lane][3:1]};
                    lane_open[lane] <= 1'b1;
                end
            end
        end
    end

    // arrival order
    // Each clock with arrivals queues one mask of the lanes that delivered,
    // one clock after the events themselves. The masks are served oldest
    // first and lowest lane first, one event every second clock. The queue
    // counts as full four entries early, because its level is seen late.
    logic [5:0]                  order [1 << ORDER_DEPTH_LOG2];
    logic [ORDER_DEPTH_LOG2-1:0] order_write;
    logic [ORDER_DEPTH_LOG2-1:0] order_read;
    logic [5:0]                  arrived;
    logic                        arrived_any;

    wire [ORDER_DEPTH_LOG2-1:0] order_level = order_write - order_read;

    always_ff @(posedge lane_clk) begin
        order[order_write] <= arrived;
    end

    always_ff @(posedge lane_clk or posedge write_reset) begin
        if (write_reset) begin
            arrived <= '0;
            arrived_any <= 1'b0;
            order_write <= '0;
            order_full <= 1'b0;
        end else begin
            arrived <= accept;
            arrived_any <= accept != '0;
            if (arrived_any) order_write <= order_write + 1'b1;
            order_full <= order_level >= ORDER_DEPTH_LOG2'((1 << ORDER_DEPTH_LOG2) - 4);
        end
    end

    // two-phase server
    logic       serve_phase;
    logic [5:0] serving;
    logic [5:0] grant;
    logic [5:0] remaining;
    logic       order_waiting;
    logic [5:0] order_head;

    wire load_next = remaining == '0 && order_waiting;

    always_ff @(posedge lane_clk or posedge write_reset) begin
        if (write_reset) begin
            serve_phase <= 1'b0;
            serving <= '0;
            grant <= '0;
            remaining <= '0;
            order_waiting <= 1'b0;
            order_head <= '0;
            order_read <= '0;
        end else begin
            serve_phase <= !serve_phase;
            if (!serve_phase) begin
                grant <= lowest(serving);
                remaining <= serving & ~lowest(serving);
                order_waiting <= order_write != order_read;
                order_head <= order[order_read];
            end else begin
                grant <= '0;
                serving <= load_next ? order_head : remaining;
                if (load_next) order_read <= order_read + 1'b1;
            end
        end
    end

    // grant is cleared on every second phase, so it is the pop itself
    assign pop = grant;

    // The event mux takes the grant from four kept copies, a quarter of the
    // event bits each, because one grant flop per lane cannot reach 77 LUTs
    // within the lane period.
    localparam int GrantCopies = 4;
    localparam int CopyBits = 20;

    logic [GrantCopies-1:0][5:0] grant_copy;

    (* keep *) always_ff @(posedge lane_clk or posedge write_reset) begin
        if (write_reset) grant_copy <= '0;
        else for (int copy = 0; copy < GrantCopies; copy++)
            grant_copy[copy] <= serve_phase ? '0 : lowest(serving);
    end

    // granted event with its lane number
    logic        granted_valid;
    logic [2:0]  granted_lane;
    logic [76:0] granted_event;
    logic [76:0] selected_event;
    logic [2:0]  selected_lane;

    for (genvar bit_index = 0; bit_index < 77; bit_index++) begin : event_bits
        logic [5:0] heads;

        for (genvar lane = 0; lane < 6; lane++) begin : lanes
            assign heads[lane] = lane_head[lane][bit_index];
        end
        assign selected_event[bit_index] = |(grant_copy[bit_index / CopyBits] & heads);
    end

    always_comb begin
        selected_lane = '0;
        for (int lane = 0; lane < 6; lane++) begin
            if (grant[lane]) selected_lane = selected_lane | 3'(lane);
        end
    end

    always_ff @(posedge lane_clk or posedge write_reset) begin
        if (write_reset) begin
            granted_valid <= 1'b0;
            granted_lane <= '0;
            granted_event <= '0;
        end else begin
            granted_valid <= serve_phase && grant != '0;
            granted_lane <= selected_lane;
            granted_event <= selected_event;
        end
    end

    // record fifo to the acc clock
    logic fifo_ready;

    // registered write, because the lane clock runs freely. if it stops, the
    // monitor's reset empties the fifo and the held entry with it
    async_fifo #(.WIDTH(80), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .REGISTERED_WRITE(1'b1)) record_fifo (
        .write_clk(lane_clk),
        .write_reset(write_reset),
        .write_valid(granted_valid),
        .write_ready(fifo_ready),
        .write_data({granted_event[76:75], granted_lane, granted_event[74:0]}),
        .read_clk(acc_clk),
        .read_reset(read_reset),
        .read_valid(merged_valid),
        .read_ready(merged_ready),
        .read_data(merged_data)
    );

    // overflow count, Gray coded to the acc clock
    // Every dropped event adds to a total, and a second count follows it one
    // step in three lane clocks. That is slower than the acc side pulses, so
    // the Gray coded low bits never run 64 ahead of what was reported.
    logic [1:0] lost_low;
    logic [1:0] lost_high;
    logic       offered;
    logic       taken;
    logic       fifo_lost;
    logic [2:0] drops;
    logic [15:0] dropped;
    logic [15:0] stepped;
    logic       backlog;
    logic [1:0] pace;
    logic [5:0] drop_gray;

    wire [5:0] lost = event_valid & ~accept;
    wire       step = backlog && pace == 2'd0;
    wire [15:0] stepped_next = stepped + 16'd1;

    always_ff @(posedge lane_clk or posedge write_reset) begin
        if (write_reset) begin
            lost_low <= '0;
            lost_high <= '0;
            offered <= 1'b0;
            taken <= 1'b0;
            fifo_lost <= 1'b0;
            drops <= '0;
            dropped <= '0;
            stepped <= '0;
            backlog <= 1'b0;
            pace <= '0;
            drop_gray <= '0;
        end else begin
            lost_low <= 2'(lost[0]) + 2'(lost[1]) + 2'(lost[2]);
            lost_high <= 2'(lost[3]) + 2'(lost[4]) + 2'(lost[5]);
            offered <= granted_valid;
            taken <= fifo_ready;
            fifo_lost <= offered && !taken;
            drops <= 3'(lost_low) + 3'(lost_high) + 3'(fifo_lost);
            dropped <= dropped + 16'(drops);
            backlog <= dropped != stepped;
            pace <= (pace == 2'd2) ? 2'd0 : pace + 2'd1;
            if (step) begin
                stepped <= stepped_next;
                drop_gray <= to_gray(stepped_next[5:0]);
            end
        end
    end

    logic [5:0] drop_gray_at_acc;
    logic [5:0] drop_count_at_acc;
    logic [5:0] reported;

    sync_bits #(.WIDTH(6), .STAGES(2)) drop_sync (
        .clk(acc_clk),
        .reset(read_reset),
        .data_in(drop_gray),
        .data_out(drop_gray_at_acc)
    );

    always_ff @(posedge acc_clk or posedge read_reset) begin
        if (read_reset) begin
            drop_count_at_acc <= '0;
            reported <= '0;
            overflow <= 1'b0;
        end else begin
            for (int i = 0; i < 6; i++) drop_count_at_acc[i] <= ^(drop_gray_at_acc >> i);
            overflow <= drop_count_at_acc != reported;
            if (drop_count_at_acc != reported) reported <= reported + 6'd1;
        end
    end

endmodule

module frame_gate (
    input  logic             clk,
    input  logic             reset,

    input  logic             event_valid,
    output logic             event_ready,
    input  logic [79:0]      event_data,
    input  logic             merge_overflow,

    input  logic             lane_clock_present,
    input  logic             lane_clock_lost,
    input  logic             lane_clock_returned,
    input  logic             lane_in_reset,

    input  logic             run,
    input  logic [5:0]       lane_enable,
    input  logic [29:0]      frame_period,
    input  logic [29:0]      frame_origin,

    input  logic             commit_request,
    input  logic [15:0]      commit_frame,
    input  logic [29:0]      commit_t0,
    input  logic [4:0]       commit_spacing_log2,
    input  logic [3:0]       commit_count,
    input  logic             commit_tile,
    input  logic [9:0]       commit_window_x,
    input  logic [9:0]       commit_window_y,
    output logic             commit_acknowledge,
    output logic             commit_accepted,
    output logic [1:0]       commit_slot,

    output logic             return_valid,
    input  logic             return_ready,
    output logic [29:0]      return_time,
    output logic [16:0]      return_depth,
    output logic [13:0]      return_tangent_x,
    output logic [13:0]      return_tangent_y,
    output logic [2:0]       return_lane,
    output logic             return_bank,
    output logic [1:0]       return_slot,

    output logic [2:0][29:0] slot_t0,
    output logic [2:0][4:0]  slot_spacing_log2,
    output logic [2:0][3:0]  slot_count,

    input  logic             banks_clear,
    input  logic [1:0]       bank_busy,
    output logic             close_valid,
    input  logic             close_ready,
    output logic [15:0]      close_frame,
    output logic [13:0]      close_flags,
    output logic             close_table_present,
    output logic             close_tile,
    output logic [9:0]       close_window_x,
    output logic [9:0]       close_window_y,
    output logic [31:0]      close_accepted,
    output logic [31:0]      close_dropped,

    output logic [29:0]      engine_time,
    output logic [15:0]      time_offset,
    output logic [5:0]       lane_barred,
    output logic             lanes_relocking,
    output logic [15:0]      last_decided,

    output logic             count_late,
    output logic             count_out_of_range,
    output logic             count_no_table,
    output logic             count_bank_held,
    output logic             count_barred,
    output logic             count_frame_closed,
    output logic             count_offset_change
);

    localparam logic [29:0] GUARD = 30'd32768;
    localparam logic [29:0] DECISION_LEAD = 30'd65536;
    localparam int COMMIT_HOLDOFF = 32;

    localparam logic [1:0] BAR_CLEAR = 2'd0;
    localparam logic [1:0] BAR_MARKER = 2'd1;
    localparam logic [1:0] BAR_DECISION = 2'd2;
    localparam logic [1:0] BAR_FRAME = 2'd3;

    localparam logic [2:0] ACTION_NONE = 3'd0;
    localparam logic [2:0] ACTION_DECIDE = 3'd1;
    localparam logic [2:0] ACTION_CLOSE = 3'd2;
    localparam logic [2:0] ACTION_COMMIT = 3'd3;
    localparam logic [2:0] ACTION_EVENT = 3'd4;

    function automatic logic [1:0] add_modulo_3(input logic [1:0] a, input logic [1:0] b);
        logic [2:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
    endfunction

    // base-4 digits are each 1 mod 3, so a tree of digit sums gives the residue
    function automatic logic [1:0] modulo_3(input logic [15:0] value);
        logic [7:0][1:0] digit;
        for (int i = 0; i < 8; i++) digit[i] = (value[2*i +: 2] == 2'd3) ? 2'd0 : value[2*i +: 2];
        for (int i = 0; i < 4; i++) digit[i] = add_modulo_3(digit[2*i], digit[2*i + 1]);
        for (int i = 0; i < 2; i++) digit[i] = add_modulo_3(digit[2*i], digit[2*i + 1]);
        return add_modulo_3(digit[0], digit[1]);
    endfunction

    // only the sign of each difference is used
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic after_or_at(input logic [29:0] time_value, input logic [29:0] threshold);
        logic [29:0] difference;
        difference = time_value - threshold;
        return !difference[29];
    endfunction

    function automatic logic precedes(input logic [15:0] value, input logic [15:0] reference);
        logic [15:0] difference;
        difference = value - reference;
        return difference[15];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // two-slot sequence, evaluate then apply
    // The evaluate stage has a phase flop of its own, kept through synthesis,
    // because one flop cannot reach every enable of the gate in a clock.
    logic apply_phase;
    logic evaluate_phase;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) apply_phase <= 1'b0;
        else       apply_phase <= !apply_phase;
    end

    (* keep *) always_ff @(posedge clk or posedge reset) begin
        if (reset) evaluate_phase <= 1'b0;
        else       evaluate_phase <= !evaluate_phase;
    end

    // event queue, two deep so that the ready to the merge FIFO comes from a register
    logic        head_valid;
    logic        tail_valid;
    logic [79:0] head_event;
    logic [79:0] tail_event;
    logic        event_pop;

    assign event_ready = !tail_valid && !reset;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            head_event <= '0;
            tail_event <= '0;
        end else begin
            if (event_pop) begin
                if (tail_valid) begin
                    head_event <= tail_event;
                    tail_valid <= 1'b0;
                    if (event_valid && event_ready) begin
                        tail_event <= event_data;
                        tail_valid <= 1'b1;
                    end
                end else if (event_valid && event_ready) begin
                    head_event <= event_data;
                end else begin
                    head_valid <= 1'b0;
                end
            end else if (event_valid && event_ready) begin
                if (head_valid) begin
                    tail_event <= event_data;
                    tail_valid <= 1'b1;
                end else begin
                    head_event <= event_data;
                    head_valid <= 1'b1;
                end
            end
        end
    end

    wire [1:0]  head_kind = head_event[79:78];
    wire [2:0]  head_lane = head_event[77:75];
    wire [29:0] head_time = head_event[74:45];
    wire [15:0] head_epoch = head_event[74:59];

    // state
    logic [15:0]       offset;
    logic [29:0]       timebase;
    logic [3:0]        timebase_fraction;
    logic              timebase_valid;
    logic [29:0]       gate_time;
    logic              gate_time_valid;
    logic              relock_pending;

    logic [5:0][15:0]  lane_epoch;
    logic [5:0]        lane_marked;
    logic [5:0][1:0]   bar_state;
    logic [5:0][15:0]  release_frame;

    logic              active;
    logic              seeking;
    logic [15:0]       seek_frame;
    logic [29:0]       seek_deadline;
    logic [3:0][29:0]  seek_bound;
    logic [1:0]        seek_step;
    logic [29:0]       seek_time;

    logic [15:0]       oldest_frame;
    logic [15:0]       second_frame;
    logic [15:0]       next_frame;
    logic [15:0]       timebase_head_epoch;
    logic [15:0]       timebase_epoch;
    logic [1:0]        oldest_slot;
    logic [1:0]        seek_slot;
    logic [1:0]        commit_target;
    logic [15:0]       commit_frame_held;
    logic              commit_armed;
    logic [2:0][29:0]  window_head;
    logic [2:0][29:0]  close_time;
    logic [2:0][15:0]  close_epoch;
    logic              settling;
    logic [29:0]       deadline;
    logic [1:0]        decided;
    logic [15:0]       last_decided_frame;

    logic [1:0]        entry_table_present;
    logic [1:0][1:0]   entry_slot;
    logic [1:0]        entry_tile;
    logic [1:0][9:0]   entry_window_x;
    logic [1:0][9:0]   entry_window_y;
    logic [1:0]        entry_no_table;
    logic [1:0]        entry_incomplete;
    logic [1:0]        entry_bank_held;
    logic [1:0]        entry_overflow;
    logic [1:0]        entry_offset_changed;
    logic [1:0][5:0]   entry_synthetic;
    logic [1:0][31:0]  entry_accepted;
    logic [1:0][31:0]  entry_dropped;

    logic [2:0]        slot_valid;
    logic [2:0][15:0]  slot_frame;
    logic [2:0]        slot_tile;
    logic [2:0][9:0]   slot_window_x;
    logic [2:0][9:0]   slot_window_y;

    logic              commit_seen;
    logic [5:0]        commit_holdoff;
    logic              lost_pending;
    logic              returned_pending;
    logic              down_seen;
    logic              overflow_pending;

    sync_bits #(.WIDTH(1), .STAGES(2)) commit_sync (
        .clk(clk), .reset(reset), .data_in(commit_request), .data_out(commit_seen)
    );

    // The acknowledge leaves a clock after commit_accepted and commit_slot,
    // so they are stable for an acc period before the first synchronizer
    // stage of the register file.
    logic commit_answered;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) commit_acknowledge <= 1'b0;
        else       commit_acknowledge <= commit_answered;
    end

    // a lane domain reset counts as a loss of the lane clock
    logic lane_reset_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) lane_reset_last <= 1'b0;
        else       lane_reset_last <= lane_in_reset;
    end

    wire lane_down = !lane_clock_present || lane_in_reset;
    wire lane_lost = lane_clock_lost || (lane_in_reset && !lane_reset_last);
    wire lane_returned = lane_clock_returned || (!lane_in_reset && lane_reset_last);

    // evaluate
    wire oldest_bank = oldest_frame[0];
    wire [1:0] next_slot = (decided == 2'd0) ? oldest_slot : add_modulo_3(oldest_slot, 2'd1);
    wire timebase_past_0 = after_or_at(timebase, close_time[0]);
    wire timebase_past_1 = after_or_at(timebase, close_time[1]);

    logic [5:0] closed_0;
    logic [5:0] closed_1;
    logic [5:0] barred_0;
    logic [5:0] barred_1;
    logic [5:0] barred_next;
    logic [5:0] release_done;

    always_comb begin
        for (int l = 0; l < 6; l++) begin
            closed_0[l] = lane_marked[l] ? !precedes(lane_epoch[l], close_epoch[0]) : timebase_past_0;
            closed_1[l] = lane_marked[l] ? !precedes(lane_epoch[l], close_epoch[1]) : timebase_past_1;
            barred_0[l] = (bar_state[l] == BAR_MARKER) || (bar_state[l] == BAR_DECISION) ||
                          ((bar_state[l] == BAR_FRAME) && precedes(oldest_frame, release_frame[l]));
            barred_1[l] = (bar_state[l] == BAR_MARKER) || (bar_state[l] == BAR_DECISION) ||
                          ((bar_state[l] == BAR_FRAME) && precedes(second_frame, release_frame[l]));
            barred_next[l] = (bar_state[l] == BAR_MARKER) ||
                             ((bar_state[l] == BAR_FRAME) && precedes(next_frame, release_frame[l]));
            release_done[l] = (bar_state[l] == BAR_FRAME) && !precedes(oldest_frame, release_frame[l]);
        end
    end

    wire timebase_only = lane_down || (lane_enable == 6'd0);
    wire all_closed_0 = timebase_only ? timebase_past_0 : &(closed_0 | ~lane_enable);
    wire decide_due = active && run && (decided != 2'd2) && after_or_at(gate_time, deadline);
    wire close_due = active && !settling && (decided != 2'd0) && all_closed_0;
    wire commit_due = commit_armed && commit_seen && !commit_answered && (commit_holdoff == 6'd0);

    // a commit may not reach the slot of a frame that is decided and open
    wire [15:0] commit_step = commit_frame_held - last_decided_frame;
    wire [15:0] commit_lead = commit_frame_held - oldest_frame;
    wire commit_conflict = ((decided != 2'd0) && (commit_target == entry_slot[oldest_bank])) ||
                           ((decided == 2'd2) && (commit_target == entry_slot[!oldest_bank]));
    wire commit_allowed = ((commit_step == 16'd1) || (commit_step == 16'd2)) &&
                          (!active || commit_lead <= 16'd2) && !commit_conflict;

    wire head_is_return = (head_kind == 2'd0) && (head_lane < 3'd6);
    wire head_is_marker = ((head_kind == 2'd1) || (head_kind == 2'd2)) && (head_lane < 3'd6);
    wire head_real = (head_kind == 2'd1) && lane_enable[head_lane];

    // the timebase epoch less the offset is registered, so it may lag the timebase by one clock
    wire [15:0] marker_epoch = head_epoch + offset;
    wire [15:0] relock_difference = head_epoch - timebase_head_epoch;
    wire relock_large = signed'(relock_difference) > 16'sd64 || signed'(relock_difference) < -16'sd64;
    wire relock_now = head_real && relock_pending && timebase_valid;
    wire head_first = (head_kind == 2'd1) && (bar_state[head_lane] == BAR_MARKER);
    wire [29:0] head_reference = (head_kind == 2'd0) ? head_time : {head_epoch, 14'd0};

    logic [2:0]  eval_action;
    logic        eval_event_return;
    logic        eval_event_marker;
    logic        eval_event_real;
    logic        eval_event_synthetic;
    logic        eval_event_first;
    logic [2:0]  eval_lane;
    logic [2:0]  eval_past;
    logic [29:0] eval_time;
    logic [15:0] eval_marker_epoch;
    logic        eval_offset_move;
    logic [15:0] eval_offset_step;
    logic [44:0] eval_point;
    logic [1:0]  eval_event_closed;
    logic [1:0]  eval_event_barred;
    logic        eval_event_enabled;
    logic [5:0]  eval_barred_next;
    logic [5:0]  eval_release_done;
    logic        eval_incomplete_0;
    logic        eval_incomplete_1;
    logic        eval_table_present;
    logic [1:0]  eval_next_slot;
    logic [15:0] eval_next_frame;
    logic        eval_commit_allowed;
    logic [1:0]  eval_commit_target;
    logic        eval_seek_early;
    logic        eval_timebase_ahead;
    logic [29:0] eval_timebase;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            eval_action <= ACTION_NONE;
            eval_event_return <= 1'b0;
            eval_event_marker <= 1'b0;
            eval_event_real <= 1'b0;
            eval_event_synthetic <= 1'b0;
            eval_event_first <= 1'b0;
            eval_lane <= '0;
            eval_past <= '0;
            eval_time <= '0;
            eval_marker_epoch <= '0;
            eval_offset_move <= 1'b0;
            eval_offset_step <= '0;
            eval_point <= '0;
            eval_event_closed <= '0;
            eval_event_barred <= '0;
            eval_event_enabled <= 1'b0;
            eval_barred_next <= '0;
            eval_release_done <= '0;
            eval_incomplete_0 <= 1'b0;
            eval_incomplete_1 <= 1'b0;
            eval_table_present <= 1'b0;
            eval_next_slot <= '0;
            eval_next_frame <= '0;
            eval_commit_allowed <= 1'b0;
            eval_commit_target <= '0;
            eval_seek_early <= 1'b0;
            eval_timebase_ahead <= 1'b0;
            eval_timebase <= '0;
        end else if (!evaluate_phase) begin
            if (decide_due)                eval_action <= ACTION_DECIDE;
            else if (close_due)            eval_action <= ACTION_CLOSE;
            else if (commit_due)           eval_action <= ACTION_COMMIT;
            else if (head_valid)           eval_action <= ACTION_EVENT;
            else                           eval_action <= ACTION_NONE;

            eval_event_return <= head_is_return;
            eval_event_marker <= head_is_marker;
            eval_event_real <= head_real && head_is_marker;
            eval_event_synthetic <= (head_kind == 2'd2) && head_is_marker;
            eval_event_first <= head_first && head_is_marker;
            eval_lane <= head_lane;
            for (int w = 0; w < 3; w++) eval_past[w] <= after_or_at(head_reference, window_head[w]);
            eval_time <= {head_time[29:14] + offset, head_time[13:0]};
            eval_offset_move <= relock_now && relock_large;
            eval_offset_step <= relock_difference;
            eval_marker_epoch <= (relock_now && relock_large) ? timebase_epoch : marker_epoch;
            eval_point <= head_event[44:0];

            eval_event_closed <= {closed_1[head_lane], closed_0[head_lane]} & {2{lane_marked[head_lane]}};
            eval_event_barred <= {barred_1[head_lane], barred_0[head_lane]};
            eval_event_enabled <= lane_enable[head_lane];
            eval_barred_next <= barred_next;
            eval_release_done <= release_done;
            eval_incomplete_0 <= down_seen || lane_down || |(barred_0 & lane_enable);
            eval_incomplete_1 <= down_seen || lane_down || |(barred_1 & lane_enable);

            eval_next_frame <= next_frame;
            eval_next_slot <= next_slot;
            eval_table_present <= slot_valid[next_slot] && (slot_frame[next_slot] == next_frame);

            eval_commit_allowed <= commit_allowed;
            eval_commit_target <= commit_target;

            eval_seek_early <= !after_or_at(seek_deadline, seek_time);
            eval_timebase_ahead <= timebase_valid && (timebase_only || !(|(lane_marked & lane_enable))) &&
                                   (!gate_time_valid || !after_or_at(gate_time, timebase));
            eval_timebase <= timebase;
        end
    end

    // apply
    // window bounds are compared modulo 2^30, which is exact while P is below 2^29
    wire event_before = !eval_past[0];
    wire event_in_first = eval_past[0] && !eval_past[1];
    wire event_in_second = eval_past[0] && eval_past[1] && !eval_past[2];

    wire return_slot_free = !return_valid || return_ready;
    wire [1:0] bank_held = bank_busy | {close_valid && close_frame[0], close_valid && !close_frame[0]};

    wire event_lane_closed_0 = eval_event_closed[0];
    wire event_lane_closed_1 = eval_event_closed[1];
    wire event_lane_barred_0 = eval_event_barred[0];
    wire event_lane_barred_1 = eval_event_barred[1];
    wire event_lane_enabled = eval_event_enabled;

    wire apply_decide = apply_phase && (eval_action == ACTION_DECIDE);
    wire apply_close = apply_phase && (eval_action == ACTION_CLOSE) && return_slot_free && !close_valid;
    wire apply_commit = apply_phase && (eval_action == ACTION_COMMIT);
    wire apply_event = apply_phase && (eval_action == ACTION_EVENT) && return_slot_free;
    wire apply_return = apply_event && eval_event_return;
    wire apply_marker = apply_event && eval_event_marker;

    assign event_pop = apply_event;

    // return classification
    logic classify_late;
    logic classify_out_of_range;
    logic classify_frame;
    logic classify_second;

    always_comb begin
        classify_late = 1'b0;
        classify_out_of_range = 1'b0;
        classify_frame = 1'b0;
        classify_second = 1'b0;
        if (!active) begin
            classify_out_of_range = 1'b1;
        end else if (event_before) begin
            classify_late = 1'b1;
        end else if (event_in_first) begin
            if (event_lane_closed_0)     classify_late = 1'b1;
            else if (decided == 2'd0)    classify_out_of_range = 1'b1;
            else                         classify_frame = 1'b1;
        end else if (event_in_second) begin
            classify_second = 1'b1;
            if (event_lane_closed_1)     classify_late = 1'b1;
            else if (decided != 2'd2)    classify_out_of_range = 1'b1;
            else                         classify_frame = 1'b1;
        end else begin
            classify_out_of_range = 1'b1;
        end
    end

    wire        return_entry = oldest_bank ^ classify_second;
    wire        return_barred = classify_second ? event_lane_barred_1 : event_lane_barred_0;
    wire        return_no_table = !entry_table_present[return_entry];
    wire        return_bank_held = bank_held[return_entry];
    wire        take_frame = apply_return && classify_frame;
    wire        drop_barred = take_frame && return_barred;
    wire        drop_no_table = take_frame && !return_barred && return_no_table;
    wire        drop_bank_held = take_frame && !return_barred && !return_no_table && return_bank_held;
    wire        accept_return = take_frame && !return_barred && !return_no_table && !return_bank_held;

    // gate time, the latest of the marker and the timebase where lanes follow it
    wire [29:0] gate_base = eval_timebase_ahead ? eval_timebase : gate_time;
    wire        gate_base_valid = gate_time_valid || eval_timebase_ahead;
    wire [29:0] marker_time = {eval_marker_epoch, 14'd0};
    wire        marker_moves_gate = apply_marker && event_lane_enabled &&
                                    (!gate_base_valid || !after_or_at(gate_base, marker_time));

    wire synthetic_first = apply_marker && eval_event_synthetic && (decided != 2'd0);
    wire synthetic_second = apply_marker && eval_event_synthetic && (decided == 2'd2);

    wire [1:0] decided_after_close = decided - {1'b0, apply_close};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            offset <= '0;
            timebase <= '0;
            timebase_fraction <= '0;
            timebase_valid <= 1'b0;
            gate_time <= '0;
            gate_time_valid <= 1'b0;
            relock_pending <= 1'b0;
            lane_epoch <= '0;
            lane_marked <= '0;
            bar_state <= {6{BAR_MARKER}};
            release_frame <= '0;
            active <= 1'b0;
            seeking <= 1'b0;
            seek_frame <= '0;
            seek_deadline <= '0;
            seek_bound <= '0;
            seek_step <= '0;
            seek_time <= '0;
            oldest_frame <= '0;
            second_frame <= 16'd1;
            next_frame <= '0;
            timebase_head_epoch <= '0;
            timebase_epoch <= '0;
            oldest_slot <= '0;
            seek_slot <= '0;
            commit_target <= '0;
            commit_frame_held <= '0;
            commit_armed <= 1'b0;
            window_head <= '0;
            close_time <= '0;
            close_epoch <= '0;
            settling <= 1'b0;
            deadline <= '0;
            decided <= '0;
            last_decided_frame <= 16'hFFFF;
            entry_table_present <= '0;
            entry_slot <= '0;
            entry_tile <= '0;
            entry_window_x <= '0;
            entry_window_y <= '0;
            entry_no_table <= '0;
            entry_incomplete <= '0;
            entry_bank_held <= '0;
            entry_overflow <= '0;
            entry_offset_changed <= '0;
            entry_synthetic <= '0;
            entry_accepted <= '0;
            entry_dropped <= '0;
            slot_valid <= '0;
            slot_frame <= '0;
            slot_t0 <= '0;
            slot_spacing_log2 <= '0;
            slot_count <= '0;
            slot_tile <= '0;
            slot_window_x <= '0;
            slot_window_y <= '0;
            commit_answered <= 1'b0;
            commit_accepted <= 1'b0;
            commit_slot <= '0;
            commit_holdoff <= '0;
            lost_pending <= 1'b0;
            returned_pending <= 1'b0;
            down_seen <= 1'b0;
            overflow_pending <= 1'b0;
            return_valid <= 1'b0;
            return_time <= '0;
            return_depth <= '0;
            return_tangent_x <= '0;
            return_tangent_y <= '0;
            return_lane <= '0;
            return_bank <= 1'b0;
            return_slot <= '0;
            close_valid <= 1'b0;
            close_frame <= '0;
            close_flags <= '0;
            close_table_present <= 1'b0;
            close_tile <= 1'b0;
            close_window_x <= '0;
            close_window_y <= '0;
            close_accepted <= '0;
            close_dropped <= '0;
            count_late <= 1'b0;
            count_out_of_range <= 1'b0;
            count_no_table <= 1'b0;
            count_bank_held <= 1'b0;
            count_barred <= 1'b0;
            count_frame_closed <= 1'b0;
            count_offset_change <= 1'b0;
        end else begin

            // close thresholds in whole epochs, rounded up
            for (int k = 0; k < 3; k++) begin
                close_epoch[k] <= close_time[k][29:14] + {15'd0, |close_time[k][13:0]};
            end
            if (apply_phase) settling <= 1'b0;
            timebase_head_epoch <= timebase[29:14] - offset;
            timebase_epoch <= timebase[29:14];
            // the commit header is taken only under the synchronized request,
            // and evaluated a clock later
            if (commit_seen) begin
                commit_frame_held <= commit_frame;
                commit_target <= modulo_3(commit_frame);
            end
            commit_armed <= commit_seen && !commit_answered;

            // reference timebase, 32/15 ticks per clock
            if (timebase_fraction >= 4'd13) begin
                timebase <= timebase + 30'd3;
                timebase_fraction <= timebase_fraction - 4'd13;
            end else begin
                timebase <= timebase + 30'd2;
                timebase_fraction <= timebase_fraction + 4'd2;
            end

            // pulses and sticky inputs
            if (lane_lost) lost_pending <= 1'b1;
            if (lane_returned) returned_pending <= 1'b1;
            if (lane_down) down_seen <= 1'b1;
            if (merge_overflow) overflow_pending <= 1'b1;
            if (commit_holdoff != 6'd0) commit_holdoff <= commit_holdoff - 6'd1;
            if (!commit_seen) commit_answered <= 1'b0;
            if (return_valid && return_ready) return_valid <= 1'b0;
            if (close_valid && close_ready) close_valid <= 1'b0;

            count_late <= 1'b0;
            count_out_of_range <= 1'b0;
            count_no_table <= 1'b0;
            count_bank_held <= 1'b0;
            count_barred <= 1'b0;
            count_frame_closed <= 1'b0;
            count_offset_change <= 1'b0;

            if (apply_phase) begin
                gate_time <= marker_moves_gate ? marker_time : gate_base;
                gate_time_valid <= gate_base_valid || marker_moves_gate;

                // frame decision
                if (apply_decide) begin
                    entry_table_present[eval_next_frame[0]] <= eval_table_present;
                    entry_slot[eval_next_frame[0]] <= eval_next_slot;
                    entry_tile[eval_next_frame[0]] <= eval_table_present && slot_tile[eval_next_slot];
                    entry_window_x[eval_next_frame[0]] <= eval_table_present ? slot_window_x[eval_next_slot] : 10'd0;
                    entry_window_y[eval_next_frame[0]] <= eval_table_present ? slot_window_y[eval_next_slot] : 10'd0;
                    entry_no_table[eval_next_frame[0]] <= !eval_table_present;
                    entry_incomplete[eval_next_frame[0]] <= down_seen || lane_down ||
                                                            |(eval_barred_next & lane_enable);
                    entry_bank_held[eval_next_frame[0]] <= 1'b0;
                    entry_overflow[eval_next_frame[0]] <= 1'b0;
                    entry_offset_changed[eval_next_frame[0]] <= 1'b0;
                    entry_synthetic[eval_next_frame[0]] <= '0;
                    entry_accepted[eval_next_frame[0]] <= '0;
                    entry_dropped[eval_next_frame[0]] <= '0;
                    decided <= decided + 2'd1;
                    next_frame <= next_frame + 16'd1;
                    deadline <= deadline + frame_period;
                    last_decided_frame <= eval_next_frame;
                    for (int l = 0; l < 6; l++) begin
                        if (bar_state[l] == BAR_DECISION) begin
                            bar_state[l] <= BAR_FRAME;
                            release_frame[l] <= eval_next_frame;
                        end
                    end
                end

                // frame close
                if (apply_close) begin
                    close_valid <= 1'b1;
                    close_frame <= oldest_frame;
                    close_flags <= {entry_synthetic[oldest_bank], 1'b0, entry_offset_changed[oldest_bank],
                                    2'b00, entry_overflow[oldest_bank] || overflow_pending,
                                    entry_bank_held[oldest_bank],
                                    entry_incomplete[oldest_bank] || eval_incomplete_0,
                                    entry_no_table[oldest_bank]};
                    close_table_present <= entry_table_present[oldest_bank];
                    close_tile <= entry_tile[oldest_bank];
                    close_window_x <= entry_window_x[oldest_bank];
                    close_window_y <= entry_window_y[oldest_bank];
                    close_accepted <= entry_accepted[oldest_bank];
                    close_dropped <= entry_dropped[oldest_bank];
                    count_frame_closed <= 1'b1;
                    oldest_frame <= oldest_frame + 16'd1;
                    second_frame <= second_frame + 16'd1;
                    oldest_slot <= add_modulo_3(oldest_slot, 2'd1);
                    for (int w = 0; w < 3; w++) window_head[w] <= window_head[w] + frame_period;
                    close_time[0] <= close_time[1];
                    close_time[1] <= close_time[2];
                    close_time[2] <= close_time[2] + frame_period;
                    close_epoch[0] <= close_epoch[1];
                    close_epoch[1] <= close_epoch[2];
                    decided <= decided_after_close;
                    commit_holdoff <= 6'(COMMIT_HOLDOFF);
                end

                // pose commit
                if (apply_commit) begin
                    commit_answered <= 1'b1;
                    commit_accepted <= eval_commit_allowed;
                    commit_slot <= eval_commit_target;
                    if (eval_commit_allowed) begin
                        slot_valid[eval_commit_target] <= 1'b1;
                        slot_frame[eval_commit_target] <= commit_frame_held;
                        slot_t0[eval_commit_target] <= commit_t0;
                        slot_spacing_log2[eval_commit_target] <= commit_spacing_log2;
                        slot_count[eval_commit_target] <= commit_count;
                        slot_tile[eval_commit_target] <= commit_tile;
                        slot_window_x[eval_commit_target] <= commit_window_x;
                        slot_window_y[eval_commit_target] <= commit_window_y;
                    end
                end

                // marker
                if (apply_marker) begin
                    lane_epoch[eval_lane] <= eval_marker_epoch;
                    lane_marked[eval_lane] <= 1'b1;
                    if (eval_event_real) begin
                        timebase <= {eval_marker_epoch, 14'd0};
                        timebase_fraction <= '0;
                        timebase_valid <= 1'b1;
                        relock_pending <= 1'b0;
                    end
                    if (eval_event_first) bar_state[eval_lane] <= BAR_DECISION;
                    if (eval_offset_move) begin
                        offset <= offset - eval_offset_step;
                        for (int w = 0; w < 3; w++) window_head[w] <= window_head[w] + {eval_offset_step, 14'd0};
                        count_offset_change <= 1'b1;
                        entry_offset_changed <= entry_offset_changed | {decided == 2'd2 || (decided == 2'd1 && oldest_bank),
                                                                        decided == 2'd2 || (decided == 2'd1 && !oldest_bank)};
                    end
                    if (synthetic_first) entry_synthetic[oldest_bank][eval_lane] <= 1'b1;
                    if (synthetic_second) entry_synthetic[!oldest_bank][eval_lane] <= 1'b1;
                end

                // return
                if (apply_return) begin
                    count_late <= classify_late;
                    count_out_of_range <= classify_out_of_range;
                    count_barred <= drop_barred;
                    count_no_table <= drop_no_table;
                    count_bank_held <= drop_bank_held;
                    for (int e = 0; e < 2; e++) begin
                        if ((drop_barred || drop_no_table || drop_bank_held) && return_entry == e[0])
                            entry_dropped[e] <= entry_dropped[e] + 32'd1;
                        if (drop_bank_held && return_entry == e[0]) entry_bank_held[e] <= 1'b1;
                        if (accept_return && return_entry == e[0]) entry_accepted[e] <= entry_accepted[e] + 32'd1;
                    end
                    if (accept_return) begin
                        return_valid <= 1'b1;
                        return_time <= eval_time;
                        {return_depth, return_tangent_x, return_tangent_y} <= eval_point;
                        return_lane <= eval_lane;
                        return_bank <= return_entry;
                        return_slot <= entry_slot[return_entry];
                    end
                end

                // flags of the open frames
                if (decided != 2'd0) begin
                    if (eval_incomplete_0) entry_incomplete[oldest_bank] <= 1'b1;
                    if (overflow_pending) entry_overflow[oldest_bank] <= 1'b1;
                end
                if (decided == 2'd2) begin
                    if (eval_incomplete_1) entry_incomplete[!oldest_bank] <= 1'b1;
                    if (overflow_pending) entry_overflow[!oldest_bank] <= 1'b1;
                end
                overflow_pending <= merge_overflow;
                down_seen <= lane_down;

                for (int l = 0; l < 6; l++) begin
                    if (eval_release_done[l] && active) bar_state[l] <= BAR_CLEAR;
                end

                // loss or return of the lane clock
                if (lost_pending || returned_pending) begin
                    lane_marked <= '0;
                    bar_state <= {6{BAR_MARKER}};
                    relock_pending <= 1'b1;
                    lost_pending <= lane_lost;
                    returned_pending <= lane_returned;
                end

                // first frame after a start, a reset or a stop
                if (!active) begin
                    if (!run || !banks_clear || !timebase_valid || !gate_time_valid) begin
                        seeking <= 1'b0;
                    end else if (!seeking) begin
                        seeking <= 1'b1;
                        seek_time <= gate_time;
                        seek_frame <= '0;
                        seek_slot <= '0;
                        seek_deadline <= frame_origin - DECISION_LEAD;
                        seek_bound[0] <= frame_origin;
                        seek_step <= '0;
                    end else if (seek_step != 2'd3) begin
                        // frame bounds one period apart, one add per step
                        seek_bound[seek_step + 2'd1] <= seek_bound[seek_step] + frame_period;
                        seek_step <= seek_step + 2'd1;
                    end else if (eval_seek_early) begin
                        seek_frame <= seek_frame + 16'd1;
                        seek_slot <= add_modulo_3(seek_slot, 2'd1);
                        seek_deadline <= seek_deadline + frame_period;
                        for (int k = 0; k < 4; k++) seek_bound[k] <= seek_bound[k] + frame_period;
                    end else begin
                        seeking <= 1'b0;
                        active <= 1'b1;
                        decided <= '0;
                        oldest_frame <= seek_frame;
                        second_frame <= seek_frame + 16'd1;
                        next_frame <= seek_frame;
                        last_decided_frame <= seek_frame - 16'd1;
                        oldest_slot <= seek_slot;
                        for (int k = 0; k < 3; k++) begin
                            window_head[k] <= seek_bound[k] - {offset, 14'd0};
                            close_time[k] <= seek_bound[k + 1] + GUARD;
                        end
                        deadline <= seek_deadline;
                        settling <= 1'b1;
                    end
                end else if (!run && decided_after_close == 2'd0 && !apply_decide) begin
                    active <= 1'b0;
                end
            end
        end
    end

    assign engine_time = {gate_time[29:14], 14'd0};
    assign time_offset = offset;
    assign last_decided = last_decided_frame;
    // status for the register file, which takes it through a synchronizer,
    // so it leaves from flops and never as a decode that can glitch
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lane_barred     <= '1;
            lanes_relocking <= 1'b1;
        end else begin
            for (int l = 0; l < 6; l++) lane_barred[l] <= bar_state[l] != BAR_CLEAR;
            lanes_relocking <= relock_pending || bar_state != {6{BAR_CLEAR}};
        end
    end

endmodule

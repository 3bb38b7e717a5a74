module lane_receiver (
    input  logic        lane_clk,
    input  logic        lane_reset,
    input  logic [1:0]  lane_bits,

    output logic        event_valid,
    output logic [79:0] event_data,

    output logic        slot_error,
    output logic        marker_failure,
    output logic        synthetic_marker,
    output logic        misplaced_marker,
    output logic        dropped_unlocked,

    output logic        aligned,
    output logic        framed
);

    // The silence counter runs down to -1, and its sign bit marks the clock
    // in which a synthetic marker is decided. Loads are the interval minus
    // two. A marker slot restarts the counter one clock ahead of its own
    // decision, so the first load is one larger. The reset value is one
    // lower again, because the decision stage leaves reset a clock after the
    // line bits.
    localparam logic [15:0] FIRST_SYNTHETIC_LOAD  = 16'd24575;
    localparam logic [15:0] SYNTHETIC_PERIOD_LOAD = 16'd16382;
    localparam logic [15:0] RESET_SYNTHETIC_LOAD  = 16'd24574;

    localparam logic [1:0] KIND_RECORD    = 2'd0;
    localparam logic [1:0] KIND_MARKER    = 2'd1;
    localparam logic [1:0] KIND_SYNTHETIC = 2'd2;

    typedef enum logic [1:0] {
        SLOT_RECORD,
        SLOT_MARKER,
        SLOT_IDLE,
        SLOT_BAD
    } slot_kind_t;

    function automatic logic [7:0] crc8(input logic [15:0] value);
        logic [7:0] crc;
        crc = '0;
        for (int i = 15; i >= 0; i--)
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ value[i]) ? 8'h07 : 8'h00);
        return crc;
    endfunction

    function automatic logic [9:0] rotate(input logic [9:0] mask);
        return {mask[7:0], mask[9:8]};
    endfunction

    // Comma test in two parts. The comma codes of K28.5 and K28.1 are
    // 00111110 followed by 10 or 01, or the complement, so every bit is
    // compared with bit a first.
    function automatic logic [2:0] comma_parts(input logic [9:0] code);
        logic [8:0] same;
        same = code[8:0] ^ {9{code[9]}};
        return {same[8:6] == 3'b011, same[5:3] == 3'b111, same[2] == 1'b0 && same[1] != same[0]};
    endfunction

    // local resets
    // The line bits take lane_reset itself, and every later stage a
    // registered copy of its own, so that no reset net spans the receiver.
    // The copies leave reset a clock later. In that clock the later stages
    // would only reload their reset values or data that no valid bit marks,
    // so behaviour is unchanged. Keep stops yosys merging the copies.
    logic align_reset;
    logic decode_reset;
    logic frame_reset;
    logic resolve_reset;
    logic decide_reset;
    logic event_reset;

    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) align_reset <= 1'b1; else align_reset <= 1'b0;
    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) decode_reset <= 1'b1; else decode_reset <= 1'b0;
    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) frame_reset <= 1'b1; else frame_reset <= 1'b0;
    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) resolve_reset <= 1'b1; else resolve_reset <= 1'b0;
    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) decide_reset <= 1'b1; else decide_reset <= 1'b0;
    (* keep *) always_ff @(posedge lane_clk or posedge lane_reset)
        if (lane_reset) event_reset <= 1'b1; else event_reset <= 1'b0;

    // line bits
    // Bit 1 of lane_bits is the earlier line bit. Two codes end in every
    // clock, one at each of its bits, and both are searched for a comma.
    logic [10:0] window;
    logic [9:0]  early_code;
    logic [9:0]  late_code;
    logic [2:0]  early_parts;
    logic [2:0]  late_parts;
    logic [9:0]  comma_early_code;
    logic [9:0]  comma_late_code;
    logic        early_comma;
    logic        late_only;

    always_ff @(posedge lane_clk or posedge lane_reset) begin
        if (lane_reset) begin
            window <= '0;
            early_code <= '0;
            late_code <= '0;
            early_parts <= '0;
            late_parts <= '0;
            comma_early_code <= '0;
            comma_late_code <= '0;
            early_comma <= 1'b0;
            late_only <= 1'b0;
        end else begin
            window <= {window[8:0], lane_bits};
            early_code <= window[10:1];
            late_code <= window[9:0];
            early_parts <= comma_parts(window[10:1]);
            late_parts <= comma_parts(window[9:0]);
            comma_early_code <= early_code;
            comma_late_code <= late_code;
            early_comma <= early_parts == '1;
            late_only <= late_parts == '1 && early_parts != '1;
        end
    end

    // symbol alignment
    // The boundary and the candidate are one-hot over the ten bit offsets and
    // rotate by two bits a clock, so bit 1 stands for the early code of the
    // current clock and bit 0 for the late one. An empty candidate mask means
    // no candidate. When both codes of a clock are commas, the late one is
    // ignored.
    logic [9:0] boundary;
    logic [9:0] candidate;
    logic       pick_valid;
    logic       pick_early;
    logic       pick_realigned;
    logic [9:0] pick_early_code;
    logic [9:0] pick_late_code;

    wire any_comma  = early_comma || late_only;
    wire take_early = early_comma && (!aligned || (!boundary[1] && candidate[1]));
    wire take_late  = late_only && (!aligned || (!boundary[0] && candidate[0]));
    wire keep_early = aligned && early_comma && !boundary[1] && !candidate[1];
    wire keep_late  = aligned && late_only && !boundary[0] && !candidate[0];

    logic [9:0] boundary_now;
    logic [9:0] candidate_now;

    // Any comma moves, replaces or clears the candidate, and only a comma at
    // the candidate clears a boundary that is not at this clock.
    always_comb begin
        boundary_now = boundary & ~{10{(early_comma && candidate[1]) || (late_only && candidate[0])}};
        boundary_now[1] = take_early || (boundary[1] && !take_late);
        boundary_now[0] = take_late || (boundary[0] && !take_early);
        candidate_now = candidate & ~{10{any_comma}};
        candidate_now[1] = any_comma ? keep_early : candidate[1];
        candidate_now[0] = any_comma ? keep_late : candidate[0];
    end

    always_ff @(posedge lane_clk or posedge align_reset) begin
        if (align_reset) begin
            aligned <= 1'b0;
            boundary <= '0;
            candidate <= '0;
            pick_valid <= 1'b0;
            pick_early <= 1'b0;
            pick_realigned <= 1'b0;
            pick_early_code <= '0;
            pick_late_code <= '0;
        end else begin
            aligned <= aligned || any_comma;
            boundary <= rotate(boundary_now);
            candidate <= rotate(candidate_now);
            pick_valid <= take_early || take_late || (aligned && (boundary[1] || boundary[0]));
            pick_early <= take_early || (boundary[1] && !take_late);
            pick_realigned <= take_early || take_late;
            pick_early_code <= comma_early_code;
            pick_late_code <= comma_late_code;
        end
    end

    // symbol and decode
    logic [9:0] symbol;
    logic       symbol_valid;
    logic       symbol_realigned;

    always_ff @(posedge lane_clk or posedge decode_reset) begin
        if (decode_reset) begin
            symbol <= '0;
            symbol_valid <= 1'b0;
            symbol_realigned <= 1'b0;
        end else begin
            symbol <= pick_early ? pick_early_code : pick_late_code;
            symbol_valid <= pick_valid;
            symbol_realigned <= pick_realigned;
        end
    end

    logic       code_k;
    logic [7:0] code_data;
    logic       code_violation;

    decoder_8b10b decoder (
        .clk(lane_clk),
        .code(symbol),
        .k(code_k),
        .data(code_data),
        .code_violation(code_violation)
    );

    logic [3:0] decode_valid;
    logic [3:0] decode_realigned;

    always_ff @(posedge lane_clk or posedge decode_reset) begin
        if (decode_reset) begin
            decode_valid <= '0;
            decode_realigned <= '0;
        end else begin
            decode_valid <= {decode_valid[2:0], symbol_valid};
            decode_realigned <= {decode_realigned[2:0], symbol_realigned};
        end
    end

    // symbol classes
    // A realigned symbol starts afresh, so it is kept apart from the others.
    logic       class_present;
    logic       class_realign;
    logic       class_valid;
    logic [7:0] class_data;
    logic       class_bad;
    logic       class_k28_1;
    slot_kind_t class_kind;

    always_ff @(posedge lane_clk or posedge decode_reset) begin
        if (decode_reset) begin
            class_present <= 1'b0;
            class_realign <= 1'b0;
            class_valid <= 1'b0;
            class_data <= '0;
            class_bad <= 1'b0;
            class_k28_1 <= 1'b0;
            class_kind <= SLOT_IDLE;
        end else begin
            class_present <= decode_valid[3] && !decode_realigned[3];
            class_realign <= decode_valid[3] && decode_realigned[3];
            class_valid <= decode_valid[3];
            class_data <= code_data;
            class_bad <= code_k || code_violation;
            class_k28_1 <= code_k && code_data == 8'h3C;
            if (code_violation)         class_kind <= SLOT_BAD;
            else if (!code_k)           class_kind <= SLOT_RECORD;
            else if (code_data == 8'h3C) class_kind <= SLOT_MARKER;
            else if (code_data == 8'hBC) class_kind <= SLOT_IDLE;
            else                        class_kind <= SLOT_BAD;
        end
    end

    // slot framing
    // The actions below are decided from the framing state one clock ahead
    // of their use. Symbols are five clocks apart, except the first one after
    // a realignment, which does not depend on the framing state. The phase
    // of a misplaced K28.1 is kept as a ring that turns with the position,
    // so bit 0 is set when the current position is that phase.
    logic [7:0]  position;
    slot_kind_t  slot_kind;
    logic        slot_bad;
    logic        phase_valid;
    logic [7:0]  phase_ring;
    logic [63:0] slot_data;
    logic        slot_done;
    slot_kind_t  done_kind;
    logic        done_bad;
    logic        lose_lock;

    logic        frame_valid;
    logic [7:0]  frame_data;
    logic        frame_bad;
    slot_kind_t  frame_kind;
    logic        frame_lose;
    logic        frame_open;
    logic        frame_start;
    logic        frame_step;
    logic        frame_end;
    logic        frame_reframe;
    logic        frame_misplaced;
    logic        frame_forget;

    wire in_slot = class_present && framed;
    wire cut     = class_k28_1 && phase_valid && phase_ring[0];

    always_ff @(posedge lane_clk or posedge frame_reset) begin
        if (frame_reset) begin
            frame_valid <= 1'b0;
            frame_data <= '0;
            frame_bad <= 1'b0;
            frame_kind <= SLOT_IDLE;
            frame_lose <= 1'b0;
            frame_open <= 1'b0;
            frame_start <= 1'b0;
            frame_step <= 1'b0;
            frame_end <= 1'b0;
            frame_reframe <= 1'b0;
            frame_misplaced <= 1'b0;
            frame_forget <= 1'b0;
        end else begin
            frame_valid <= class_valid;
            frame_data <= class_data;
            frame_bad <= class_bad;
            frame_kind <= class_kind;
            frame_lose <= class_realign;
            frame_open <= class_k28_1 && (class_realign || (class_present && !framed));
            frame_start <= in_slot && position[0];
            frame_step <= in_slot && !position[0] && !cut;
            frame_end <= in_slot && position[7] && !cut;
            frame_reframe <= in_slot && !position[0] && cut;
            frame_misplaced <= in_slot && !position[0] && class_k28_1;
            frame_forget <= class_realign || (class_k28_1 && class_present && (!framed || position[0] || cut));
        end
    end

    always_ff @(posedge lane_clk or posedge frame_reset) begin
        if (frame_reset) begin
            framed <= 1'b0;
            position <= 8'd1;
            slot_kind <= SLOT_IDLE;
            slot_bad <= 1'b0;
            phase_valid <= 1'b0;
            phase_ring <= '0;
            slot_data <= '0;
            slot_done <= 1'b0;
            done_kind <= SLOT_IDLE;
            done_bad <= 1'b0;
            lose_lock <= 1'b0;
            misplaced_marker <= 1'b0;
        end else begin
            if (frame_valid) slot_data <= {slot_data[55:0], frame_data};
            framed <= frame_open || (framed && !frame_lose);
            lose_lock <= frame_lose;
            misplaced_marker <= frame_misplaced;

            // a cut slot holds the K28.1 and is resolved as if it ended there
            slot_done <= frame_end || frame_reframe;
            if (frame_end || frame_reframe) begin
                done_kind <= slot_kind;
                done_bad <= frame_reframe || slot_bad || frame_bad;
            end

            if (frame_open || frame_reframe) begin
                position <= 8'd2;
                slot_kind <= SLOT_MARKER;
                slot_bad <= 1'b0;
            end else if (frame_start) begin
                position <= 8'd2;
                slot_kind <= frame_kind;
                slot_bad <= 1'b0;
            end else if (frame_step) begin
                position <= {position[6:0], position[7]};
                slot_bad <= slot_bad || frame_bad;
            end

            // a misplaced K28.1 remembers its phase, one at position 0 forgets it
            if (frame_forget) begin
                phase_valid <= 1'b0;
            end else if (frame_misplaced) begin
                phase_valid <= 1'b1;
                phase_ring <= 8'b1000_0000;
            end else if (frame_start || frame_step) begin
                phase_ring <= {phase_ring[0], phase_ring[7:1]};
            end
        end
    end

    // slot resolution, one stage a clock
    // Slots end at least two symbols apart, so each stage holds one slot. A
    // synthetic marker decided in the four clocks before a marker's decision
    // moves the prediction after the compares have read it, and the decision
    // then takes the compare with the next prediction.
    logic [5:0]  resolve_valid;
    logic [5:0]  resolve_lose_lock;
    slot_kind_t  resolve_kind;
    logic        resolve_bad;
    logic [63:0] resolved;
    logic [15:0] majority;
    logic [3:0][7:0] check_high;
    logic [3:0][7:0] check_low;
    logic [3:0]  copy_ok;
    logic [15:0] epoch_candidate;
    logic        candidate_ok;
    logic [15:0] candidate_next;
    logic [15:0] candidate_after;
    logic [7:0]  prediction_pairs;
    logic [7:0]  advanced_pairs;
    logic [7:0]  pending_pairs;
    logic        pending_usable;
    logic        same_prediction;
    logic        same_advanced;
    logic        same_pending;

    wire [15:0] copy_a = resolved[55:40];
    wire [15:0] copy_b = resolved[39:24];
    wire [15:0] copy_c = resolved[23:8];
    wire [7:0]  marker_crc = resolved[7:0];

    logic        locked;
    logic [15:0] epoch;
    logic [15:0] prediction;
    logic [15:0] prediction_next;
    logic        pending_valid;
    logic [15:0] pending_next;

    always_ff @(posedge lane_clk or posedge resolve_reset) begin
        if (resolve_reset) begin
            resolve_valid <= '0;
            resolve_lose_lock <= '0;
            resolve_kind <= SLOT_IDLE;
            resolve_bad <= 1'b0;
            resolved <= '0;
            majority <= '0;
            check_high <= '0;
            check_low <= '0;
            copy_ok <= '0;
            epoch_candidate <= '0;
            candidate_ok <= 1'b0;
            candidate_next <= '0;
            candidate_after <= '0;
            prediction_pairs <= '0;
            advanced_pairs <= '0;
            pending_pairs <= '0;
            pending_usable <= 1'b0;
            same_prediction <= 1'b0;
            same_advanced <= 1'b0;
            same_pending <= 1'b0;
        end else begin
            resolve_valid <= {resolve_valid[4:0], slot_done};
            resolve_lose_lock <= {resolve_lose_lock[4:0], lose_lock};

            // copy of the slot and the bitwise majority
            if (slot_done) begin
                resolve_kind <= done_kind;
                resolve_bad <= done_bad;
                resolved <= slot_data;
                majority <= (slot_data[55:40] & slot_data[39:24]) | (slot_data[55:40] & slot_data[23:8]) |
                            (slot_data[39:24] & slot_data[23:8]);
            end

            // The CRC is linear with a zero start, so the part of each byte is
            // found alone and the two are compared a clock later.
            if (resolve_valid[0]) begin
                check_high[0] <= crc8({majority[15:8], 8'h00});
                check_high[1] <= crc8({copy_a[15:8], 8'h00});
                check_high[2] <= crc8({copy_b[15:8], 8'h00});
                check_high[3] <= crc8({copy_c[15:8], 8'h00});
                check_low[0] <= crc8({8'h00, majority[7:0]}) ^ marker_crc;
                check_low[1] <= crc8({8'h00, copy_a[7:0]}) ^ marker_crc;
                check_low[2] <= crc8({8'h00, copy_b[7:0]}) ^ marker_crc;
                check_low[3] <= crc8({8'h00, copy_c[7:0]}) ^ marker_crc;
            end

            if (resolve_valid[1])
                for (int copy = 0; copy < 4; copy++) copy_ok[copy] <= check_high[copy] == check_low[copy];

            // majority first, then copies A, B and C
            if (resolve_valid[2]) begin
                candidate_ok <= copy_ok != '0 && !resolve_bad;
                if (copy_ok[0])      epoch_candidate <= majority;
                else if (copy_ok[1]) epoch_candidate <= copy_a;
                else if (copy_ok[2]) epoch_candidate <= copy_b;
                else                 epoch_candidate <= copy_c;
            end

            // compares with the prediction and the pending epoch, two bits a pair
            if (resolve_valid[3]) begin
                candidate_next <= epoch_candidate + 16'd1;
                candidate_after <= epoch_candidate + 16'd2;
                for (int pair = 0; pair < 8; pair++) begin
                    prediction_pairs[pair] <= epoch_candidate[2 * pair +: 2] == prediction[2 * pair +: 2];
                    advanced_pairs[pair] <= epoch_candidate[2 * pair +: 2] == prediction_next[2 * pair +: 2];
                    pending_pairs[pair] <= epoch_candidate[2 * pair +: 2] == pending_next[2 * pair +: 2];
                end
                pending_usable <= candidate_ok && pending_valid;
            end

            if (resolve_valid[4]) begin
                same_prediction <= candidate_ok && prediction_pairs == '1;
                same_advanced <= candidate_ok && advanced_pairs == '1;
                same_pending <= pending_usable && pending_pairs == '1;
            end
        end
    end

    // decision
    // Decisions are registered first and applied to the epoch a clock
    // later. A record reads the epoch only at the event stage, after every
    // earlier decision has been applied. The prediction and the one after it
    // are both kept, so neither update needs an adder in front of its mux.
    logic        decide_lock;
    logic        marker_slot;
    logic        record_clean;
    logic        bad_slot;
    logic [15:0] silent_count;
    logic        synthetic_held;
    logic [3:0]  synthetic_recent;

    always_ff @(posedge lane_clk or posedge decide_reset) begin
        if (decide_reset) begin
            decide_lock <= 1'b0;
            marker_slot <= 1'b0;
            record_clean <= 1'b0;
            bad_slot <= 1'b0;
        end else begin
            decide_lock <= resolve_lose_lock[5];
            marker_slot <= resolve_valid[5] && resolve_kind == SLOT_MARKER;
            record_clean <= resolve_valid[5] && resolve_kind == SLOT_RECORD && !resolve_bad;
            bad_slot <= resolve_valid[5] && (resolve_kind == SLOT_BAD || (resolve_kind == SLOT_RECORD && resolve_bad));
        end
    end

    wire take_locked    = synthetic_recent != '0 ? same_advanced : same_prediction || same_pending;
    wire use_candidate  = marker_slot && (locked ? take_locked : candidate_ok);
    wire synthetic_due  = silent_count[15] || synthetic_held;
    wire send_synthetic = locked && synthetic_due && !marker_slot && !record_clean && !decide_lock;

    logic apply_update;
    logic apply_candidate;
    logic apply_pending;
    logic apply_clear;
    logic out_record;
    logic out_marker;
    logic out_synthetic;
    logic out_predicted;
    logic out_slot_error;
    logic out_marker_failure;
    logic out_dropped_unlocked;

    always_ff @(posedge lane_clk or posedge decide_reset) begin
        if (decide_reset) begin
            locked <= 1'b0;
            silent_count <= RESET_SYNTHETIC_LOAD;
            synthetic_held <= 1'b0;
            synthetic_recent <= '0;
            apply_update <= 1'b0;
            apply_candidate <= 1'b0;
            apply_pending <= 1'b0;
            apply_clear <= 1'b0;
            out_record <= 1'b0;
            out_marker <= 1'b0;
            out_synthetic <= 1'b0;
            out_predicted <= 1'b0;
            out_slot_error <= 1'b0;
            out_marker_failure <= 1'b0;
            out_dropped_unlocked <= 1'b0;
        end else begin
            if (decide_lock)
                locked <= 1'b0;
            else if (marker_slot && candidate_ok)
                locked <= 1'b1;

            // silence timer, restarted by a marker slot
            if (resolve_valid[5] && resolve_kind == SLOT_MARKER)
                silent_count <= FIRST_SYNTHETIC_LOAD;
            else if (silent_count[15])
                silent_count <= SYNTHETIC_PERIOD_LOAD;
            else
                silent_count <= silent_count - 16'd1;

            // a synthetic marker due in the clock of a record follows it
            synthetic_held <= locked && synthetic_due && record_clean && !decide_lock;
            synthetic_recent <= {synthetic_recent[2:0], send_synthetic};

            apply_update <= marker_slot || send_synthetic;
            apply_candidate <= use_candidate;
            apply_pending <= marker_slot && locked && candidate_ok && !use_candidate;
            apply_clear <= decide_lock || send_synthetic || marker_slot;

            out_record <= record_clean && locked;
            out_marker <= marker_slot && (locked || candidate_ok);
            out_synthetic <= send_synthetic;
            out_predicted <= !use_candidate;
            out_slot_error <= bad_slot;
            out_marker_failure <= marker_slot && !candidate_ok;
            out_dropped_unlocked <= record_clean && !locked;
        end
    end

    // epoch update
    logic [1:0] event_overlap;
    logic event_record;
    logic event_marker;
    logic event_synthetic;
    logic event_predicted;
    logic event_slot_error;
    logic event_marker_failure;
    logic event_dropped_unlocked;

    always_ff @(posedge lane_clk or posedge event_reset) begin
        if (event_reset) begin
            epoch <= '0;
            prediction <= 16'd1;
            prediction_next <= 16'd2;
            pending_valid <= 1'b0;
            pending_next <= '0;
            event_overlap <= '0;
            event_record <= 1'b0;
            event_marker <= 1'b0;
            event_synthetic <= 1'b0;
            event_predicted <= 1'b0;
            event_slot_error <= 1'b0;
            event_marker_failure <= 1'b0;
            event_dropped_unlocked <= 1'b0;
        end else begin
            if (apply_update) begin
                epoch <= apply_candidate ? epoch_candidate : prediction;
                prediction <= apply_candidate ? candidate_next : prediction_next;
                prediction_next <= apply_candidate ? candidate_after : prediction_next + 16'd1;
            end

            // a new epoch is held until the next marker confirms it
            if (apply_pending) begin
                pending_valid <= 1'b1;
                pending_next <= candidate_next;
            end else if (apply_clear) begin
                pending_valid <= 1'b0;
            end

            event_overlap <= resolved[63:62] - epoch[1:0];
            event_record <= out_record;
            event_marker <= out_marker;
            event_synthetic <= out_synthetic;
            event_predicted <= out_predicted;
            event_slot_error <= out_slot_error;
            event_marker_failure <= out_marker_failure;
            event_dropped_unlocked <= out_dropped_unlocked;
        end
    end

    // event out
    // A record is placed with the epoch moved by the signed difference of
    // the two bits that timestamp and epoch share. No decision is applied
    // between the clock that takes the difference and this one.
    wire [15:0] record_epoch = epoch + {{14{event_overlap[1]}}, event_overlap};

    always_ff @(posedge lane_clk or posedge event_reset) begin
        if (event_reset) begin
            event_valid <= 1'b0;
            event_data <= '0;
            slot_error <= 1'b0;
            marker_failure <= 1'b0;
            synthetic_marker <= 1'b0;
            dropped_unlocked <= 1'b0;
        end else begin
            event_valid <= event_record || event_marker || event_synthetic;
            slot_error <= event_slot_error;
            marker_failure <= event_marker_failure;
            synthetic_marker <= event_synthetic;
            dropped_unlocked <= event_dropped_unlocked;
            if (event_record)
                event_data <= {KIND_RECORD, 3'd0, record_epoch, resolved[61:48], resolved[47:3]};
            else if (event_marker)
                event_data <= {KIND_MARKER, 3'd0, epoch, event_predicted, 58'd0};
            else if (event_synthetic)
                event_data <= {KIND_SYNTHETIC, 3'd0, epoch, 1'b1, 58'd0};
        end
    end

endmodule

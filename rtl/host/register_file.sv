module register_file (
    input  logic              core_clk,
    input  logic              register_reset,

    // register port from qspi_target
    input  logic              register_request,
    input  logic              register_write,
    input  logic [23:0]       register_address,
    input  logic [31:0]       register_write_data,
    output logic              register_acknowledge,
    output logic              register_refused,
    output logic [31:0]       register_read_data,
    input  logic              status_read_done,

    // core domain outputs
    output logic              soft_reset_lane,
    output logic              soft_reset_acc,
    output logic              soft_reset_core,
    output logic              soft_reset_sram_a,
    output logic              soft_reset_sram_b,
    output logic              soft_reset_qspi,
    output logic [6:0]        hazard_min_valid,
    output logic [11:0]       slope_limit,
    output logic [11:0]       rough_limit,
    output logic [12:0]       fix_min_valid,
    output logic [7:0]        search_extent,
    output logic              irq,
    output logic              irq_pending,

    // acc domain configuration
    input  logic              acc_clk,
    input  logic              acc_board_reset,
    output logic              acc_run,
    output logic [5:0]        acc_lane_enable,
    output logic [29:0]       acc_frame_period,
    output logic [29:0]       acc_frame_origin,

    // status from the acc and lane domains
    input  logic              lane_clock_present,
    input  logic              lanes_relocking,
    input  logic [5:0]        lane_framed,
    input  logic [5:0]        lane_barred,
    input  logic [29:0]       engine_time,
    input  logic [15:0]       time_offset,
    input  logic [15:0]       last_decided,

    // counter events, acc domain
    input  logic [5:0]        accepted_event,
    input  logic [7:0]        drop_event,
    input  logic              frame_closed_event,
    input  logic              offset_changed_event,
    input  logic              merge_overflow_event,

    // counter events, lane domain
    input  logic              lane_clk,
    input  logic              lane_board_reset,
    input  logic [5:0]        slot_error_event,
    input  logic [5:0]        marker_failure_event,
    input  logic [5:0]        unlocked_drop_event,
    input  logic [5:0]        synthetic_marker_event,

    // pose commit to the frame gate
    output logic              commit_request,
    output logic [15:0]       commit_frame,
    output logic [29:0]       commit_t0,
    output logic [4:0]        commit_spacing_log2,
    output logic [3:0]        commit_count,
    output logic              commit_tile,
    output logic [9:0]        commit_window_x,
    output logic [9:0]        commit_window_y,
    input  logic              commit_acknowledge,
    input  logic              commit_accepted,
    input  logic [1:0]        commit_slot,

    // pose tables, acc domain
    input  logic              pose_read_enable,
    input  logic [4:0]        pose_read_address,
    output logic [257:0]      pose_read_data,

    // frame results
    input  logic              frame_done,
    input  logic [15:0]       done_frame,
    input  logic [15:0]       done_flags,
    // the sign extensions and the window and tile words serve the frame record alone
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0]      done_fix
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam int CounterCount = 35;
    localparam int SourceCount = 36;
    localparam int GrayWidth = 6;

    localparam logic [31:0] IdValue      = 32'h5054524E;
    localparam logic [31:0] VersionValue = 32'h00010000;

    localparam logic [29:0] PeriodReset  = 30'd16_000_000;
    localparam logic [29:0] PeriodLeast  = 30'd262_144;

    // sources 6 to 23 and 35 are in the lane domain, the rest in acc, and
    // source 35 counts the lane-domain part of counter 31
    localparam logic [SourceCount-1:0] LaneSources = 36'h8_00FF_FFC0;

    function automatic logic [GrayWidth-1:0] gray_to_binary(input logic [GrayWidth-1:0] gray);
        logic [GrayWidth-1:0] binary;
        binary[GrayWidth-1] = gray[GrayWidth-1];
        for (int i = GrayWidth - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
        return binary;
    endfunction

    function automatic logic staging_used(input logic [7:0] offset);
        if (offset[7:4] == 4'd0) return offset[3:0] < 4'd3;
        return offset[7:4] < 4'd9 && offset[3:0] < 4'd12;
    endfunction

    // source 35 adds to counter 31
    function automatic logic [5:0] counter_target(input logic [5:0] source);
        return (source == 6'd35) ? 6'd31 : source;
    endfunction

    // The tile bit is placed in bit 31, because bits 9:0 hold window_x.
    function automatic logic [31:0] staging_mask(input logic [7:0] offset);
        if (offset[7:4] != 4'd0) return (offset[3:0] < 4'd3) ? 32'hFFFF_FFFF : 32'h0003_FFFF;
        unique case (offset[3:0])
            4'h0:    return 32'h3FFF_FFFF;
            4'h1:    return 32'h0000_0F1F;
            4'h2:    return 32'h83FF_03FF;
            default: return 32'h0;
        endcase
    endfunction

    // request handshake
    logic request_synced, request_seen, access;

    // The handshake is not reset with the register file, because the SCK
    // side keeps its toggle through this reset. While the reset is held the
    // file follows the request toggle and answers any request as refused, so
    // a reset of this side alone neither makes a request nor loses one.
    sync_bits #(.WIDTH(1), .STAGES(2)) request_sync (
        .clk(core_clk), .reset(1'b0), .data_in(register_request), .data_out(request_synced)
    );

    // the access is registered, because it fans out to every register and
    // to the commit state
    logic request_moved;

    assign request_moved = (request_synced != request_seen) && !register_reset;

    always_ff @(posedge core_clk) access <= request_moved && !register_reset;

    // The SCK side holds the request bus from its toggle until the
    // acknowledge. The bus and its decode are taken into flops in the clock
    // after the synchronized toggle moved, and used a clock later.
    logic [5:0]  address;
    logic [31:0] data;
    logic        write;
    logic        select_low, select_counter, select_staging;
    logic        hit_control, hit_status, hit_lane_enable, hit_frame_period, hit_frame_origin;
    logic        hit_hazard_min_valid, hit_slope_limit, hit_rough_limit, hit_fix_min_valid, hit_search_extent;
    logic        hit_irq_status, hit_irq_enable;
    logic [3:0]  staging_row;
    logic [3:0]  staging_column;
    logic        staging_present;
    logic [31:0] staging_field;

    always_ff @(posedge core_clk) begin
        if (request_moved) begin
            staging_row     <= register_address[7:4];
            staging_column  <= register_address[3:0];
            staging_present <= staging_used(register_address[7:0]);
            staging_field   <= staging_mask(register_address[7:0]);
            address        <= register_address[5:0];
            data           <= register_write_data;
            write          <= register_write;
            select_low     <= register_address[23:6] == 18'd0;
            hit_control          <= register_address == 24'h000002;
            hit_status           <= register_address == 24'h000003;
            hit_lane_enable      <= register_address == 24'h000004;
            hit_frame_period     <= register_address == 24'h000005;
            hit_frame_origin     <= register_address == 24'h000006;
            hit_hazard_min_valid <= register_address == 24'h000009;
            hit_slope_limit      <= register_address == 24'h00000A;
            hit_rough_limit      <= register_address == 24'h00000B;
            hit_fix_min_valid    <= register_address == 24'h00000C;
            hit_search_extent    <= register_address == 24'h00000D;
            hit_irq_status       <= register_address == 24'h00000E;
            hit_irq_enable       <= register_address == 24'h00000F;
            select_counter <= register_address[23:6] == 18'd1 && register_address[5:0] < 6'(CounterCount);
            select_staging <= register_address[23:8] == 16'h0001;
        end
    end

    // a pose commit write, decoded beside the access so that the commit
    // state sees a single flop
    logic commit_write;

    always_ff @(posedge core_clk)
        commit_write <= request_moved && !register_reset && register_write && register_address == 24'h000011;

    logic access_write, access_read;
    assign access_write = access && write;
    assign access_read  = access && !write;

    // registers
    logic        control_run;
    logic [4:0]  control_resets;
    logic [3:0]  qspi_reset_hold;
    logic [5:0]  lane_enable;
    logic [29:0] frame_period;
    logic [29:0] frame_origin;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [15:0] last_frame;
    logic [15:0] frame_flags;
    logic [15:0] fix_frame;
    logic [15:0] fix_reason_flags;
    logic [15:0] fix_position;
    logic [8:0]  fix_delta_u;
    logic [8:0]  fix_delta_v;
    logic [31:0] fix_x;
    logic [31:0] fix_y;
    logic [55:0] fix_score;
    logic [12:0] fix_valid_cells;
    logic        acc_config_toggle;

    // offset change, seen by the counter scan
    logic offset_changed;
    logic offset_flag, offset_reported, offset_new;


    // Control state is reset from a copy of its own, so the reset
    // synchronizer drives one flop. The copy is released a clock after the
    // synchronizer, and the request synchronizer takes two clocks to pass a
    // toggle, so no access reaches the control state while it is held.
    logic control_reset;

    (* keep *) always_ff @(posedge core_clk or posedge register_reset)
        if (register_reset) control_reset <= 1'b1; else control_reset <= 1'b0;

    // status snapshot for STATUS bit 14
    logic done_toggle_synced, done_toggle_seen;

    sync_bits #(.WIDTH(1), .STAGES(2)) status_read_sync (
        .clk(core_clk), .reset(register_reset), .data_in(status_read_done), .data_out(done_toggle_synced)
    );

    // status inputs
    logic        lane_clock_present_s, lanes_relocking_s;
    logic [5:0]  lane_framed_s, lane_barred_s;

    sync_bits #(.WIDTH(14), .STAGES(2)) status_sync (
        .clk     (core_clk),
        .reset   (register_reset),
        .data_in ({lane_clock_present, lanes_relocking, lane_framed, lane_barred}),
        .data_out({lane_clock_present_s, lanes_relocking_s, lane_framed_s, lane_barred_s})
    );

    // Engine time, offset and the last decided frame change at most once per
    // epoch, so a value is taken once two successive synchronized samples agree.
    logic [61:0] time_synced, time_previous;
    logic        time_stable;
    logic [29:0] engine_time_value;
    logic [15:0] time_offset_value;
    logic [15:0] last_decided_value;

    sync_bits #(.WIDTH(62), .STAGES(2)) time_sync (
        .clk(core_clk), .reset(register_reset), .data_in({engine_time, time_offset, last_decided}),
        .data_out(time_synced)
    );

    always_ff @(posedge core_clk) time_previous <= time_synced;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            time_stable        <= 1'b0;
            engine_time_value  <= '0;
            time_offset_value  <= '0;
            last_decided_value <= '0;
        end else begin
            time_stable   <= time_synced == time_previous;
            if (time_stable) {engine_time_value, time_offset_value, last_decided_value} <= time_previous;
        end
    end

    // counter sources
    logic [SourceCount-1:0] counter_events;
    logic [SourceCount-1:0][GrayWidth-1:0] counter_gray_synced;

    // The unlocked drops of the six lanes are counted one a clock. A lane
    // drops at most one record in 40 clocks, so its pending bit is always
    // cleared before it can be set again.
    logic [5:0] unlocked_pending, unlocked_lowest;

    assign unlocked_lowest = unlocked_pending & (~unlocked_pending + 1'b1);

    always_ff @(posedge lane_clk or posedge lane_board_reset) begin
        if (lane_board_reset) unlocked_pending <= '0;
        else                  unlocked_pending <= (unlocked_pending & ~unlocked_lowest) | unlocked_drop_event;
    end

`ifndef SYNTHESIS
    always @(posedge lane_clk)
        assert (!(|(unlocked_drop_event & unlocked_pending & ~unlocked_lowest)))
            else $error("register_file: unlocked drop of a lane still pending");
`endif

    assign counter_events = {|unlocked_pending, offset_changed_event, frame_closed_event, merge_overflow_event, drop_event,
                             synthetic_marker_event, marker_failure_event, slot_error_event, accepted_event};

    // Each event source keeps a Gray count in its own domain, reset by the
    // board reset alone, so a lane or acc soft reset never moves a counter.
    for (genvar n = 0; n < SourceCount; n++) begin : counter_source
        logic [GrayWidth-1:0] binary, gray;

        if (LaneSources[n]) begin : lane_source
            always_ff @(posedge lane_clk or posedge lane_board_reset) begin
                if (lane_board_reset) begin
                    binary <= '0;
                    gray   <= '0;
                end else if (counter_events[n]) begin
                    binary <= binary + 1'b1;
                    gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
                end
            end
        end else begin : acc_source
            always_ff @(posedge acc_clk or posedge acc_board_reset) begin
                if (acc_board_reset) begin
                    binary <= '0;
                    gray   <= '0;
                end else if (counter_events[n]) begin
                    binary <= binary + 1'b1;
                    gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
                end
            end
        end

        sync_bits #(.WIDTH(GrayWidth), .STAGES(2)) gray_sync (
            .clk(core_clk), .reset(register_reset), .data_in(gray), .data_out(counter_gray_synced[n])
        );
    end

    // counter scan
    // One source is brought up to date per clock, in stages: pick within a
    // group of four, pick the group, convert and add. A round of 36 clocks
    // stays under 64 events of the fastest source. Sources 31 and 35 are
    // scanned four clocks apart, so each reads the sum that the other wrote.
    localparam int Groups = (SourceCount + 3) / 4;

    logic [31:0]          counter_value [CounterCount];
    logic [GrayWidth-1:0] counter_last [SourceCount];
    logic [5:0]           scan_index;
    logic                 scan_clearing;
    logic [Groups-1:0][GrayWidth-1:0] group_binary;
    logic [5:0]           group_index, select_index, convert_index;
    logic [5:0]           select_write;

    // the write address of the lut ram passes a buffer to meet hold
    hold_buffer #(.WIDTH(6)) select_hold (.data_in(select_index), .data_out(select_write));
    logic [GrayWidth-1:0] select_binary, select_last;
    logic [31:0]          select_value, convert_value;
    logic [GrayWidth-1:0] convert_binary, convert_delta;
    logic [32:0]          counter_sum;
    logic [31:0]          host_counter_value;

    // the gray code is converted in the group stage, so that the subtract
    // starts from registers
    assign convert_binary = select_binary;
    assign counter_sum    = {1'b0, convert_value} + {27'd0, convert_delta};

    always_ff @(posedge core_clk) begin
        for (int group = 0; group < Groups; group++) begin
            group_binary[group] <= '0;
            for (int member = 0; member < 4; member++)
                if (4 * group + member < SourceCount && scan_index[1:0] == 2'(member))
                    group_binary[group] <= gray_to_binary(counter_gray_synced[4 * group + member]);
        end
        select_binary <= group_binary[group_index[5:2]];
        select_last   <= counter_last[group_index];
        select_value  <= counter_value[counter_target(group_index)];
        convert_value <= select_value;
        convert_delta <= convert_binary - select_last;
        counter_last[select_write] <= convert_binary;
        counter_value[counter_target(convert_index)] <= scan_clearing ? 32'd0 :
                                        counter_sum[32] ? 32'hFFFF_FFFF : counter_sum[31:0];
        if (access) host_counter_value <= counter_value[address[5:0]];
    end

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            scan_index     <= '0;
            scan_clearing  <= 1'b1;
            group_index    <= '0;
            select_index   <= '0;
            convert_index  <= '0;
            offset_changed <= 1'b0;
        end else begin
            scan_index    <= (scan_index == 6'(SourceCount - 1)) ? 6'd0 : scan_index + 1'b1;
            group_index   <= scan_index;
            select_index  <= group_index;
            convert_index <= select_index;

            // the first round after reset writes zeros, because the counters are not reset flops
            offset_changed <= !scan_clearing && convert_index == 6'd34 && convert_delta != '0;
            if (convert_index == 6'(SourceCount - 1)) scan_clearing <= 1'b0;
        end
    end

    // pose staging
    // Row 0 holds the header in words 0 to 2 and rows 1 to 8 the samples.
    // Each word of a row has a memory of its own, so that a whole row is
    // read in one clock for the snapshot of a commit.
    logic [3:0]   staging_read_row;
    logic [257:0] staging_row_data;
    logic [31:0]  staging_read;
    logic         staging_write;

    always_ff @(posedge core_clk)
        staging_write <= access_write && select_staging && staging_present;

    for (genvar word = 0; word < 12; word++) begin : staging_words
        localparam int Width = (word < 3) ? 32 : 18;
        localparam int Base  = (word < 3) ? 32 * word : 96 + 18 * (word - 3);

        (* ram_style = "distributed", no_rw_check *) logic [Width-1:0] storage [16];

        // written a clock after the access, while the bus is still held
        always_ff @(posedge core_clk)
            if (staging_write && staging_column == 4'(word))
                storage[staging_row] <= data[Width-1:0] & staging_field[Width-1:0];

        assign staging_row_data[Base +: Width] = storage[staging_read_row];
    end

    // The row address is taken with the request, a clock before the access,
    // so the row is read into a flop before one word of it is selected. The
    // word select is one-hot and empty for an offset that holds no field.
    logic         snapshot_active;
    logic [3:0]   snapshot_row;
    logic [257:0] staging_row_read;
    logic [11:0]  staging_read_select;

    always_ff @(posedge core_clk) begin
        if (snapshot_active)    staging_read_row <= snapshot_row;
        else if (request_moved) staging_read_row <= register_address[7:4];
        staging_row_read    <= staging_row_data;
        staging_read_select <= staging_present ? 12'(1) << staging_column : 12'd0;
    end

    always_ff @(posedge core_clk) begin
        logic [31:0] word_read;
        word_read = '0;
        for (int word = 0; word < 12; word++)
            if (staging_read_select[word])
                word_read |= (word < 3) ? staging_row_read[32 * word +: 32] :
                                          32'(staging_row_read[96 + 18 * (word - 3) +: 18]);
        staging_read <= word_read;
    end

    // commit queue
    // A commit is held as a snapshot of the staging until the gate has
    // answered it and its samples are in the pose table. Entries are kept in
    // the order of their commits by a list of entry numbers.
    logic [3:0][1:0]  queue_order;
    logic [2:0]       queue_count;
    logic [3:0]       entry_busy;
    logic [3:0][15:0] entry_frame;
    logic [3:0][29:0] entry_t0;
    logic [3:0][4:0]  entry_spacing_log2;
    logic [3:0][3:0]  entry_count;
    logic [3:0]       entry_tile;
    logic [3:0][9:0]  entry_window_x;
    logic [3:0][9:0]  entry_window_y;
    logic             queue_pop;

    logic [3:0][1:0]  order_next;
    logic [2:0]       count_next;
    logic [3:0]       busy_next;
    logic [1:0]       push_entry;

    always_comb begin
        order_next = queue_order;
        count_next = queue_count;
        busy_next  = entry_busy;
        push_entry = '0;

        if (queue_pop) begin
            busy_next[queue_order[0]] = 1'b0;
            order_next = {2'd0, queue_order[3:1]};
            count_next = queue_count - 1'b1;
        end

        if (commit_write) begin
            if (count_next == 3'd4) begin
                // only while the gate answers nothing: the oldest commit not yet offered makes room
                push_entry = order_next[1];
                order_next = {order_next[1], order_next[3:2], order_next[0]};
            end else begin
                for (int entry = 3; entry >= 0; entry--)
                    if (!busy_next[entry]) push_entry = 2'(entry);
                busy_next[push_entry]  = 1'b1;
                order_next[count_next[1:0]] = push_entry;
                count_next             = count_next + 1'b1;
            end
        end
    end

    // snapshot, one row a clock: address, read, store
    logic [1:0]   snapshot_entry;
    logic         snapshot_fetch, snapshot_store;
    logic [3:0]   snapshot_fetch_row, snapshot_store_row;
    logic         snapshot_busy;

    assign snapshot_busy = snapshot_active || snapshot_fetch || snapshot_store;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            queue_order     <= '0;
            queue_count     <= '0;
            entry_busy      <= '0;
            snapshot_active <= 1'b0;
            snapshot_row    <= '0;
            snapshot_fetch  <= 1'b0;
            snapshot_store  <= 1'b0;
        end else begin
            queue_order <= order_next;
            queue_count <= count_next;
            entry_busy  <= busy_next;

            if (commit_write) begin
                snapshot_active <= 1'b1;
                snapshot_row    <= '0;
            end else if (snapshot_active) begin
                snapshot_active <= snapshot_row != 4'd8;
                snapshot_row    <= snapshot_row + 1'b1;
            end
            snapshot_fetch <= snapshot_active;
            snapshot_store <= snapshot_fetch;
        end
    end

    (* ram_style = "distributed", no_rw_check *) logic [257:0] queue_samples [32];

    always_ff @(posedge core_clk) begin
        if (commit_write) begin
            snapshot_entry            <= push_entry;
            entry_frame[push_entry]   <= data[15:0];
        end
        snapshot_fetch_row <= snapshot_row;
        snapshot_store_row <= snapshot_fetch_row;

        if (snapshot_store && snapshot_store_row == 4'd0) begin
            entry_t0[snapshot_entry]           <= staging_row_read[29:0];
            entry_spacing_log2[snapshot_entry] <= staging_row_read[36:32];
            entry_count[snapshot_entry]        <= staging_row_read[43:40];
            entry_tile[snapshot_entry]         <= staging_row_read[95];
            entry_window_y[snapshot_entry]     <= staging_row_read[89:80];
            entry_window_x[snapshot_entry]     <= staging_row_read[73:64];
        end
        if (snapshot_store && snapshot_store_row != 4'd0)
            queue_samples[{snapshot_entry, 3'(snapshot_store_row - 4'd1)}] <= staging_row_read;
    end

    // pose tables, written by the commit copy
    logic         copy_write;
    logic [2:0]   copy_write_sample;
    logic [257:0] copy_data;
    logic [1:0]   copy_slot;

    pose_table_ram pose_table (
        .core_clk    (core_clk),
        .write_enable(copy_write),
        .write_slot  (copy_slot),
        .write_sample(copy_write_sample),
        .write_data  (copy_data),
        .acc_clk     (acc_clk),
        .read_enable (pose_read_enable),
        .read_address(pose_read_address),
        .read_data   (pose_read_data)
    );

    // Pose commit, a four-phase handshake with the gate for the oldest entry.
    // The header goes with the request and the gate keeps it. The gate marks
    // the slot as committed when it accepts, and the eight samples are copied
    // after that, while the frame's first return is at least 4 epochs away.
    typedef enum logic [1:0] {CommitIdle, CommitWait, CommitCopy, CommitRelease} commit_t;
    commit_t    commit_state;
    logic       acknowledge_synced;
    logic       commit_settled;
    logic       head_ready;
    logic [2:0] copy_sample;
    logic       copy_read;
    logic [2:0] copy_read_sample;
    logic [4:0] copy_read_address;
    logic [1:0] pose_status_result;

    assign head_ready = queue_count != 3'd0 && !(snapshot_busy && snapshot_entry == queue_order[0]);
    assign queue_pop  = commit_state == CommitRelease && !acknowledge_synced && !copy_read && !copy_write;

    sync_bits #(.WIDTH(1), .STAGES(2)) commit_acknowledge_sync (
        .clk(core_clk), .reset(register_reset), .data_in(commit_acknowledge), .data_out(acknowledge_synced)
    );

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            commit_state       <= CommitIdle;
            commit_request     <= 1'b0;
            commit_settled     <= 1'b0;
            copy_sample        <= '0;
            copy_read          <= 1'b0;
            copy_write         <= 1'b0;
            pose_status_result <= '0;
        end else begin
            // The gate samples the header on every clock, so the request
            // rises two clocks after it is loaded to give it two core periods
            // ahead of the gate's first synchronizer stage.
            commit_settled <= commit_state == CommitWait;

            copy_read  <= commit_state == CommitCopy;
            copy_write <= copy_read;

            // POSE_STATUS answers the newest commit
            if (commit_write) pose_status_result <= '0;

            unique case (commit_state)
                CommitIdle: begin
                    if (head_ready) commit_state <= CommitWait;
                end

                CommitWait: begin
                    commit_request <= !acknowledge_synced && commit_settled;
                    // commit_accepted and commit_slot are held by the gate while
                    // its acknowledge is high
                    if (acknowledge_synced && commit_request) begin
                        if (queue_count == 3'd1 && !commit_write)
                            pose_status_result <= commit_accepted ? 2'b01 : 2'b10;
                        copy_sample <= '0;
                        if (commit_accepted) commit_state <= CommitCopy;
                        else                 commit_state <= CommitRelease;
                    end
                end

                CommitCopy: begin
                    copy_sample <= copy_sample + 1'b1;
                    if (copy_sample == 3'd7) commit_state <= CommitRelease;
                end

                CommitRelease: begin
                    if (queue_pop) commit_state <= CommitIdle;
                end

                default: commit_state <= CommitIdle;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Register accesses come at least 8 SCK periods apart, so a snapshot of
    // 12 clocks is over before the next one. A full queue needs the gate to
    // leave the oldest commit unanswered for about a microsecond, which only
    // a long acc or core reset does.
    int answer_wait;

    always @(posedge core_clk) begin
        answer_wait <= (commit_state == CommitWait) ? answer_wait + 1 : 0;
        assert (!(access && snapshot_busy))
            else $error("register_file: access during the snapshot of a pose commit");
        assert (!(commit_write && queue_count == 3'd4 && !queue_pop && answer_wait < 200))
            else $error("register_file: pose commit queue full after %0d clocks of waiting for the gate", answer_wait);
    end
`endif

    // header of the oldest entry, copy addresses and data
    always_ff @(posedge core_clk) begin
        if (commit_state == CommitIdle) begin
            commit_frame        <= entry_frame[queue_order[0]];
            commit_t0           <= entry_t0[queue_order[0]];
            commit_spacing_log2 <= entry_spacing_log2[queue_order[0]];
            commit_count        <= entry_count[queue_order[0]];
            commit_tile         <= entry_tile[queue_order[0]];
            commit_window_x     <= entry_window_x[queue_order[0]];
            commit_window_y     <= entry_window_y[queue_order[0]];
        end
        if (commit_state == CommitWait && acknowledge_synced && commit_request) copy_slot <= commit_slot;

        copy_read_address <= {queue_order[0], copy_sample};
        copy_read_sample  <= copy_sample;
        copy_write_sample <= copy_read_sample;
        copy_data         <= queue_samples[copy_read_address];
    end

    // register writes and events
    logic frame_incomplete;
    assign frame_incomplete = done_flags[1];

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            control_run       <= 1'b0;
            control_resets    <= '0;
            qspi_reset_hold   <= '0;
            soft_reset_qspi   <= 1'b0;
            lane_enable       <= 6'h3F;
            frame_period      <= PeriodReset;
            frame_origin      <= '0;
            hazard_min_valid  <= 7'd41;
            slope_limit       <= 12'd80;
            rough_limit       <= 12'd16;
            fix_min_valid     <= 13'd2048;
            search_extent     <= 8'd193;
            irq_status        <= '0;
            irq_enable        <= '0;
            irq               <= 1'b0;
            last_frame        <= 16'hFFFF;
            frame_flags       <= '0;
            fix_frame         <= '0;
            fix_reason_flags  <= '0;
            fix_position      <= '0;
            fix_delta_u       <= '0;
            fix_delta_v       <= '0;
            fix_x             <= '0;
            fix_y             <= '0;
            fix_score         <= '0;
            fix_valid_cells   <= '0;
            acc_config_toggle <= 1'b0;
            offset_flag       <= 1'b0;
            offset_reported   <= 1'b0;
            offset_new        <= 1'b0;
            done_toggle_seen  <= 1'b0;
        end else begin
            // quad-spi reset is a pulse, because the target cannot take the write that would clear it
            if (qspi_reset_hold != '0) qspi_reset_hold <= qspi_reset_hold - 1'b1;
            soft_reset_qspi <= qspi_reset_hold != '0;

            if (access_write) begin
                if (hit_control) begin
                    control_run     <= data[0];
                    control_resets  <= data[12:8];
                    if (data[13]) qspi_reset_hold <= 4'hF;
                end
                if (hit_lane_enable) lane_enable  <= data[5:0];
                if (hit_frame_period) frame_period <= (data[29:0] < PeriodLeast) ? PeriodLeast : data[29:0];
                if (hit_frame_origin) frame_origin <= data[29:0];
                if (hit_control || hit_lane_enable || hit_frame_period || hit_frame_origin)
                    acc_config_toggle <= !acc_config_toggle;
                if (hit_hazard_min_valid) hazard_min_valid <= data[6:0];
                if (hit_slope_limit) slope_limit      <= data[11:0];
                if (hit_rough_limit) rough_limit      <= data[11:0];
                if (hit_fix_min_valid) fix_min_valid    <= data[12:0];
                if (hit_search_extent) search_extent    <= (data[7:0] == 8'd0) ? 8'd1 :
                                                            (data[7:0] > 8'd193) ? 8'd193 : data[7:0];
                if (hit_irq_enable) irq_enable       <= data[2:0];
            end

            // interrupt status, a new event wins over a clear in the same clock
            irq_status <= (irq_status & ~((access_write && hit_irq_status) ? data[2:0] : 3'b000)) |
                          {offset_changed, frame_done && frame_incomplete, frame_done};
            irq <= |(irq_status & irq_enable);

            // frame results
            if (frame_done) begin
                last_frame       <= done_frame;
                frame_flags      <= done_flags;
                fix_frame        <= done_frame;
                fix_reason_flags <= done_fix[15:0];
                fix_position     <= done_fix[31:16];
                fix_delta_u      <= done_fix[40:32];
                fix_delta_v      <= done_fix[56:48];
                fix_x            <= done_fix[95:64];
                fix_y            <= done_fix[127:96];
                fix_score        <= done_fix[183:128];
                fix_valid_cells  <= done_fix[204:192];
            end

            // STATUS bit 14 is cleared once a value showing it has been sent
            // to the host, unless another change came after that value was read
            done_toggle_seen <= done_toggle_synced;
            if (access_read && hit_status) begin
                offset_reported <= offset_flag;
                offset_new      <= offset_changed;
            end else if (offset_changed) begin
                offset_new <= 1'b1;
            end
            if (offset_changed) begin
                offset_flag <= 1'b1;
            end else if (done_toggle_synced != done_toggle_seen) begin
                if (offset_reported && !offset_new) offset_flag <= 1'b0;
                offset_reported <= 1'b0;
            end
        end
    end

    assign {soft_reset_sram_b, soft_reset_sram_a, soft_reset_core, soft_reset_acc, soft_reset_lane} = control_resets;
    assign irq_pending = irq_status[0];

    // read data, low registers in eight groups of eight
    logic [63:0][31:0] low_value;
    logic [7:0][31:0]  low_group;
    logic              read_staging, read_counter;

    always_comb begin
        low_value = '0;
        low_value['h00] = IdValue;
        low_value['h01] = VersionValue;
        low_value['h02] = {18'd0, soft_reset_qspi, control_resets, 7'd0, control_run};
        low_value['h03] = {17'd0, offset_flag, lane_barred_s, lane_framed_s, lanes_relocking_s, lane_clock_present_s};
        low_value['h04] = {26'd0, lane_enable};
        low_value['h05] = {2'd0, frame_period};
        low_value['h06] = {2'd0, frame_origin};
        low_value['h07] = {2'd0, engine_time_value};
        low_value['h08] = {16'd0, time_offset_value};
        low_value['h09] = {25'd0, hazard_min_valid};
        low_value['h0A] = {20'd0, slope_limit};
        low_value['h0B] = {20'd0, rough_limit};
        low_value['h0C] = {19'd0, fix_min_valid};
        low_value['h0D] = {24'd0, search_extent};
        low_value['h0E] = {29'd0, irq_status};
        low_value['h0F] = {29'd0, irq_enable};
        low_value['h10] = {16'd0, last_frame};
        low_value['h12] = {last_decided_value, 14'd0, pose_status_result};
        low_value['h20] = {fix_reason_flags[15:8], fix_reason_flags[7:0], fix_frame};
        low_value['h21] = {7'd0, fix_delta_u, fix_position};
        low_value['h22] = {23'd0, fix_delta_v};
        low_value['h23] = fix_x;
        low_value['h24] = fix_y;
        low_value['h25] = fix_score[31:0];
        low_value['h26] = {8'd0, fix_score[55:32]};
        low_value['h27] = {19'd0, fix_valid_cells};
        low_value['h28] = {16'd0, frame_flags};
    end

    // each group selects its word by a copy of the low address bits of its
    // own, so that three flops do not fan out to every read mux
    logic [7:0][2:0] word_select;

    (* keep *) always_ff @(posedge core_clk) begin
        if (request_moved) for (int group = 0; group < 8; group++) word_select[group] <= register_address[2:0];
    end

    always_ff @(posedge core_clk) begin
        for (int group = 0; group < 8; group++) low_group[group] <= low_value[{3'(group), word_select[group]}];
    end

    // answer two clocks after the access
    logic [31:0] low_read;
    logic        answer_pending, answer_ready;

    always_ff @(posedge core_clk or posedge register_reset) begin
        if (register_reset) begin
            low_read       <= '0;
            read_staging   <= 1'b0;
            read_counter   <= 1'b0;
            answer_pending <= 1'b0;
            answer_ready   <= 1'b0;
        end else begin
            answer_pending <= access;
            answer_ready   <= answer_pending;
            if (access) begin
                read_staging <= select_staging;
                read_counter <= select_counter;
            end
            if (answer_pending) low_read <= select_low ? low_group[address[5:3]] : 32'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        request_seen <= request_synced;
        if (register_reset) begin
            register_acknowledge <= request_synced;
            register_refused     <= 1'b1;
            register_read_data   <= '1;
        end else begin
            if (access) register_refused <= 1'b0;
            if (answer_ready) begin
                register_acknowledge <= request_seen;
                register_read_data   <= register_refused ? 32'hFFFF_FFFF :
                                        read_staging ? staging_read :
                                        read_counter ? host_counter_value : low_read;
            end
        end
    end

    // acc domain copy of the frame configuration
    // The toggle leaves a clock after the registers it announces, so they
    // are stable for a core period before the first synchronizer stage.
    logic acc_config_launch;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) acc_config_launch <= 1'b0;
        else               acc_config_launch <= acc_config_toggle;
    end

    logic acc_toggle_synced, acc_toggle_seen;

    sync_bits #(.WIDTH(1), .STAGES(2)) acc_config_sync (
        .clk(acc_clk), .reset(acc_board_reset), .data_in(acc_config_launch), .data_out(acc_toggle_synced)
    );

    always_ff @(posedge acc_clk or posedge acc_board_reset) begin
        if (acc_board_reset) begin
            acc_toggle_seen  <= 1'b0;
            acc_run          <= 1'b0;
            acc_lane_enable  <= 6'h3F;
            acc_frame_period <= PeriodReset;
            acc_frame_origin <= '0;
        end else begin
            acc_toggle_seen <= acc_toggle_synced;
            if (acc_toggle_synced != acc_toggle_seen) begin
                acc_run          <= control_run;
                acc_lane_enable  <= lane_enable;
                acc_frame_period <= frame_period;
                acc_frame_origin <= frame_origin;
            end
        end
    end

endmodule

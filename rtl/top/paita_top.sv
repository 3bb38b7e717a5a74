module paita_top (
    input  logic        ref_clk,
    input  logic        board_reset_n,

    input  logic        lane_clk_p,
    input  logic        lane_clk_n,
    input  logic [5:0]  lane_p,
    input  logic [5:0]  lane_n,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        irq_n,

    output logic        sram_a_clk,
    output logic        sram_a_cke_n,
    output logic        sram_a_ce_n,
    output logic        sram_a_we_n,
    output logic        sram_a_adv_ld_n,
    output logic        sram_a_oe_n,
    output logic        sram_a_zz,
    output logic [1:0]  sram_a_bw_n,
    output logic [20:0] sram_a_addr,
    inout  wire  [17:0] sram_a_dq,

    output logic        sram_b_clk,
    output logic        sram_b_cke_n,
    output logic        sram_b_ce_n,
    output logic        sram_b_we_n,
    output logic        sram_b_adv_ld_n,
    output logic        sram_b_oe_n,
    output logic        sram_b_zz,
    output logic [1:0]  sram_b_bw_n,
    output logic [20:0] sram_b_addr,
    inout  wire  [17:0] sram_b_dq
);

    // clocks and resets
    logic lane_clk;
    logic core_clk;
    logic acc_clk;
    logic sram_clk;
    logic sram_a_capture_clk;
    logic sram_b_capture_clk;
    logic core_pll_locked;
    /* verilator lint_off UNUSEDSIGNAL */
    logic sram_pll_locked;
    /* verilator lint_on UNUSEDSIGNAL */

    logic lane_reset;
    logic acc_reset;
    logic core_reset;
    logic sram_a_reset;
    logic sram_b_reset;
    logic qspi_reset;
    logic qspi_admit;

    logic soft_reset_lane;
    logic soft_reset_acc;
    logic soft_reset_core;
    logic soft_reset_sram_a;
    logic soft_reset_sram_b;
    logic soft_reset_qspi;
    logic lane_hold;

    clock_reset clocks (
        .ref_clk           (ref_clk),
        .board_reset_n     (board_reset_n),
        .lane_clk          (lane_clk),
        .lane_hold         (lane_hold),
        .qspi_cs_n         (qspi_cs_n),
        .soft_reset_lane   (soft_reset_lane),
        .soft_reset_acc    (soft_reset_acc),
        .soft_reset_core   (soft_reset_core),
        .soft_reset_sram_a (soft_reset_sram_a),
        .soft_reset_sram_b (soft_reset_sram_b),
        .soft_reset_qspi   (soft_reset_qspi),
        .core_clk          (core_clk),
        .acc_clk           (acc_clk),
        .sram_clk          (sram_clk),
        .sram_a_capture_clk(sram_a_capture_clk),
        .sram_b_capture_clk(sram_b_capture_clk),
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

    // the register file and the counters behind it clear on the board reset alone
    logic register_reset;
    logic acc_board_reset;
    logic lane_board_reset;

    reset_sync register_reset_sync (
        .clk(core_clk), .reset_in(!board_reset_n || !core_pll_locked), .reset_out(register_reset)
    );
    reset_sync acc_board_reset_sync (
        .clk(acc_clk), .reset_in(!board_reset_n || !core_pll_locked), .reset_out(acc_board_reset)
    );
    reset_sync lane_board_reset_sync (
        .clk(lane_clk), .reset_in(!board_reset_n), .reset_out(lane_board_reset)
    );

    // The quad-SPI reset as far as it comes from the board reset. It is set
    // with the board reset and falls with qspi_reset, which is released on
    // ref_clk while CS# is high, and a soft reset alone never raises it.
    logic qspi_board_hold;
    logic qspi_board_reset;

    always_ff @(posedge ref_clk or negedge board_reset_n) begin
        if (!board_reset_n)   qspi_board_hold <= 1'b1;
        else if (!qspi_reset) qspi_board_hold <= 1'b0;
    end

    assign qspi_board_reset = qspi_reset && qspi_board_hold;

    // pins
    logic [5:0][1:0] lane_bits;
    logic            host_sck;
    logic            host_cs_n;
    logic [3:0]      host_io_in;
    logic [3:0]      host_io_out;
    logic            host_io_oe;
    logic            host_io_clear;
    logic            irq;

    logic [20:0] sram_a_out_addr,  sram_b_out_addr;
    logic        sram_a_out_cke_n, sram_b_out_cke_n;
    logic        sram_a_out_ce_n,  sram_b_out_ce_n;
    logic        sram_a_out_we_n,  sram_b_out_we_n;
    logic        sram_a_out_adv_ld_n, sram_b_out_adv_ld_n;
    logic        sram_a_out_oe_n,  sram_b_out_oe_n;
    logic        sram_a_out_zz,    sram_b_out_zz;
    logic [1:0]  sram_a_out_bw_n,  sram_b_out_bw_n;
    logic [17:0] sram_a_out_dq,    sram_b_out_dq;
    logic        sram_a_dq_oe,     sram_b_dq_oe;
    logic [17:0] sram_a_in_dq,     sram_b_in_dq;

    io_shell pads (
        .lane_clk_p         (lane_clk_p),
        .lane_clk_n         (lane_clk_n),
        .lane_p             (lane_p),
        .lane_n             (lane_n),
        .qspi_sck           (qspi_sck),
        .qspi_cs_n          (qspi_cs_n),
        .qspi_io            (qspi_io),
        .irq_n              (irq_n),
        .sram_a_clk         (sram_a_clk),
        .sram_a_cke_n       (sram_a_cke_n),
        .sram_a_ce_n        (sram_a_ce_n),
        .sram_a_we_n        (sram_a_we_n),
        .sram_a_adv_ld_n    (sram_a_adv_ld_n),
        .sram_a_oe_n        (sram_a_oe_n),
        .sram_a_zz          (sram_a_zz),
        .sram_a_bw_n        (sram_a_bw_n),
        .sram_a_addr        (sram_a_addr),
        .sram_a_dq          (sram_a_dq),
        .sram_b_clk         (sram_b_clk),
        .sram_b_cke_n       (sram_b_cke_n),
        .sram_b_ce_n        (sram_b_ce_n),
        .sram_b_we_n        (sram_b_we_n),
        .sram_b_adv_ld_n    (sram_b_adv_ld_n),
        .sram_b_oe_n        (sram_b_oe_n),
        .sram_b_zz          (sram_b_zz),
        .sram_b_bw_n        (sram_b_bw_n),
        .sram_b_addr        (sram_b_addr),
        .sram_b_dq          (sram_b_dq),
        .lane_clk           (lane_clk),
        .lane_bits          (lane_bits),
        .host_sck           (host_sck),
        .host_cs_n          (host_cs_n),
        .host_io_in         (host_io_in),
        .host_io_out        (host_io_out),
        .host_io_oe         (host_io_oe),
        .host_io_clear      (host_io_clear),
        .host_irq           (irq),
        .sram_clk           (sram_clk),
        .sram_a_capture_clk (sram_a_capture_clk),
        .sram_b_capture_clk (sram_b_capture_clk),
        .sram_a_out_addr    (sram_a_out_addr),
        .sram_a_out_cke_n   (sram_a_out_cke_n),
        .sram_a_out_ce_n    (sram_a_out_ce_n),
        .sram_a_out_we_n    (sram_a_out_we_n),
        .sram_a_out_adv_ld_n(sram_a_out_adv_ld_n),
        .sram_a_out_oe_n    (sram_a_out_oe_n),
        .sram_a_out_zz      (sram_a_out_zz),
        .sram_a_out_bw_n    (sram_a_out_bw_n),
        .sram_a_out_dq      (sram_a_out_dq),
        .sram_a_dq_oe       (sram_a_dq_oe),
        .sram_a_in_dq       (sram_a_in_dq),
        .sram_b_out_addr    (sram_b_out_addr),
        .sram_b_out_cke_n   (sram_b_out_cke_n),
        .sram_b_out_ce_n    (sram_b_out_ce_n),
        .sram_b_out_we_n    (sram_b_out_we_n),
        .sram_b_out_adv_ld_n(sram_b_out_adv_ld_n),
        .sram_b_out_oe_n    (sram_b_out_oe_n),
        .sram_b_out_zz      (sram_b_out_zz),
        .sram_b_out_bw_n    (sram_b_out_bw_n),
        .sram_b_out_dq      (sram_b_out_dq),
        .sram_b_dq_oe       (sram_b_dq_oe),
        .sram_b_in_dq       (sram_b_in_dq)
    );

    // lane receivers
    logic [5:0]       event_valid;
    logic [5:0][79:0] event_data;
    logic [5:0]       slot_error;
    logic [5:0]       marker_failure;
    logic [5:0]       synthetic_marker;
    logic [5:0]       dropped_unlocked;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]       lane_aligned;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]       lane_framed;

    for (genvar lane = 0; lane < 6; lane++) begin : lanes
        /* verilator lint_off UNUSEDSIGNAL */
        logic misplaced_marker;
        /* verilator lint_on UNUSEDSIGNAL */

        // a reset copy per receiver keeps the reset net local, because the
        // receivers also read it synchronously
        logic receiver_reset;

        reset_sync receiver_reset_sync (
            .clk(lane_clk), .reset_in(lane_reset), .reset_out(receiver_reset)
        );

        lane_receiver receiver (
            .lane_clk        (lane_clk),
            .lane_reset      (receiver_reset),
            .lane_bits       (lane_bits[lane]),
            .event_valid     (event_valid[lane]),
            .event_data      (event_data[lane]),
            .slot_error      (slot_error[lane]),
            .marker_failure  (marker_failure[lane]),
            .synthetic_marker(synthetic_marker[lane]),
            .misplaced_marker(misplaced_marker),
            .dropped_unlocked(dropped_unlocked[lane]),
            .aligned         (lane_aligned[lane]),
            .framed          (lane_framed[lane])
        );
    end

    logic        merged_valid;
    logic        merged_ready;
    logic [79:0] merged_data;
    logic        merge_overflow;

    lane_merge merge (
        .lane_clk    (lane_clk),
        .lane_reset  (lane_reset),
        .event_valid (event_valid),
        .event_data  (event_data),
        .acc_clk     (acc_clk),
        .acc_reset   (acc_reset),
        .lane_hold   (lane_hold),
        .merged_valid(merged_valid),
        .merged_ready(merged_ready),
        .merged_data (merged_data),
        .overflow    (merge_overflow)
    );

    logic lane_reset_at_acc;

    sync_bits #(.WIDTH(1), .STAGES(2)) lane_reset_sync (
        .clk(acc_clk), .reset(acc_board_reset), .data_in(lane_reset), .data_out(lane_reset_at_acc)
    );

    logic lane_clock_present;
    logic lane_clock_loss;
    logic lane_clock_return;

    clock_monitor monitor (
        .lane_clk          (lane_clk),
        .acc_clk           (acc_clk),
        .acc_reset         (acc_board_reset),
        .lane_hold         (lane_hold),
        .lane_clock_present(lane_clock_present),
        .lane_clock_lost    (lane_clock_loss),
        .lane_clock_returned(lane_clock_return)
    );

    // register file
    logic        register_request;
    logic        register_write;
    logic [23:0] register_address;
    logic [31:0] register_write_data;
    logic        register_acknowledge;
    logic        register_refused;
    logic [31:0] register_read_data;
    logic        status_read_done;
    logic        irq_pending;

    logic [6:0]  hazard_min_valid;
    logic [11:0] slope_limit;
    logic [11:0] rough_limit;
    logic [12:0] fix_min_valid;
    logic [7:0]  search_extent;

    logic        run;
    logic [5:0]  lane_enable;
    logic [29:0] frame_period;
    logic [29:0] frame_origin;

    logic        commit_request;
    logic [15:0] commit_frame;
    logic [29:0] commit_t0;
    logic [4:0]  commit_spacing_log2;
    logic [3:0]  commit_count;
    logic        commit_tile;
    logic [9:0]  commit_window_x;
    logic [9:0]  commit_window_y;
    logic        commit_acknowledge;
    logic        commit_accepted;
    logic [1:0]  commit_slot;

    logic         pose_read_enable;
    logic [4:0]   pose_read_address;
    logic [257:0] pose_read_data;

    logic         frame_done;
    logic [15:0]  done_frame;
    logic [15:0]  done_flags;
    logic [255:0] done_fix;

    logic [29:0] engine_time;
    logic [15:0] time_offset;
    logic [5:0]  lane_barred;
    logic        lanes_relocking;
    logic [15:0] last_decided;

    logic [5:0]  count_accepted;
    logic        count_late;
    logic        count_out_of_range;
    logic        count_no_table;
    logic        count_bank_held;
    logic        count_barred;
    logic        count_frame_closed;
    logic        count_offset_change;
    logic        count_no_return;
    logic        count_outside_table;
    logic        count_outside_grid;

    register_file registers (
        .core_clk              (core_clk),
        .register_reset        (register_reset),
        .register_request      (register_request),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_acknowledge  (register_acknowledge),
        .register_refused      (register_refused),
        .register_read_data    (register_read_data),
        .status_read_done      (status_read_done),
        .soft_reset_lane       (soft_reset_lane),
        .soft_reset_acc        (soft_reset_acc),
        .soft_reset_core       (soft_reset_core),
        .soft_reset_sram_a     (soft_reset_sram_a),
        .soft_reset_sram_b     (soft_reset_sram_b),
        .soft_reset_qspi       (soft_reset_qspi),
        .hazard_min_valid      (hazard_min_valid),
        .slope_limit           (slope_limit),
        .rough_limit           (rough_limit),
        .fix_min_valid         (fix_min_valid),
        .search_extent         (search_extent),
        .irq                   (irq),
        .irq_pending           (irq_pending),
        .acc_clk               (acc_clk),
        .acc_board_reset       (acc_board_reset),
        .acc_run               (run),
        .acc_lane_enable       (lane_enable),
        .acc_frame_period      (frame_period),
        .acc_frame_origin      (frame_origin),
        .lane_clock_present    (lane_clock_present),
        .lanes_relocking       (lanes_relocking),
        .lane_framed           (lane_framed),
        .lane_barred           (lane_barred),
        .engine_time           (engine_time),
        .time_offset           (time_offset),
        .last_decided          (last_decided),
        .accepted_event        (count_accepted),
        .drop_event            ({count_barred, count_bank_held, count_no_return, count_outside_grid,
                                 count_outside_table, count_no_table, count_out_of_range, count_late}),
        .frame_closed_event    (count_frame_closed),
        .offset_changed_event  (count_offset_change),
        .lane_clk              (lane_clk),
        .lane_board_reset      (lane_board_reset),
        .slot_error_event      (slot_error),
        .marker_failure_event  (marker_failure),
        .unlocked_drop_event   (dropped_unlocked),
        .synthetic_marker_event(synthetic_marker),
        .merge_overflow_event  (merge_overflow),
        .commit_request        (commit_request),
        .commit_frame          (commit_frame),
        .commit_t0             (commit_t0),
        .commit_spacing_log2   (commit_spacing_log2),
        .commit_count          (commit_count),
        .commit_tile           (commit_tile),
        .commit_window_x       (commit_window_x),
        .commit_window_y       (commit_window_y),
        .commit_acknowledge    (commit_acknowledge),
        .commit_accepted       (commit_accepted),
        .commit_slot           (commit_slot),
        .pose_read_enable      (pose_read_enable),
        .pose_read_address     (pose_read_address),
        .pose_read_data        (pose_read_data),
        .frame_done            (frame_done),
        .done_frame            (done_frame),
        .done_flags            (done_flags),
        .done_fix              (done_fix)
    );

    // frame gate and geometry
    logic        return_valid;
    logic        return_ready;
    logic [29:0] return_time;
    logic [16:0] return_depth;
    logic [13:0] return_tangent_x;
    logic [13:0] return_tangent_y;
    logic [2:0]  return_lane;
    logic        return_bank;
    logic [1:0]  return_slot;

    logic [2:0][29:0] slot_t0;
    logic [2:0][4:0]  slot_spacing_log2;
    logic [2:0][3:0]  slot_count;

    logic        banks_clear;
    logic [1:0]  bank_busy;
    logic        close_valid;
    logic        close_ready;
    logic [15:0] close_frame;
    logic [13:0] close_flags;
    logic        close_table_present;
    logic        close_tile;
    logic [9:0]  close_window_x;
    logic [9:0]  close_window_y;
    logic [31:0] close_accepted;
    logic [31:0] close_dropped;

    logic        gate_return_valid;
    logic        gate_return_ready;
    logic [80:0] gate_return_data;

    frame_gate gate (
        .clk                 (acc_clk),
        .reset               (acc_reset),
        .event_valid         (merged_valid),
        .event_ready         (merged_ready),
        .event_data          (merged_data),
        .merge_overflow      (merge_overflow),
        .lane_in_reset       (lane_reset_at_acc),
        .lane_clock_present  (lane_clock_present),
        .lane_clock_lost     (lane_clock_loss),
        .lane_clock_returned (lane_clock_return),
        .run                 (run),
        .lane_enable         (lane_enable),
        .frame_period        (frame_period),
        .frame_origin        (frame_origin),
        .commit_request      (commit_request),
        .commit_frame        (commit_frame),
        .commit_t0           (commit_t0),
        .commit_spacing_log2 (commit_spacing_log2),
        .commit_count        (commit_count),
        .commit_tile         (commit_tile),
        .commit_window_x     (commit_window_x),
        .commit_window_y     (commit_window_y),
        .commit_acknowledge  (commit_acknowledge),
        .commit_accepted     (commit_accepted),
        .commit_slot         (commit_slot),
        .return_valid        (gate_return_valid),
        .return_ready        (gate_return_ready),
        .return_time         (gate_return_data[80:51]),
        .return_depth        (gate_return_data[50:34]),
        .return_tangent_x    (gate_return_data[33:20]),
        .return_tangent_y    (gate_return_data[19:6]),
        .return_lane         (gate_return_data[5:3]),
        .return_bank         (gate_return_data[2]),
        .return_slot         (gate_return_data[1:0]),
        .slot_t0             (slot_t0),
        .slot_spacing_log2   (slot_spacing_log2),
        .slot_count          (slot_count),
        .banks_clear         (banks_clear),
        .bank_busy           (bank_busy),
        .close_valid         (close_valid),
        .close_ready         (close_ready),
        .close_frame         (close_frame),
        .close_flags         (close_flags),
        .close_table_present (close_table_present),
        .close_tile          (close_tile),
        .close_window_x      (close_window_x),
        .close_window_y      (close_window_y),
        .close_accepted      (close_accepted),
        .close_dropped       (close_dropped),
        .engine_time         (engine_time),
        .time_offset         (time_offset),
        .lane_barred         (lane_barred),
        .lanes_relocking     (lanes_relocking),
        .last_decided        (last_decided),
        .count_late          (count_late),
        .count_out_of_range  (count_out_of_range),
        .count_no_table      (count_no_table),
        .count_bank_held     (count_bank_held),
        .count_barred        (count_barred),
        .count_frame_closed  (count_frame_closed),
        .count_offset_change (count_offset_change)
    );

    // the slice cuts the ready path from the geometry's two-clock cadence back
    // into the gate's event loop. returns held in it count as in flight for
    // the bank hand-off.
    logic        slice_skid_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [80:0] slice_skid_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  geometry_pipeline_busy;
    logic [1:0]  geometry_busy;

    register_slice #(.WIDTH(81)) return_slice (
        .clk       (acc_clk),
        .reset     (acc_reset),
        .in_valid  (gate_return_valid),
        .in_ready  (gate_return_ready),
        .in_data   (gate_return_data),
        .out_valid (return_valid),
        .out_ready (return_ready),
        .out_data  ({return_time, return_depth, return_tangent_x, return_tangent_y, return_lane, return_bank,
                     return_slot}),
        .skid_valid(slice_skid_valid),
        .skid_data (slice_skid_data)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : slice_busy
        assign geometry_busy[bank] = geometry_pipeline_busy[bank] ||
                                     (return_valid && return_bank == bank[0]) ||
                                     (slice_skid_valid && slice_skid_data[2] == bank[0]);
    end

    logic        grid_write_valid;
    logic        grid_write_bank;
    logic [13:0] grid_write_cell;
    logic [15:0] grid_write_elevation;
    logic        geometry_drop_bank;

    return_geometry geometry (
        .clk                (acc_clk),
        .reset              (acc_reset),
        .return_valid       (return_valid),
        .return_ready       (return_ready),
        .return_time        (return_time),
        .return_depth       (return_depth),
        .return_tangent_x   (return_tangent_x),
        .return_tangent_y   (return_tangent_y),
        .return_lane        (return_lane),
        .return_bank        (return_bank),
        .return_slot        (return_slot),
        .slot_t0            (slot_t0),
        .slot_spacing_log2  (slot_spacing_log2),
        .slot_count         (slot_count),
        .pose_read_enable   (pose_read_enable),
        .pose_read_address  (pose_read_address),
        .pose_read_data     (pose_read_data),
        .write_valid        (grid_write_valid),
        .write_bank         (grid_write_bank),
        .write_cell         (grid_write_cell),
        .write_elevation    (grid_write_elevation),
        .busy               (geometry_pipeline_busy),
        .count_accepted     (count_accepted),
        .count_no_return    (count_no_return),
        .count_outside_table(count_outside_table),
        .count_outside_grid (count_outside_grid),
        .drop_bank          (geometry_drop_bank)
    );

    // grid banks and finisher
    logic        cell_valid;
    logic        cell_ready;
    logic [17:0] cell_data;
    logic        frame_valid;
    logic        frame_acknowledge;
    logic [15:0] frame_number;
    logic [13:0] frame_flags;
    logic        frame_table_present;
    logic        frame_tile;
    logic [9:0]  frame_window_x;
    logic [9:0]  frame_window_y;
    logic [31:0] frame_accepted;
    logic [31:0] frame_dropped;

    grid_accumulator grid (
        .clk                (acc_clk),
        .reset              (acc_reset),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .write_valid        (grid_write_valid),
        .write_bank         (grid_write_bank),
        .write_cell         (grid_write_cell),
        .write_elevation    (grid_write_elevation),
        .geometry_busy      (geometry_busy),
        .geometry_drop      (count_no_return || count_outside_table || count_outside_grid),
        .geometry_drop_bank (geometry_drop_bank),
        .close_valid        (close_valid),
        .close_ready        (close_ready),
        .close_frame        (close_frame),
        .close_flags        (close_flags),
        .close_table_present(close_table_present),
        .close_tile         (close_tile),
        .close_window_x     (close_window_x),
        .close_window_y     (close_window_y),
        .close_accepted     (close_accepted),
        .close_dropped      (close_dropped),
        .bank_busy          (bank_busy),
        .banks_clear        (banks_clear),
        .cell_valid         (cell_valid),
        .cell_ready         (cell_ready),
        .cell_data          (cell_data),
        .frame_valid        (frame_valid),
        .frame_acknowledge  (frame_acknowledge),
        .frame_number       (frame_number),
        .frame_flags        (frame_flags),
        .frame_table_present(frame_table_present),
        .frame_tile         (frame_tile),
        .frame_window_x     (frame_window_x),
        .frame_window_y     (frame_window_y),
        .frame_accepted     (frame_accepted),
        .frame_dropped      (frame_dropped)
    );

    // frame start and cell junction on the core clock
    logic frame_start;
    logic frame_taken;
    logic stream_open;

    // The junction takes a registered copy of core_reset of its own, as the
    // hazard unit, the correlator and the result writer do inside. All copies
    // leave reset in the same clock, one after core_reset, so a frame start
    // that shows in that clock is seen by none of them and is taken by all of
    // them in the next.
    logic junction_reset;

    reset_copy junction_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(junction_reset));

    // The record is copied at the frame start, where the hazard unit and the
    // correlator also take their fields, so it is acknowledged there. The
    // hand-over is four-phase, so the acknowledge is held until the
    // accumulator withdraws the record. A frame starts only once every cell
    // of the one before it has moved.
    assign frame_start = frame_valid && !frame_acknowledge && !stream_open;

    always_ff @(posedge core_clk or posedge junction_reset) begin
        if (junction_reset)    frame_acknowledge <= 1'b0;
        else if (frame_start)  frame_acknowledge <= 1'b1;
        else if (!frame_valid) frame_acknowledge <= 1'b0;
    end

    logic        record_held;
    logic [15:0] held_number;
    logic [13:0] held_flags;
    logic [31:0] held_accepted;
    logic [31:0] held_dropped;

    always_ff @(posedge core_clk or posedge junction_reset) begin
        if (junction_reset)   record_held <= 1'b0;
        else if (frame_start) record_held <= 1'b1;
        else if (frame_taken) record_held <= 1'b0;
    end

    always_ff @(posedge core_clk) begin
        if (frame_start) begin
            held_number   <= frame_number;
            held_flags    <= frame_flags;
            held_accepted <= frame_accepted;
            held_dropped  <= frame_dropped;
        end
    end

    // An acc reset drops the rest of the pass in progress and the cells in
    // the crossing FIFO. The junction then aborts the frame's fix and
    // supplies its missing cells as empty ones, a clock after the abort so
    // that the correlator has let go of the stream, and the hazard unit and
    // the result writer finish the frame as usual. After a core reset, cells
    // that come before the next frame record are dropped.
    localparam logic [13:0] LastCell = 14'h3FFF;

    logic        acc_reset_at_core;
    logic        stream_cut;
    logic        stream_abort;
    logic        stream_fill;
    logic        stream_discard;
    logic        cut_now;
    logic [13:0] stream_count;

    sync_bits #(.WIDTH(1), .STAGES(2)) acc_reset_core_sync (
        .clk(core_clk), .reset(junction_reset), .data_in(acc_reset), .data_out(acc_reset_at_core)
    );

    // A cell moves when the skid registers in front of the hazard unit and
    // the archive both have room, and the template capture copies every cell
    // that moves. The skid registers keep the consumers' ready logic off the
    // junction, which the routed design showed as the core clock's worst path.
    logic        hazard_slot;
    logic        writer_slot;
    logic        cell_move;
    logic        junction_valid;
    logic [17:0] junction_data;

    assign stream_fill    = stream_cut && !stream_abort;
    assign junction_valid = stream_fill || (cell_valid && !stream_discard);
    assign junction_data  = stream_fill ? 18'd0 : cell_data;
    assign cell_move      = junction_valid && hazard_slot && writer_slot;
    assign cell_ready     = (cell_move && !stream_fill) || (cell_valid && stream_discard);
    assign cut_now        = stream_open && !stream_cut && acc_reset_at_core;

    always_ff @(posedge core_clk or posedge junction_reset) begin
        if (junction_reset) begin
            stream_open    <= 1'b0;
            stream_count   <= '0;
            stream_cut     <= 1'b0;
            stream_abort   <= 1'b0;
            stream_discard <= 1'b1;
        end else begin
            stream_abort <= cut_now && !(cell_move && stream_count == LastCell);
            if (cut_now) stream_cut <= 1'b1;

            if (frame_start) begin
                stream_open    <= 1'b1;
                stream_count   <= '0;
                stream_discard <= 1'b0;
            end else if (cell_move) begin
                stream_count <= stream_count + 1'b1;
                if (stream_count == LastCell) begin
                    stream_open <= 1'b0;
                    stream_cut  <= 1'b0;
                end
            end
        end
    end

    logic        hazard_cell_valid;
    logic        hazard_cell_ready;
    logic [17:0] hazard_cell_data;
    logic        writer_cell_valid;
    logic        writer_cell_ready;
    logic [17:0] writer_cell_data;

    /* verilator lint_off PINCONNECTEMPTY */
    register_slice #(.WIDTH(18)) hazard_cells (
        .clk        (core_clk),
        .reset      (junction_reset),
        .in_valid   (cell_move),
        .in_ready   (hazard_slot),
        .in_data    (junction_data),
        .out_valid  (hazard_cell_valid),
        .out_ready  (hazard_cell_ready),
        .out_data   (hazard_cell_data),
        .skid_valid (),
        .skid_data  ()
    );

    register_slice #(.WIDTH(18)) writer_cells (
        .clk        (core_clk),
        .reset      (junction_reset),
        .in_valid   (cell_move),
        .in_ready   (writer_slot),
        .in_data    (junction_data),
        .out_valid  (writer_cell_valid),
        .out_ready  (writer_cell_ready),
        .out_data   (writer_cell_data),
        .skid_valid (),
        .skid_data  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic        map_valid;
    logic        map_ready;
    logic [17:0] map_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        hazard_done;
    /* verilator lint_on UNUSEDSIGNAL */

    hazard_unit hazard (
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .frame_start(frame_start),
        .min_valid  (hazard_min_valid),
        .slope_limit(slope_limit),
        .rough_limit(rough_limit),
        .cell_valid (hazard_cell_valid),
        .cell_ready (hazard_cell_ready),
        .cell_data  (hazard_cell_data),
        .map_valid  (map_valid),
        .map_ready  (map_ready),
        .map_data   (map_data),
        .frame_done (hazard_done)
    );

    logic         dem_request_valid;
    logic         dem_request_ready;
    logic         dem_request_write;
    logic [20:0]  dem_request_address;
    logic [17:0]  dem_request_data;
    logic [4:0]   dem_request_length;
    logic         dem_read_valid;
    logic [17:0]  dem_read_data;
    logic         dem_in_reset;
    logic         tile_busy;
    logic         tile_slot;
    logic         fix_valid;
    logic         fix_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]  fix_frame;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [255:0] fix_words;
    /* verilator lint_off UNUSEDSIGNAL */
    logic         fix_done;
    /* verilator lint_on UNUSEDSIGNAL */

    ssd_correlator correlator (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .start              (frame_start),
        .start_frame        (frame_number),
        .start_table_present(frame_table_present),
        .start_incomplete   (frame_flags[1]),
        .start_tile         (frame_tile),
        .start_window_x     (frame_window_x),
        .start_window_y     (frame_window_y),
        .start_extent       (search_extent),
        .start_min_valid    (fix_min_valid),
        .stream_abort       (stream_abort),
        .cell_valid         (cell_move),
        .cell_word          (junction_data),
        .dem_request_valid  (dem_request_valid),
        .dem_request_ready  (dem_request_ready),
        .dem_request_write  (dem_request_write),
        .dem_request_address(dem_request_address),
        .dem_request_data   (dem_request_data),
        .dem_request_length (dem_request_length),
        .dem_read_valid     (dem_read_valid),
        .dem_read_data      (dem_read_data),
        .dem_in_reset       (dem_in_reset),
        .tile_busy          (tile_busy),
        .tile_slot          (tile_slot),
        .fix_valid          (fix_valid),
        .fix_ready          (fix_ready),
        .fix_frame          (fix_frame),
        .fix_words          (fix_words),
        .fix_done           (fix_done)
    );

    logic        archive_request_valid;
    logic        archive_request_ready;
    logic [20:0] archive_request_address;
    logic [17:0] archive_request_data;
    logic        archive_request_fence;
    logic        archive_write_acknowledge;
    logic        archive_in_reset;

    result_writer writer (
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .cell_valid              (writer_cell_valid),
        .cell_ready              (writer_cell_ready),
        .cell_data               (writer_cell_data),
        .frame_valid             (record_held),
        .frame_taken             (frame_taken),
        .frame_number            (held_number),
        .frame_flags             ({2'b0, held_flags}),
        .frame_accepted          (held_accepted),
        .frame_dropped           (held_dropped),
        .map_valid               (map_valid),
        .map_ready               (map_ready),
        .map_data                (map_data),
        .fix_valid               (fix_valid),
        .fix_ready               (fix_ready),
        .fix_words               (fix_words),
        .client_request_valid    (archive_request_valid),
        .client_request_ready    (archive_request_ready),
        .client_request_address  (archive_request_address),
        .client_request_data     (archive_request_data),
        .client_request_fence    (archive_request_fence),
        .client_write_acknowledge(archive_write_acknowledge),
        .client_in_reset         (archive_in_reset),
        .frame_done              (frame_done),
        .done_frame              (done_frame),
        .done_flags              (done_flags),
        .done_fix                (done_fix)
    );

    // tile lock markers travel in the strip request queue, in order with the
    // reads, because a lock taken from the fix level alone would let a host
    // write reach a tile between the lock and the first strip read
    logic        strip_locked;
    logic        strip_marker;
    logic        strip_request_valid;
    logic        strip_request_ready;
    logic [20:0] strip_request_address;
    logic        strip_fix_begin;
    logic        strip_fix_end;

    assign strip_marker          = tile_busy != strip_locked;
    assign strip_fix_begin       = strip_marker && tile_busy;
    assign strip_fix_end         = strip_marker && !tile_busy;
    assign strip_request_valid   = strip_marker || dem_request_valid;
    assign strip_request_address = strip_marker ? {tile_slot, 20'd0} : dem_request_address;
    assign dem_request_ready     = !strip_marker && strip_request_ready;

    always_ff @(posedge core_clk or posedge junction_reset) begin
        if (junction_reset)                           strip_locked <= 1'b0;
        else if (strip_marker && strip_request_ready) strip_locked <= tile_busy;
    end

    // srams
    logic [1:0]        host_request_valid;
    logic [1:0]        host_request_ready;
    logic [1:0]        host_request_read;
    logic [1:0][20:0]  host_request_address;
    logic [1:0][17:0]  host_request_data;
    logic [1:0]        host_read_flush;
    logic [1:0]        host_read_valid;
    logic [1:0]        host_read_ready;
    logic [1:0][17:0]  host_read_data;
    logic [1:0]        host_refused;

    // The lane state for the status byte is formed on the acc clock, so the
    // synchronizer in the quad-SPI target sees one flop and not two domains.
    logic lane_down;

    always_ff @(posedge acc_clk or posedge acc_board_reset) begin
        if (acc_board_reset) lane_down <= 1'b1;
        else                 lane_down <= lane_reset_at_acc || !lane_clock_present;
    end

    qspi_target host (
        .qspi_sck            (host_sck),
        .qspi_cs_n           (host_cs_n),
        .qspi_reset          (qspi_reset),
        .qspi_board_reset    (qspi_board_reset),
        .qspi_admit          (qspi_admit),
        .io_in               (host_io_in),
        .io_out              (host_io_out),
        .io_oe               (host_io_oe),
        .io_clear            (host_io_clear),
        .core_reset          (core_reset),
        .acc_reset           (acc_reset),
        .lane_down           (lane_down),
        .register_reset      (register_reset),
        .irq_pending         (irq_pending),
        .register_request    (register_request),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_acknowledge(register_acknowledge),
        .register_refused    (register_refused),
        .register_read_data  (register_read_data),
        .status_read_done    (status_read_done),
        .sram_clk            (sram_clk),
        .sram_reset          ({sram_b_reset, sram_a_reset}),
        .host_request_valid  (host_request_valid),
        .host_request_ready  (host_request_ready),
        .host_request_read   (host_request_read),
        .host_request_address(host_request_address),
        .host_request_data   (host_request_data),
        .host_read_flush     (host_read_flush),
        .host_read_valid     (host_read_valid),
        .host_read_ready     (host_read_ready),
        .host_read_data      (host_read_data),
        .host_refused        (host_refused)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic strip_write_acknowledge;
    logic archive_read_valid;
    logic [17:0] archive_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_controller #(.CLIENT_SET(0)) sram_a (
        .sram_clk                (sram_clk),
        .sram_reset              (sram_a_reset),
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .host_request_valid      (host_request_valid[0]),
        .host_request_ready      (host_request_ready[0]),
        .host_request_read       (host_request_read[0]),
        .host_request_address    (host_request_address[0]),
        .host_request_data       (host_request_data[0]),
        .host_read_flush         (host_read_flush[0]),
        .host_read_valid         (host_read_valid[0]),
        .host_read_ready         (host_read_ready[0]),
        .host_read_data          (host_read_data[0]),
        .host_refused            (host_refused[0]),
        .client_request_valid    (strip_request_valid),
        .client_request_ready    (strip_request_ready),
        .client_request_address  (strip_request_address),
        .client_request_length   (dem_request_length),
        .client_request_fix_begin(strip_fix_begin),
        .client_request_fix_end  (strip_fix_end),
        .client_request_data     (dem_request_data),
        .client_request_fence    (dem_request_write),
        .client_read_valid       (dem_read_valid),
        .client_read_data        (dem_read_data),
        .client_write_acknowledge(strip_write_acknowledge),
        .client_in_reset         (dem_in_reset),
        .out_addr                (sram_a_out_addr),
        .out_cke_n               (sram_a_out_cke_n),
        .out_ce_n                (sram_a_out_ce_n),
        .out_we_n                (sram_a_out_we_n),
        .out_adv_ld_n            (sram_a_out_adv_ld_n),
        .out_oe_n                (sram_a_out_oe_n),
        .out_zz                  (sram_a_out_zz),
        .out_bw_n                (sram_a_out_bw_n),
        .out_dq                  (sram_a_out_dq),
        .dq_oe                   (sram_a_dq_oe),
        .in_dq                   (sram_a_in_dq)
    );

    sram_controller #(.CLIENT_SET(1)) sram_b (
        .sram_clk                (sram_clk),
        .sram_reset              (sram_b_reset),
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .host_request_valid      (host_request_valid[1]),
        .host_request_ready      (host_request_ready[1]),
        .host_request_read       (host_request_read[1]),
        .host_request_address    (host_request_address[1]),
        .host_request_data       (host_request_data[1]),
        .host_read_flush         (host_read_flush[1]),
        .host_read_valid         (host_read_valid[1]),
        .host_read_ready         (host_read_ready[1]),
        .host_read_data          (host_read_data[1]),
        .host_refused            (host_refused[1]),
        .client_request_valid    (archive_request_valid),
        .client_request_ready    (archive_request_ready),
        .client_request_address  (archive_request_address),
        .client_request_length   (5'd1),
        .client_request_fix_begin(1'b0),
        .client_request_fix_end  (1'b0),
        .client_request_data     (archive_request_data),
        .client_request_fence    (archive_request_fence),
        .client_read_valid       (archive_read_valid),
        .client_read_data        (archive_read_data),
        .client_write_acknowledge(archive_write_acknowledge),
        .client_in_reset         (archive_in_reset),
        .out_addr                (sram_b_out_addr),
        .out_cke_n               (sram_b_out_cke_n),
        .out_ce_n                (sram_b_out_ce_n),
        .out_we_n                (sram_b_out_we_n),
        .out_adv_ld_n            (sram_b_out_adv_ld_n),
        .out_oe_n                (sram_b_out_oe_n),
        .out_zz                  (sram_b_out_zz),
        .out_bw_n                (sram_b_out_bw_n),
        .out_dq                  (sram_b_out_dq),
        .dq_oe                   (sram_b_dq_oe),
        .in_dq                   (sram_b_in_dq)
    );

endmodule

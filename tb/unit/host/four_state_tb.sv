`timescale 1ns/1ps

// Four-state run in Icarus Verilog: every input is held at a known value,
// the resets are released, and no control output may be unknown afterwards.
module four_state_tb;

    logic core_clk = 1'b0, acc_clk = 1'b0, lane_clk = 1'b0, sram_clk = 1'b0;
    always #4.444 core_clk = !core_clk;
    always #6.667 acc_clk  = !acc_clk;
    always #3.125 lane_clk = !lane_clk;
    always #4.0   sram_clk = !sram_clk;

    // the reset rises at 1 ns, so that asynchronous resets see an edge
    logic reset = 1'b0;
    initial #1 reset = 1'b1;
    logic qspi_sck = 1'b0, qspi_cs_n = 1'b1;

    // quad-spi target
    logic [3:0]       io_out;
    logic             io_oe, io_clear;
    logic             register_request, register_write, status_read_done;
    logic [23:0]      register_address;
    logic [31:0]      register_write_data;
    logic             register_acknowledge, register_refused;
    logic [31:0]      register_read_data;
    logic [1:0]       host_request_valid, host_request_read, host_read_ready;
    logic [1:0][20:0] host_request_address;
    logic [1:0][17:0] host_request_data;

    qspi_target target (
        .qspi_sck, .qspi_cs_n, .qspi_reset(reset), .qspi_board_reset(reset), .qspi_admit(1'b0), .io_in(4'hF), .io_out, .io_oe, .io_clear,
        .core_reset(reset), .acc_reset(reset), .lane_down(reset), .register_reset(reset), .irq_pending(1'b0),
        .register_request, .register_write, .register_address, .register_write_data,
        .register_acknowledge, .register_refused, .register_read_data, .status_read_done,
        .sram_clk, .sram_reset({reset, reset}),
        .host_request_valid, .host_request_ready(2'b11), .host_request_read, .host_request_address,
        .host_request_data, .host_read_flush(2'b00), .host_read_valid(2'b00), .host_read_ready,
        .host_read_data('0), .host_refused(2'b00)
    );

    // register file
    logic        soft_reset_lane, soft_reset_acc, soft_reset_core, soft_reset_sram_a, soft_reset_sram_b, soft_reset_qspi;
    logic [6:0]  hazard_min_valid;
    logic [11:0] slope_limit, rough_limit;
    logic [12:0] fix_min_valid;
    logic [7:0]  search_extent;
    logic        irq, irq_pending;
    logic        acc_run;
    logic [5:0]  acc_lane_enable;
    logic [29:0] acc_frame_period, acc_frame_origin;
    logic        commit_request, commit_tile;
    logic [15:0] commit_frame;
    logic [29:0] commit_t0;
    logic [4:0]  commit_spacing_log2;
    logic [3:0]  commit_count;
    logic [9:0]  commit_window_x, commit_window_y;
    logic [257:0] pose_read_data;

    register_file registers (
        .core_clk, .register_reset(reset),
        .register_request, .register_write, .register_address, .register_write_data,
        .register_acknowledge, .register_refused, .register_read_data, .status_read_done,
        .soft_reset_lane, .soft_reset_acc, .soft_reset_core, .soft_reset_sram_a, .soft_reset_sram_b, .soft_reset_qspi,
        .hazard_min_valid, .slope_limit, .rough_limit, .fix_min_valid, .search_extent, .irq, .irq_pending,
        .acc_clk, .acc_board_reset(reset), .acc_run, .acc_lane_enable, .acc_frame_period, .acc_frame_origin,
        .lane_clock_present(1'b0), .lanes_relocking(1'b0), .lane_framed(6'd0), .lane_barred(6'd0),
        .engine_time(30'd0), .time_offset(16'd0), .last_decided(16'd0),
        .accepted_event(6'd0), .drop_event(8'd0), .frame_closed_event(1'b0), .offset_changed_event(1'b0),
        .lane_clk, .lane_board_reset(reset), .slot_error_event(6'd0), .marker_failure_event(6'd0),
        .unlocked_drop_event(6'd0),
        .synthetic_marker_event(6'd0), .merge_overflow_event(1'b0),
        .commit_request, .commit_frame, .commit_t0, .commit_spacing_log2, .commit_count, .commit_tile,
        .commit_window_x, .commit_window_y, .commit_acknowledge(1'b0), .commit_accepted(1'b0), .commit_slot(2'd0),
        .pose_read_enable(1'b0), .pose_read_address(5'd0), .pose_read_data,
        .frame_done(1'b0), .done_frame(16'd0), .done_flags(16'd0), .done_fix(256'd0)
    );

    // result writer
    logic         cell_ready, frame_taken, map_ready, fix_ready;
    logic         client_request_valid, client_request_fence;
    logic [20:0]  client_request_address;
    logic [17:0]  client_request_data;
    logic         frame_done;
    logic [15:0]  done_frame, done_flags;
    logic [255:0] done_fix;

    result_writer writer (
        .core_clk, .core_reset(reset),
        .cell_valid(1'b0), .cell_ready, .cell_data(18'd0),
        .frame_valid(1'b0), .frame_taken, .frame_number(16'd0), .frame_flags(16'd0),
        .frame_accepted(32'd0), .frame_dropped(32'd0),
        .map_valid(1'b0), .map_ready, .map_data(18'd0),
        .fix_valid(1'b0), .fix_ready, .fix_words(256'd0),
        .client_request_valid, .client_request_ready(1'b0), .client_request_address,
        .client_request_data, .client_request_fence,
        .client_write_acknowledge(1'b0), .client_in_reset(1'b0),
        .frame_done, .done_frame, .done_flags, .done_fix
    );

    int errors = 0;

    task automatic expect_known(input string name, input logic [63:0] value);
        if ($isunknown(value)) begin
            errors++;
            $display("ERROR %s is unknown: %b", name, value);
        end
    endtask

    initial begin
        #200 reset = 1'b0;
        #2000;
        expect_known("io_oe", io_oe);
        expect_known("io_clear", io_clear);
        expect_known("register_request", register_request);
        expect_known("status_read_done", status_read_done);
        expect_known("host_request_valid", host_request_valid);
        expect_known("host_read_ready", host_read_ready);
        expect_known("register_acknowledge", register_acknowledge);
        expect_known("register_refused", register_refused);
        expect_known("soft resets", {soft_reset_lane, soft_reset_acc, soft_reset_core, soft_reset_sram_a,
                                     soft_reset_sram_b, soft_reset_qspi});
        expect_known("core configuration", {hazard_min_valid, slope_limit, rough_limit, fix_min_valid, search_extent});
        expect_known("irq", {irq, irq_pending});
        expect_known("acc configuration", {acc_run, acc_lane_enable, acc_frame_period});
        expect_known("acc frame origin", acc_frame_origin);
        expect_known("commit_request", commit_request);
        expect_known("cell_ready", cell_ready);
        expect_known("frame_taken", frame_taken);
        expect_known("map_ready", map_ready);
        expect_known("fix_ready", fix_ready);
        expect_known("client_request_valid", {client_request_valid, client_request_fence});
        expect_known("frame_done", frame_done);
        $display("four_state_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "four_state_tb failed");
        $finish;
    end

endmodule

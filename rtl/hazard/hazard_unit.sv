module hazard_unit #(
    parameter int FOOTPRINT = 9
) (
    input  logic        core_clk,
    input  logic        core_reset,

    // frame configuration, taken with the strobe
    input  logic        frame_start,
    input  logic [6:0]  min_valid,
    input  logic [11:0] slope_limit,
    input  logic [11:0] rough_limit,

    // finished cells
    input  logic        cell_valid,
    output logic        cell_ready,
    input  logic [17:0] cell_data,

    // map words
    output logic        map_valid,
    input  logic        map_ready,
    output logic [17:0] map_data,

    output logic        frame_done
);

    import hazard_pkg::*;

    localparam int Lines         = FOOTPRINT - 1;
    localparam int MapSide       = 129 - FOOTPRINT;
    localparam int Footprints    = MapSide * MapSide;
    localparam int QueueDepth    = 512;
    localparam int QueueBits     = 9;

    if (FOOTPRINT % 2 == 0 || FOOTPRINT < 3 || FOOTPRINT > 15) begin : footprint_check
        $error("hazard_unit: FOOTPRINT must be odd, 3 to 15");
    end

    logic clk;

    assign clk = core_clk;

    // local resets
    // The frame control, the window sums, the fit and the result queue each
    // take a registered copy of core_reset of their own, so that no reset net
    // spans the unit. All copies leave reset in the same clock, one after
    // core_reset, and cell_ready stays low until then.
    logic control_reset, window_reset, fit_reset, queue_reset;

    reset_copy control_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(control_reset));
    reset_copy window_copy  (.clk(core_clk), .reset_in(core_reset), .reset_out(window_reset));
    reset_copy fit_copy     (.clk(core_clk), .reset_in(core_reset), .reset_out(fit_reset));
    reset_copy queue_copy   (.clk(core_clk), .reset_in(core_reset), .reset_out(queue_reset));

    // frame control
    logic        start_pending;
    logic [6:0]  pending_min_valid;
    logic [11:0] pending_slope_limit, pending_rough_limit;
    logic        frame_active;
    logic        input_open;
    logic [6:0]  frame_min_valid;
    logic [11:0] frame_slope_limit, frame_rough_limit;

    logic [6:0]  column, row;
    logic        take, last_cell, opening;
    logic        footprint_taken, footprint_left, footprint_left_late, last_footprint;
    logic [QueueBits:0] reserved, reserved_next;
    logic        room;
    logic        input_open_next;

    assign take            = cell_valid && cell_ready;
    assign last_cell       = take && column == 7'd127 && row == 7'd127;
    assign opening         = start_pending && !frame_active;
    assign footprint_taken = take && column >= 7'(Lines) && row >= 7'(Lines);
    assign input_open_next = (input_open && !last_cell) || opening;
    assign reserved_next   = reserved + (QueueBits+1)'(footprint_taken) - (QueueBits+1)'(footprint_left_late);

    always_ff @(posedge clk or posedge control_reset) begin
        if (control_reset) begin
            start_pending       <= 1'b0;
            frame_active        <= 1'b0;
            input_open          <= 1'b0;
            reserved            <= '0;
            footprint_left_late <= 1'b0;
            room                <= 1'b0;
            cell_ready          <= 1'b0;
            frame_done          <= 1'b0;
        end else begin
            // a strobe during a frame waits until the map is out
            if (frame_start)  start_pending <= 1'b1;
            else if (opening) start_pending <= 1'b0;

            if (opening)                               frame_active <= 1'b1;
            else if (footprint_left && last_footprint) frame_active <= 1'b0;

            input_open <= input_open_next;
            frame_done <= footprint_left && last_footprint;

            // a result is released from the count a clock after it leaves,
            // which only holds the count one high for that clock
            footprint_left_late <= footprint_left;
            reserved            <= reserved_next;

            // At most one cell every two clocks, and only with room for its
            // result. room is a clock late, during which one more cell can be
            // taken, so it keeps two entries spare.
            room       <= reserved < (QueueBits+1)'(QueueDepth - 2);
            cell_ready <= input_open_next && !take && room;
        end
    end

    // limits and cell position, taken at the strobe and at the frame opening
    always_ff @(posedge clk) begin
        if (frame_start) begin
            pending_min_valid   <= min_valid;
            pending_slope_limit <= slope_limit;
            pending_rough_limit <= rough_limit;
        end

        if (opening) begin
            frame_min_valid   <= pending_min_valid;
            frame_slope_limit <= pending_slope_limit;
            frame_rough_limit <= pending_rough_limit;
            column            <= '0;
            row               <= '0;
        end

        if (take) begin
            column <= column + 1'b1;
            if (column == 7'd127) row <= row + 1'b1;
        end
    end

    // window sums and plane fit
    logic footprint_valid;
    logic signed [count_bits(FOOTPRINT):0]       count;
    logic signed [position_bits(FOOTPRINT)-1:0]  sum_x, sum_y;
    logic signed [square_bits(FOOTPRINT):0]      sum_xx, sum_yy;
    logic signed [cross_bits(FOOTPRINT)-1:0]     sum_xy;
    logic signed [elevation_bits(FOOTPRINT)-1:0] sum_z;
    logic signed [moment_bits(FOOTPRINT)-1:0]    sum_xz, sum_yz;
    logic signed [energy_bits(FOOTPRINT):0]      sum_zz;

    hazard_window #(.FOOTPRINT(FOOTPRINT)) window (
        .clk, .reset(window_reset),
        .take, .cell_data, .column, .row,
        .footprint_valid, .count, .sum_x, .sum_y, .sum_xx, .sum_yy, .sum_xy, .sum_z, .sum_xz, .sum_yz, .sum_zz
    );

    logic        result_valid;
    logic [16:0] result_word0;
    logic [11:0] result_roughness;

    hazard_fit #(.FOOTPRINT(FOOTPRINT)) fit (
        .clk, .reset(fit_reset),
        .min_valid(frame_min_valid), .slope_limit(frame_slope_limit), .rough_limit(frame_rough_limit),
        .footprint_valid, .count, .sum_x, .sum_y, .sum_xx, .sum_yy, .sum_xy, .sum_z, .sum_xz, .sum_yz, .sum_zz,
        .result_valid, .word0(result_word0), .roughness(result_roughness)
    );

    // result queue, word0 bits 16:0 and the roughness
    localparam int EntryBits = 17 + 12;

    (* no_rw_check *) logic [EntryBits-1:0] queue [QueueDepth];

    logic [QueueBits:0]   write_pointer, read_pointer;
    logic [EntryBits-1:0] queue_out;
    logic                 queue_filled;
    logic                 queue_has, read_queue, load_output;
    logic                 output_second;
    logic [16:0]          output_word0;
    logic [11:0]          output_roughness;
    logic [15:0]          footprints_out;

    assign queue_has      = write_pointer != read_pointer;
    assign footprint_left = map_valid && map_ready && output_second;
    assign load_output    = queue_filled && (!map_valid || footprint_left);
    assign read_queue     = queue_has && (!queue_filled || load_output);
    assign last_footprint = footprints_out == 16'(Footprints - 1);

    always_ff @(posedge clk) begin
        if (result_valid) queue[write_pointer[QueueBits-1:0]] <= {result_word0, result_roughness};
        if (read_queue)   queue_out <= queue[read_pointer[QueueBits-1:0]];
    end

    always_ff @(posedge clk or posedge queue_reset) begin
        if (queue_reset) begin
            write_pointer  <= '0;
            read_pointer   <= '0;
            queue_filled   <= 1'b0;
            map_valid      <= 1'b0;
            output_second  <= 1'b0;
            footprints_out <= '0;
        end else begin
            if (result_valid) write_pointer <= write_pointer + 1'b1;
            if (read_queue)   read_pointer  <= read_pointer + 1'b1;

            if (read_queue)       queue_filled <= 1'b1;
            else if (load_output) queue_filled <= 1'b0;

            if (load_output) begin
                map_valid     <= 1'b1;
                output_second <= 1'b0;
            end else if (map_valid && map_ready) begin
                map_valid     <= !output_second;
                output_second <= !output_second;
            end

            if (footprint_left) footprints_out <= last_footprint ? '0 : footprints_out + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_output) begin
            output_word0     <= queue_out[EntryBits-1:12];
            output_roughness <= queue_out[11:0];
        end
    end

    assign map_data = output_second ? {6'b0, output_roughness} : {1'b0, output_word0};

endmodule

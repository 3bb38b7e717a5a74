module grid_accumulator (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_clk,
    input  logic        core_reset,

    input  logic        write_valid,
    input  logic        write_bank,
    input  logic [13:0] write_cell,
    input  logic [15:0] write_elevation,
    input  logic [1:0]  geometry_busy,
    input  logic        geometry_drop,
    input  logic        geometry_drop_bank,

    input  logic        close_valid,
    output logic        close_ready,
    input  logic [15:0] close_frame,
    input  logic [13:0] close_flags,
    input  logic        close_table_present,
    input  logic        close_tile,
    input  logic [9:0]  close_window_x,
    input  logic [9:0]  close_window_y,
    input  logic [31:0] close_accepted,
    input  logic [31:0] close_dropped,

    output logic [1:0]  bank_busy,
    output logic        banks_clear,

    output logic        cell_valid,
    input  logic        cell_ready,
    output logic [17:0] cell_data,
    output logic        frame_valid,
    input  logic        frame_acknowledge,
    output logic [15:0] frame_number,
    output logic [13:0] frame_flags,
    output logic        frame_table_present,
    output logic        frame_tile,
    output logic [9:0]  frame_window_x,
    output logic [9:0]  frame_window_y,
    output logic [31:0] frame_accepted,
    output logic [31:0] frame_dropped
);

    localparam logic [11:0] COUNT_FULL = 12'd4095;
    localparam logic [27:0] SUM_SATURATED = '1;
    localparam int RECORD_SETTLE = 8;
    localparam int QUOTIENT_BITS = 16;
    localparam int COLUMNS = 5;
    localparam int COLUMN_BITS = 40 / COLUMNS;

    // an empty cell has sum 0, so a zero count with any sum bit set is saturated
    function automatic logic [39:0] accumulate(input logic [39:0] word, input logic [15:0] elevation);
        if (word[39:28] == 12'd0 && word[0]) return word;
        if (word[39:28] == COUNT_FULL) return {12'd0, SUM_SATURATED};
        return {word[39:28] + 12'd1, word[27:0] + {12'd0, elevation}};
    endfunction

    // clear of both banks after reset, both ports writing
    logic        clearing;
    logic [12:0] clear_cell;

    wire clearing_next = clearing && clear_cell != 13'h1FFF;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            clearing <= 1'b1;
            clear_cell <= '0;
        end else if (clearing) begin
            clear_cell <= clear_cell + 13'd1;
            clearing <= clearing_next;
        end
    end

    assign banks_clear = !clearing;

    // read-modify-write pipeline
    logic        stage_a_valid;
    logic        stage_a_bank;
    logic [13:0] stage_a_cell;
    logic [15:0] stage_a_elevation;
    logic        stage_b_valid;
    logic        stage_b_bank;
    logic [13:0] stage_b_cell;
    logic [15:0] stage_b_elevation;
    logic        stage_c_valid;
    logic        stage_c_bank;
    logic [13:0] stage_c_cell;
    logic [15:0] stage_c_elevation;
    logic [39:0] stage_c_read;
    logic [4:0]  stage_c_source;
    logic        stage_d_valid;
    logic        stage_d_bank;
    logic [13:0] stage_d_cell;
    logic [39:0] stage_d_word;
    logic        stage_e_valid;
    logic        stage_e_bank;
    logic [13:0] stage_e_cell;
    logic [39:0] stage_e_word;
    logic        stage_f_valid;
    logic        stage_f_bank;
    logic [13:0] stage_f_cell;
    logic [39:0] stage_f_word;
    logic [39:0] stage_g_word;

    logic [1:0][39:0] port_a_data;

    // old word from stage d, e, f or g, else the registered read
    logic [39:0] merge_old;

    always_comb begin
        for (int i = 0; i < 40; i++) begin
            merge_old[i] = (stage_c_source[0] && stage_d_word[i]) || (stage_c_source[1] && stage_e_word[i]) ||
                           (stage_c_source[2] && stage_f_word[i]) || (stage_c_source[3] && stage_g_word[i]) ||
                           (stage_c_source[4] && stage_c_read[i]);
        end
    end

    wire [39:0] merge_new = accumulate(merge_old, stage_c_elevation);
    wire        merge_saturates = stage_c_valid && merge_old[39:28] == COUNT_FULL;

    function automatic logic same_cell(input logic valid_a, input logic bank_a, input logic [13:0] cell_a,
                                       input logic valid_b, input logic bank_b, input logic [13:0] cell_b);
        return valid_a && valid_b && bank_a == bank_b && cell_a == cell_b;
    endfunction

    wire b_meets_c = same_cell(stage_b_valid, stage_b_bank, stage_b_cell, stage_c_valid, stage_c_bank, stage_c_cell);
    wire b_meets_d = same_cell(stage_b_valid, stage_b_bank, stage_b_cell, stage_d_valid, stage_d_bank, stage_d_cell);
    wire b_meets_e = same_cell(stage_b_valid, stage_b_bank, stage_b_cell, stage_e_valid, stage_e_bank, stage_e_cell);
    wire b_meets_f = same_cell(stage_b_valid, stage_b_bank, stage_b_cell, stage_f_valid, stage_f_bank, stage_f_cell);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage_a_valid <= 1'b0;
            stage_a_bank <= 1'b0;
            stage_a_cell <= '0;
            stage_a_elevation <= '0;
            stage_b_valid <= 1'b0;
            stage_b_bank <= 1'b0;
            stage_b_cell <= '0;
            stage_b_elevation <= '0;
            stage_c_valid <= 1'b0;
            stage_c_bank <= 1'b0;
            stage_c_cell <= '0;
            stage_c_elevation <= '0;
            stage_c_read <= '0;
            stage_c_source <= '0;
            stage_d_valid <= 1'b0;
            stage_d_bank <= 1'b0;
            stage_d_cell <= '0;
            stage_d_word <= '0;
            stage_e_valid <= 1'b0;
            stage_e_bank <= 1'b0;
            stage_e_cell <= '0;
            stage_e_word <= '0;
            stage_f_valid <= 1'b0;
            stage_f_bank <= 1'b0;
            stage_f_cell <= '0;
            stage_f_word <= '0;
            stage_g_word <= '0;
        end else begin
            stage_a_valid <= write_valid && !clearing;
            stage_a_bank <= write_bank;
            stage_a_cell <= write_cell;
            stage_a_elevation <= write_elevation;

            stage_b_valid <= stage_a_valid;
            stage_b_bank <= stage_a_bank;
            stage_b_cell <= stage_a_cell;
            stage_b_elevation <= stage_a_elevation;

            stage_c_valid <= stage_b_valid;
            stage_c_bank <= stage_b_bank;
            stage_c_cell <= stage_b_cell;
            stage_c_elevation <= stage_b_elevation;

            // The block RAM output is registered before the merge and the source is
            // chosen here, a clock early, so the merge loop is one mux and the add.
            stage_c_read <= port_a_data[stage_b_bank];
            stage_c_source <= {!b_meets_c && !b_meets_d && !b_meets_e && !b_meets_f,
                               !b_meets_c && !b_meets_d && !b_meets_e && b_meets_f,
                               !b_meets_c && !b_meets_d && b_meets_e, !b_meets_c && b_meets_d, b_meets_c};

            stage_d_valid <= stage_c_valid;
            stage_d_bank <= stage_c_bank;
            stage_d_cell <= stage_c_cell;
            stage_d_word <= merge_new;

            stage_e_valid <= stage_d_valid;
            stage_e_bank <= stage_d_bank;
            stage_e_cell <= stage_d_cell;
            stage_e_word <= stage_d_word;

            stage_f_valid <= stage_e_valid;
            stage_f_bank <= stage_e_bank;
            stage_f_cell <= stage_e_cell;
            stage_f_word <= stage_e_word;

            stage_g_word <= stage_f_word;
        end
    end

    // resets of the finished-cell stream, so that both sides of the FIFO restart together
    logic stream_reset;
    logic core_stream_reset;

    reset_sync stream_reset_sync (.clk(clk), .reset_in(reset || core_reset), .reset_out(stream_reset));
    reset_sync core_stream_reset_sync (.clk(core_clk), .reset_in(reset || core_reset), .reset_out(core_stream_reset));

    // closed frames in close order, each held until its bank is released
    typedef struct packed {
        logic [15:0] frame;
        logic [13:0] flags;
        logic        table_present;
        logic        tile;
        logic [9:0]  window_x;
        logic [9:0]  window_y;
        logic [31:0] accepted;
        logic [31:0] dropped;
    } close_record_t;

    // each bank can fall one frame behind, so four closes can wait at most
    close_record_t [3:0] queue;
    logic [2:0]          queue_count;
    logic                release_bank;

    wire push = close_valid && close_ready;
    assign close_ready = (queue_count != 3'd4) && !clearing && !reset;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            queue <= '0;
            queue_count <= '0;
        end else begin
            if (release_bank) begin
                for (int n = 0; n < 3; n++) queue[n] <= queue[n + 1];
            end
            if (push) begin
                queue[2'(queue_count - {2'b0, release_bank})] <= {close_frame, close_flags, close_table_present,
                                                                  close_tile, close_window_x, close_window_y,
                                                                  close_accepted, close_dropped};
            end
            queue_count <= queue_count + {2'b0, push} - {2'b0, release_bank};
        end
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_busy[b] = 1'b0;
            for (int n = 0; n < 4; n++) begin
                if (3'(n) < queue_count && queue[n].frame[0] == b[0]) bank_busy[b] = 1'b1;
            end
        end
    end

    // figures of the frame in each bank
    logic [1:0][31:0] geometry_drops;
    logic [1:0]       saturated_seen;

    // hand-off once stages a to d and the geometry hold no return of the bank
    logic        passing;
    logic        pass_bank;
    logic        request;
    logic        record_written;
    logic        acknowledge_seen;
    logic        discarding;
    logic [3:0]  settle;
    logic [14:0] read_cell;

    wire head_bank = queue[0].frame[0];
    wire handoff = (queue_count != 3'd0) && !passing && !clearing && !stream_reset && !request &&
                   !record_written && !acknowledge_seen && !geometry_busy[head_bank] &&
                   !(stage_a_valid && stage_a_bank == head_bank) && !(stage_b_valid && stage_b_bank == head_bank) &&
                   !(stage_c_valid && stage_c_bank == head_bank) && !(stage_d_valid && stage_d_bank == head_bank);

    sync_bits #(.WIDTH(1), .STAGES(2)) acknowledge_sync (
        .clk(clk), .reset(stream_reset), .data_in(frame_acknowledge), .data_out(acknowledge_seen)
    );

    sync_bits #(.WIDTH(1), .STAGES(2)) request_sync (
        .clk(core_clk), .reset(core_stream_reset), .data_in(request), .data_out(frame_valid)
    );

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            geometry_drops <= '0;
            saturated_seen <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (handoff && head_bank == b[0]) begin
                    geometry_drops[b] <= '0;
                    saturated_seen[b] <= 1'b0;
                end else begin
                    if (geometry_drop && geometry_drop_bank == b[0]) geometry_drops[b] <= geometry_drops[b] + 32'd1;
                    if (merge_saturates && stage_c_bank == b[0]) saturated_seen[b] <= 1'b1;
                end
            end
        end
    end

    // frame record, held for the core until it acknowledges
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            frame_number <= '0;
            frame_flags <= '0;
            frame_table_present <= 1'b0;
            frame_tile <= 1'b0;
            frame_window_x <= '0;
            frame_window_y <= '0;
            frame_accepted <= '0;
            frame_dropped <= '0;
        end else if (handoff) begin
            frame_number <= queue[0].frame;
            frame_flags <= queue[0].flags | {9'd0, saturated_seen[head_bank], 4'd0};
            frame_table_present <= queue[0].table_present;
            frame_tile <= queue[0].tile;
            frame_window_x <= queue[0].window_x;
            frame_window_y <= queue[0].window_y;
            frame_accepted <= queue[0].accepted - geometry_drops[head_bank];
            frame_dropped <= queue[0].dropped + geometry_drops[head_bank];
        end
    end

    // The request rises a clock after the record and falls at once with either
    // reset, so the core never takes a record that is still changing or stale.
    always_ff @(posedge clk or posedge stream_reset) begin
        if (stream_reset) begin
            request <= 1'b0;
            record_written <= 1'b0;
        end else begin
            record_written <= handoff;
            if (record_written)        request <= 1'b1;
            else if (acknowledge_seen) request <= 1'b0;
        end
    end

    // finisher pass, raster order on port a, each cell cleared on port b an advancing clock after its read
    logic        fifo_ready;
    logic        finished_valid;
    logic [17:0] finished_word;
    logic        fetched_valid;
    logic [13:0] fetched_cell;
    logic        fetched_last;
    logic        read_issued;
    logic [39:0] read_held;
    logic        loaded_valid;
    logic [39:0] loaded_word;

    wire advance = !finished_valid || fifo_ready || discarding;
    wire issue = passing && (settle == 4'd0) && !read_cell[14] && advance;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            passing <= 1'b0;
            pass_bank <= 1'b0;
            settle <= '0;
            read_cell <= '0;
            fetched_valid <= 1'b0;
            fetched_cell <= '0;
            fetched_last <= 1'b0;
            read_issued <= 1'b0;
            read_held <= '0;
            loaded_valid <= 1'b0;
            loaded_word <= '0;
        end else begin
            if (handoff) begin
                passing <= 1'b1;
                pass_bank <= head_bank;
                settle <= 4'(RECORD_SETTLE);
                read_cell <= '0;
            end else if (settle != 4'd0) begin
                settle <= settle - 4'd1;
            end
            if (issue) read_cell <= read_cell + 15'd1;

            // Port A reads on every clock, so its output is good only in the clock
            // after a read. The word is kept here for a stall that follows.
            read_issued <= issue;
            if (read_issued) read_held <= port_a_data[pass_bank];

            if (advance) begin
                fetched_valid <= issue;
                fetched_cell <= read_cell[13:0];
                fetched_last <= read_cell[13:0] == 14'h3FFF;
                loaded_valid <= fetched_valid;
                loaded_word <= read_issued ? port_a_data[pass_bank] : read_held;
            end
            if (release_bank) passing <= 1'b0;
        end
    end

    assign release_bank = advance && fetched_valid && fetched_last;

    // a reset of either side drops the rest of the pass in progress
    always_ff @(posedge clk or posedge stream_reset) begin
        if (stream_reset) discarding <= 1'b1;
        else if (handoff) discarding <= 1'b0;
    end

    // elevation = (sum + count / 2) / count, one quotient bit per stage
    logic [QUOTIENT_BITS:0]       divide_valid;
    logic [QUOTIENT_BITS:0]       divide_cell_valid;
    logic [QUOTIENT_BITS:0]       divide_saturated;
    logic [QUOTIENT_BITS:0][28:0] divide_remainder;
    logic [QUOTIENT_BITS:0][11:0] divide_count;
    logic [QUOTIENT_BITS:0][15:0] divide_quotient;
    logic [QUOTIENT_BITS-1:0][13:0] divide_trial;

    // below quotient bit i the remainder is under twice the count, so 13 bits decide the bit
    always_comb begin
        for (int k = 0; k < QUOTIENT_BITS; k++) begin
            divide_trial[k] = {1'b0, divide_remainder[k][QUOTIENT_BITS - 1 - k +: 13]} - {2'b00, divide_count[k]};
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            divide_valid <= '0;
            divide_cell_valid <= '0;
            divide_saturated <= '0;
            divide_remainder <= '0;
            divide_count <= '0;
            divide_quotient <= '0;
        end else if (advance) begin
            divide_valid[0] <= loaded_valid;
            divide_cell_valid[0] <= loaded_word[39:28] != 12'd0;
            divide_saturated[0] <= loaded_word[39:28] == 12'd0 && loaded_word[0];
            divide_remainder[0] <= {1'b0, loaded_word[27:0]} + {18'd0, loaded_word[39:29]};
            divide_count[0] <= loaded_word[39:28];
            divide_quotient[0] <= '0;

            for (int k = 0; k < QUOTIENT_BITS; k++) begin
                divide_valid[k + 1] <= divide_valid[k];
                divide_cell_valid[k + 1] <= divide_cell_valid[k];
                divide_saturated[k + 1] <= divide_saturated[k];
                divide_count[k + 1] <= divide_count[k];
                divide_remainder[k + 1] <= divide_remainder[k];
                divide_quotient[k + 1] <= divide_quotient[k];
                if (!divide_trial[k][13]) begin
                    divide_remainder[k + 1][QUOTIENT_BITS - 1 - k +: 13] <= divide_trial[k][12:0];
                    divide_quotient[k + 1][QUOTIENT_BITS - 1 - k] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            finished_valid <= 1'b0;
            finished_word <= '0;
        end else if (advance) begin
            finished_valid <= divide_valid[QUOTIENT_BITS] && !discarding;
            finished_word <= {divide_cell_valid[QUOTIENT_BITS], divide_saturated[QUOTIENT_BITS],
                              divide_cell_valid[QUOTIENT_BITS] ? divide_quotient[QUOTIENT_BITS] : 16'd0};
        end
    end

    async_fifo #(.WIDTH(18), .DEPTH_LOG2(5)) finished_cells (
        .write_clk(clk),
        .write_reset(stream_reset),
        .write_valid(finished_valid),
        .write_ready(fifo_ready),
        .write_data(finished_word),
        .read_clk(core_clk),
        .read_reset(core_stream_reset),
        .read_valid(cell_valid),
        .read_ready(cell_ready),
        .read_data(cell_data)
    );

    // Two banks of 16,384 x 40, each in five columns of eight blocks. Every
    // column has its own select and port b registers, so no net into a block
    // RAM reaches more than one column, and port b is driven from registers only.
    logic [1:0] finishing;

    for (genvar b = 0; b < 2; b++) begin : banks
        assign finishing[b] = passing && pass_bank == b[0];

        for (genvar c = 0; c < COLUMNS; c++) begin : columns
            // no_rw_check lets the memory map to block RAM. A port a read at the
            // edge of a port b write to the same word is never used, because stage
            // g bypasses it and the finisher clears a cell after its read.
            (* no_rw_check *) logic [COLUMN_BITS-1:0] memory [16384];

            // port a, the clear after reset, the finisher or stage a
            logic        a_clearing;
            logic        a_finishing;
            logic [13:0] a_address;

            // The finisher select follows the pass a clock late. Its first read
            // comes RECORD_SETTLE clocks after the hand-off, and a return reaches
            // port a no earlier than the second clock after the release.
            (* keep *) always_ff @(posedge clk or posedge reset) begin
                if (reset) begin
                    a_clearing <= 1'b1;
                    a_finishing <= 1'b0;
                end else begin
                    a_clearing <= clearing_next;
                    a_finishing <= finishing[b];
                end
            end

            assign a_address = a_clearing ? {1'b0, clear_cell} : a_finishing ? read_cell[13:0] : stage_a_cell;

            always_ff @(posedge clk) begin
                if (a_clearing) memory[a_address] <= '0;
                port_a_data[b][c * COLUMN_BITS +: COLUMN_BITS] <= memory[a_address];
            end

            // port b register, loaded from the clear, the finisher or stage d.
            // Each column keeps its own copy of fetched_valid, so that the clear
            // enable is formed beside the column and not once for all ten.
            logic                   b_enable;
            logic [13:0]            b_address;
            logic [COLUMN_BITS-1:0] b_data;
            logic                   fetched_copy;

            (* keep *) always_ff @(posedge clk or posedge reset) begin
                if (reset) begin
                    fetched_copy <= 1'b0;
                    b_enable <= 1'b0;
                    b_address <= '0;
                    b_data <= '0;
                end else begin
                    if (advance) fetched_copy <= issue;
                    b_enable <= clearing || (finishing[b] ? advance && fetched_copy : stage_d_valid && stage_d_bank == b[0]);
                    b_address <= clearing ? {1'b1, clear_cell} : finishing[b] ? fetched_cell : stage_d_cell;
                    b_data <= (clearing || finishing[b]) ? '0 : stage_d_word[c * COLUMN_BITS +: COLUMN_BITS];
                end
            end

            // the port b flops sit beside their block ram, so their paths
            // into it pass a buffer to meet hold with the skew allowance
            logic                   b_enable_held;
            logic [13:0]            b_address_held;
            logic [COLUMN_BITS-1:0] b_data_held;

            hold_buffer #(.WIDTH(15 + COLUMN_BITS)) port_b_hold (
                .data_in({b_enable, b_address, b_data}), .data_out({b_enable_held, b_address_held, b_data_held})
            );

            always_ff @(posedge clk) begin
                if (b_enable_held) memory[b_address_held] <= b_data_held;
            end
        end
    end

endmodule

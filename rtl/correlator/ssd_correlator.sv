module ssd_correlator (
    input  logic         core_clk,
    input  logic         core_reset,

    // frame start, before the frame's first cell
    input  logic         start,
    input  logic [15:0]  start_frame,
    input  logic         start_table_present,
    input  logic         start_incomplete,
    input  logic         start_tile,
    input  logic [9:0]   start_window_x,
    input  logic [9:0]   start_window_y,
    input  logic [7:0]   start_extent,
    input  logic [12:0]  start_min_valid,
    input  logic         stream_abort,

    // finished cells, one transfer per strobe. a saturated cell is not
    // valid, so bit 16 is not needed
    input  logic         cell_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [17:0]  cell_word,
    /* verilator lint_on UNUSEDSIGNAL */

    // sram a read client
    output logic         dem_request_valid,
    input  logic         dem_request_ready,
    output logic         dem_request_write,
    output logic [20:0]  dem_request_address,
    output logic [17:0]  dem_request_data,
    output logic [4:0]   dem_request_length,
    input  logic         dem_read_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [17:0]  dem_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         dem_in_reset,

    // tile slot that a running fix reads
    output logic         tile_busy,
    output logic         tile_slot,

    // fix record, frame record words 8 to 23, in frame order
    output logic         fix_valid,
    input  logic         fix_ready,
    output logic [15:0]  fix_frame,
    output logic [255:0] fix_words,
    output logic         fix_done
);

    localparam logic [2:0] ReasonValid    = 3'd0;
    localparam logic [2:0] ReasonNoTable  = 3'd1;
    localparam logic [2:0] ReasonFewCells = 3'd2;
    localparam logic [2:0] ReasonOutside  = 3'd3;
    localparam logic [2:0] ReasonBusy     = 3'd4;
    localparam logic [2:0] ReasonAborted  = 3'd5;

    localparam logic [9:0] WindowLimit = 10'd768;
    localparam int         Entries     = 4;

    // local resets
    // Every part of the unit takes a registered copy of core_reset of its
    // own, so that no reset net spans the unit. All copies leave reset in the
    // same clock, one after core_reset, and the unit's inputs only act
    // through registers that are held in that clock.
    logic control_reset, capture_reset, fetch_reset, sequencer_reset, tag_reset;
    logic accumulator_reset, score_reset, search_reset, fit_reset;

    reset_copy control_copy     (.clk(core_clk), .reset_in(core_reset), .reset_out(control_reset));
    reset_copy capture_copy     (.clk(core_clk), .reset_in(core_reset), .reset_out(capture_reset));
    reset_copy fetch_copy       (.clk(core_clk), .reset_in(core_reset), .reset_out(fetch_reset));
    reset_copy sequencer_copy   (.clk(core_clk), .reset_in(core_reset), .reset_out(sequencer_reset));
    reset_copy tag_copy         (.clk(core_clk), .reset_in(core_reset), .reset_out(tag_reset));
    reset_copy accumulator_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(accumulator_reset));
    reset_copy score_copy       (.clk(core_clk), .reset_in(core_reset), .reset_out(score_reset));
    reset_copy search_copy      (.clk(core_clk), .reset_in(core_reset), .reset_out(search_reset));
    reset_copy fit_copy         (.clk(core_clk), .reset_in(core_reset), .reset_out(fit_reset));

    // input registers, with the extent clamped and the window checked
    logic        start_in;
    logic        stream_abort_in;
    logic        cell_valid_in;
    logic        cell_mask_in;
    logic [15:0] cell_elevation_in;
    logic [15:0] frame_in;
    logic        table_in;
    logic        incomplete_in;
    logic        tile_in;
    logic [9:0]  window_x_in, window_y_in;
    logic [7:0]  extent_in;
    logic [7:0]  first_line_in;
    logic        outside_in;
    logic        allowed_in;
    logic [12:0] min_valid_in;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            start_in        <= 1'b0;
            stream_abort_in <= 1'b0;
            cell_valid_in   <= 1'b0;
        end else begin
            start_in        <= start;
            stream_abort_in <= stream_abort;
            cell_valid_in   <= cell_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        logic [7:0] extent;
        extent = start_extent;
        if (start_extent == 8'd0)       extent = 8'd1;
        else if (start_extent > 8'd193) extent = 8'd193;

        cell_mask_in      <= cell_word[17];
        cell_elevation_in <= cell_word[15:0];
        if (start) begin
            frame_in      <= start_frame;
            table_in      <= start_table_present;
            incomplete_in <= start_incomplete;
            tile_in       <= start_tile;
            window_x_in   <= start_window_x;
            window_y_in   <= start_window_y;
            extent_in     <= extent;
            first_line_in <= 8'd96 - ((extent - 8'd1) >> 1);
            outside_in    <= start_window_x > WindowLimit || start_window_y > WindowLimit;
            allowed_in    <= start_table_present && start_window_x <= WindowLimit && start_window_y <= WindowLimit;
            min_valid_in  <= start_min_valid;
        end
    end

    // record queue, one entry per started frame in start order
    typedef struct packed {
        logic [2:0]  reason;
        logic [15:0] frame;
        logic        incomplete;
        logic [12:0] valid_cells;
        logic        tile;
        logic [9:0]  window_x;
        logic [9:0]  window_y;
        logic [7:0]  first_line;
        logic [7:0]  last_line;
    } entry_t;

    entry_t [Entries-1:0] entry;
    logic [Entries-1:0]   entry_used, entry_determined;
    logic [1:0]           head, tail;
    logic [2:0]           queue_count;
    logic                 queue_full;
    logic                 allocate;

    // engine and capture context
    typedef enum logic [1:0] {EngineIdle, EngineCapture, EngineCorrelate, EngineResult} engine_t;

    engine_t     engine;
    logic [1:0]  engine_entry;
    logic [7:0]  engine_extent;
    logic [1:0]  capture_entry;
    logic [2:0]  capture_reason;
    logic        capture_run;
    logic        capture_closed;
    logic        capture_owned;
    logic [12:0] capture_min_valid;

    logic        stream_active;
    logic        template_done;
    logic [12:0] valid_cells;
    logic [27:0] elevation_sum;
    logic [43:0] square_sum;
    logic        fetching;
    logic        fetch_lost;
    logic        search_done;
    logic        emit;

    // commands, registered before they fan out
    logic        fetch_start;
    logic        fetch_abandon;
    logic        fetch_tile;
    logic [9:0]  fetch_first_row;
    logic [9:0]  fetch_first_column;
    logic [8:0]  fetch_rows;
    logic        flush;
    logic        go;

    // events
    logic        template_cut;
    logic        capture_cut;
    logic        engine_cut;
    logic        engine_dropped;
    logic        engine_free;
    logic        run;
    logic        few_cells;
    logic        close_capture;
    logic [2:0]  close_capture_reason;
    logic        close_engine;
    logic [2:0]  close_engine_reason;
    logic        close_engine_cells;
    logic        correlate;
    logic [12:0] valid_cells_held;
    logic [12:0] close_engine_count;

    assign template_cut = stream_active && !capture_closed && (start_in || stream_abort_in);

    // N is settled two clocks before template_done
    always_ff @(posedge core_clk) few_cells <= valid_cells < capture_min_valid;

    always_comb begin
        capture_cut          = 1'b0;
        engine_cut           = 1'b0;
        engine_dropped       = 1'b0;
        close_capture        = 1'b0;
        close_capture_reason = capture_reason == ReasonNoTable ? ReasonNoTable : ReasonAborted;
        close_engine         = 1'b0;
        close_engine_reason  = ReasonAborted;
        close_engine_cells   = 1'b0;
        correlate            = 1'b0;

        // a cut stream ends its frame's fix
        if (template_cut) begin
            if (capture_run) engine_cut = 1'b1;
            else             capture_cut = 1'b1;
        end else if (stream_abort_in && stream_active && capture_owned) begin
            engine_cut         = 1'b1;
            close_engine_cells = 1'b1;
        end

        // rows lost to an sram a reset, seen once the fetch has its start
        if (fetch_lost && !fetch_start && (engine == EngineCapture || engine == EngineCorrelate)) begin
            engine_cut         = 1'b1;
            close_engine_cells = engine == EngineCorrelate;
        end

        // the last template cell, unless its own frame was cut in this clock
        if (template_done && !capture_closed && !template_cut && !(capture_run && engine_cut)) begin
            if (capture_run) begin
                if (few_cells) begin
                    engine_dropped      = 1'b1;
                    close_engine_reason = ReasonFewCells;
                end else begin
                    correlate = 1'b1;
                end
            end else begin
                close_capture        = 1'b1;
                close_capture_reason = capture_reason == ReasonNoTable ? ReasonNoTable :
                                       few_cells ? ReasonFewCells : capture_reason;
            end
        end
        if (capture_cut) close_capture = 1'b1;
        if (engine_cut || engine_dropped) close_engine = 1'b1;

        // the search clears its result with go, a clock after Correlate begins
        if (engine == EngineCorrelate && search_done && !go && !engine_cut) begin
            close_engine        = 1'b1;
            close_engine_reason = ReasonValid;
            close_engine_cells  = 1'b1;
        end

        // N is reported only for a whole template
        close_engine_count = engine_dropped ? valid_cells :
                             close_engine_cells ? valid_cells_held : 13'd0;
    end

    // a start frees the engine only when it cuts the template of the engine's
    // own frame. any other abort in the same clock leaves the new frame busy.
    assign engine_free = engine == EngineIdle || (capture_run && stream_active && !capture_closed);
    assign run         = start_in && allowed_in && engine_free && !queue_full;

    // Entries are taken at the tail and freed at the head in order, so
    // entry_used[tail] is set exactly when all of them are used. queue_full
    // keeps that as a register of its own, to avoid the tail select in front
    // of the run decision and the entry enables.
    assign allocate = start_in && !queue_full;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            queue_count <= '0;
            queue_full  <= 1'b0;
        end else begin
            queue_count <= queue_count + 3'(allocate) - 3'(emit);
            queue_full  <= (queue_full || (allocate && queue_count == 3'(Entries - 1))) && !emit;
        end
    end

`ifndef SYNTHESIS
    // checked only once a reset has cleared the queue
    bit reset_seen;

    always @(posedge core_clk or posedge control_reset) begin
        if (control_reset)
            reset_seen <= 1'b1;
        else if (reset_seen)
            assert (queue_full == entry_used[tail] && queue_count == (queue_full ? 3'(Entries) : 3'(2'(tail - head))))
                else $error("ssd_correlator: queue_full %0d disagrees with the queue", queue_full);
    end
`endif

    // entries are closed a clock after the decision, which only delays the
    // record. a closed entry is never the tail, so a start cannot collide
    logic        closing_capture, closing_engine;
    logic [1:0]  closing_capture_entry, closing_engine_entry;
    logic [2:0]  closing_capture_reason, closing_engine_reason;
    logic [12:0] closing_capture_count, closing_engine_count;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            closing_capture <= 1'b0;
            closing_engine  <= 1'b0;
        end else begin
            closing_capture <= close_capture;
            closing_engine  <= close_engine;
        end
    end

    always_ff @(posedge core_clk) begin
        closing_capture_entry  <= capture_entry;
        closing_capture_reason <= close_capture_reason;
        closing_capture_count  <= capture_cut ? 13'd0 : valid_cells;
        closing_engine_entry   <= engine_entry;
        closing_engine_reason  <= close_engine_reason;
        closing_engine_count   <= close_engine_count;
    end

    // queue and context updates
    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            entry_used       <= '0;
            entry_determined <= '0;
            head             <= '0;
            tail             <= '0;
            engine           <= EngineIdle;
            capture_run      <= 1'b0;
            capture_closed   <= 1'b1;
            capture_owned    <= 1'b0;
        end else begin
            if (closing_capture) entry_determined[closing_capture_entry] <= 1'b1;
            if (closing_engine)  entry_determined[closing_engine_entry]  <= 1'b1;
            if (close_capture || template_done || template_cut) capture_closed <= 1'b1;
            if (!stream_active || stream_abort_in) capture_owned <= 1'b0;
            if (engine_cut || engine_dropped) begin
                engine        <= EngineIdle;
                capture_run   <= 1'b0;
                capture_owned <= 1'b0;
                if (capture_run) capture_closed <= 1'b1;
            end
            if (correlate) engine <= EngineCorrelate;
            if (engine == EngineCorrelate && search_done && !go && !engine_cut) engine <= EngineResult;

            if (emit) begin
                entry_used[head] <= 1'b0;
                head             <= head + 2'd1;
                if (head == engine_entry && engine == EngineResult) engine <= EngineIdle;
            end

            if (start_in) begin
                capture_run    <= run;
                capture_owned  <= run;
                capture_closed <= queue_full;
                if (allocate) begin
                    entry_used[tail]       <= 1'b1;
                    entry_determined[tail] <= 1'b0;
                    tail                   <= tail + 2'd1;
                end
                if (run) engine <= EngineCapture;
            end
        end
    end

    // entry fields and frame context, which matter only behind the flags above
    always_ff @(posedge core_clk) begin
        if (closing_capture) begin
            entry[closing_capture_entry].reason      <= closing_capture_reason;
            entry[closing_capture_entry].valid_cells <= closing_capture_count;
        end
        if (closing_engine) begin
            entry[closing_engine_entry].reason      <= closing_engine_reason;
            entry[closing_engine_entry].valid_cells <= closing_engine_count;
        end

        if (start_in) begin
            capture_entry     <= tail;
            capture_min_valid <= min_valid_in;
            capture_reason    <= !table_in ? ReasonNoTable :
                                 outside_in ? ReasonOutside :
                                 !engine_free ? ReasonBusy : ReasonValid;
            if (run) begin
                engine_entry  <= tail;
                engine_extent <= extent_in;
            end
        end

        // The tail entry is free while the queue is not full, so it is written
        // in every such clock and its enable does not wait for the start. The
        // last write before the entry is taken is the one in the start's clock.
        if (!queue_full) begin
            entry[tail] <= '{reason: ReasonValid, frame: frame_in, incomplete: incomplete_in,
                             valid_cells: 13'd0, tile: tile_in,
                             window_x: window_x_in, window_y: window_y_in,
                             first_line: first_line_in,
                             last_line: first_line_in + extent_in - 8'd1};
        end
    end

    // keep, so that the search's copies of flush and go stay apart
    (* keep *) always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            fetch_start   <= 1'b0;
            fetch_abandon <= 1'b0;
            flush         <= 1'b0;
            go            <= 1'b0;
        end else begin
            fetch_start   <= run;
            fetch_abandon <= (engine_cut || engine_dropped) && !run;
            flush         <= engine_cut || engine_dropped;
            go            <= correlate;
        end
    end

    always_ff @(posedge core_clk) begin
        if (start_in) begin
            fetch_tile         <= tile_in;
            fetch_first_row    <= window_y_in + 10'(first_line_in);
            fetch_first_column <= window_x_in;
            fetch_rows         <= 9'(extent_in) + 9'd63;
        end
    end

    // N of the engine's frame, kept while later frames are captured
    always_ff @(posedge core_clk) begin
        if (correlate) valid_cells_held <= valid_cells;
    end

    // template capture
    logic [11:0] template_address;
    logic [16:0] template_word;

    template_capture capture (
        .clk            (core_clk),
        .reset          (capture_reset),
        .frame_start    (start_in),
        .frame_store    (run),
        .abandon        (stream_abort_in),
        .cell_valid     (cell_valid_in),
        .cell_mask      (cell_mask_in),
        .cell_elevation (cell_elevation_in),
        .stream_active  (stream_active),
        .template_done  (template_done),
        .valid_cells    (valid_cells),
        .elevation_sum  (elevation_sum),
        .square_sum     (square_sum),
        .read_address   (template_address),
        .read_word      (template_word)
    );

    // strip fetch
    logic [8:0]  rows_received;
    logic [7:0]  offsets_done;
    logic        strip_write;
    logic [14:0] strip_write_address;
    logic [15:0] strip_write_data;

    strip_fetch fetch (
        .clk             (core_clk),
        .reset           (fetch_reset),
        .start           (fetch_start),
        .tile            (fetch_tile),
        .first_row       (fetch_first_row),
        .first_column    (fetch_first_column),
        .row_count       (fetch_rows),
        .abandon         (fetch_abandon),
        .offsets_done    (offsets_done),
        .request_valid   (dem_request_valid),
        .request_ready   (dem_request_ready),
        .request_address (dem_request_address),
        .read_valid      (dem_read_valid),
        .read_data       (dem_read_data[15:0]),
        .in_reset        (dem_in_reset),
        .write_enable    (strip_write),
        .write_address   (strip_write_address),
        .write_data      (strip_write_data),
        .rows_received   (rows_received),
        .fetching        (fetching),
        .lost            (fetch_lost),
        .slot            (tile_slot)
    );

    assign dem_request_write  = 1'b0;
    assign dem_request_data   = '0;
    assign dem_request_length = 5'd16;
    assign tile_busy          = fetching;

    // pass sequencing
    logic [14:0] strip_address;
    logic        template_shift;
    logic [7:0]  lines_scored;

    typedef struct packed {
        logic       valid;
        logic [7:0] index;
        logic       first;
        logic       last;
        logic       half;
    } tag_t;

    tag_t issue_tag, array_tag, sum_tag;

    pass_sequencer sequencer (
        .clk              (core_clk),
        .reset            (sequencer_reset),
        .flush            (flush),
        .restart          (fetch_start),
        .go               (go),
        .extent           (engine_extent),
        .rows_received    (rows_received),
        .lines_scored     (lines_scored),
        .strip_address    (strip_address),
        .sample_valid     (issue_tag.valid),
        .sample_index     (issue_tag.index),
        .pass_first       (issue_tag.first),
        .pass_last        (issue_tag.last),
        .line_half        (issue_tag.half),
        .template_address (template_address),
        .template_shift   (template_shift),
        .offsets_done     (offsets_done)
    );

    // strip buffer and d^2, seven clocks from the read address
    logic [15:0] sample_read;
    logic [15:0] sample_aligned;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] sample_square;
    /* verilator lint_on UNUSEDSIGNAL */

    strip_buffer strip (
        .clk           (core_clk),
        .write_enable  (strip_write),
        .write_address (strip_write_address),
        .write_data    (strip_write_data),
        .read_address  (strip_address),
        .read_data     (sample_read)
    );

    product_multiplier squarer (
        .clk     (core_clk),
        .a       ({2'b00, sample_read}),
        .b       ({2'b00, sample_read}),
        .product (sample_square)
    );

    delay_line #(.WIDTH(16), .DEPTH(2)) sample_delay (
        .clk      (core_clk),
        .reset    (1'b0),
        .clear    (1'b0),
        .data_in  (sample_read),
        .data_out (sample_aligned)
    );

    // only the valid bit of a tag is reset and flushed
    delay_line #(.WIDTH(1), .DEPTH(7)) array_valid_delay (
        .clk      (core_clk),
        .reset    (tag_reset),
        .clear    (flush),
        .data_in  (issue_tag.valid),
        .data_out (array_tag.valid)
    );

    delay_line #(.WIDTH($bits(tag_t) - 1), .DEPTH(7)) array_tag_delay (
        .clk      (core_clk),
        .reset    (1'b0),
        .clear    (1'b0),
        .data_in  (issue_tag[$bits(tag_t)-2:0]),
        .data_out (array_tag[$bits(tag_t)-2:0])
    );

    // template words, shifted in on the same time base as the samples
    logic [16:0] load_word;
    logic        load_shift;

    delay_line #(.WIDTH(17), .DEPTH(4)) word_delay (
        .clk      (core_clk),
        .reset    (1'b0),
        .clear    (1'b0),
        .data_in  (template_word),
        .data_out (load_word)
    );

    delay_line #(.WIDTH(1), .DEPTH(7)) shift_delay (
        .clk      (core_clk),
        .reset    (tag_reset),
        .clear    (flush),
        .data_in  (template_shift),
        .data_out (load_shift)
    );

    // product array
    logic [37:0] cross_sum;
    logic [21:0] mask_sum;
    logic [37:0] square_row_sum;

    product_array array (
        .clk           (core_clk),
        .sample        (sample_aligned),
        .sample_square (sample_square[31:0]),
        .pass_start    (array_tag.valid && array_tag.index == 8'd0),
        .load_shift    (load_shift),
        .load_word     (load_word),
        .cross_sum     (cross_sum),
        .mask_sum      (mask_sum),
        .square_sum    (square_row_sum)
    );

    delay_line #(.WIDTH(1), .DEPTH(7)) sum_valid_delay (
        .clk      (core_clk),
        .reset    (tag_reset),
        .clear    (flush),
        .data_in  (array_tag.valid),
        .data_out (sum_tag.valid)
    );

    delay_line #(.WIDTH($bits(tag_t) - 1), .DEPTH(7)) sum_tag_delay (
        .clk      (core_clk),
        .reset    (1'b0),
        .clear    (1'b0),
        .data_in  (array_tag[$bits(tag_t)-2:0]),
        .data_out (sum_tag[$bits(tag_t)-2:0])
    );

    // offset lines
    logic         line_done;
    logic [8:0]   line_address;
    logic [115:0] line_word;

    offset_accumulator accumulator (
        .clk          (core_clk),
        .reset        (accumulator_reset),
        .flush        (flush),
        .sample_valid (sum_tag.valid),
        .sample_index (sum_tag.index),
        .pass_first   (sum_tag.first),
        .pass_last    (sum_tag.last),
        .line_half    (sum_tag.half),
        .cross_sum    (cross_sum),
        .mask_sum     (mask_sum),
        .square_sum   (square_row_sum),
        .line_done    (line_done),
        .line_address (line_address),
        .line_word    (line_word)
    );

    // scores and minimum
    logic        score_valid;
    logic [55:0] score;
    logic [7:0]  score_column, score_line;

    score_unit scorer (
        .clk           (core_clk),
        .reset         (score_reset),
        .flush         (flush),
        .start         (go),
        .valid_cells   (valid_cells),
        .elevation_sum (elevation_sum),
        .square_sum    (square_sum),
        .line_done     (line_done),
        .line_address  (line_address),
        .line_word     (line_word),
        .lines_scored  (lines_scored),
        .score_valid   (score_valid),
        .score         (score),
        .score_column  (score_column),
        .score_line    (score_line)
    );

    logic [55:0] best, left, right, above, below;
    logic [7:0]  best_column, best_line;

    // The search takes copies of go and flush of its own, placed with the
    // enables of its score registers. keep on both processes stops synthesis
    // from merging them back into the shared ones.
    logic search_go, search_flush;

    (* keep *) always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            search_go    <= 1'b0;
            search_flush <= 1'b0;
        end else begin
            search_go    <= correlate;
            search_flush <= engine_cut || engine_dropped;
        end
    end

    minimum_search search (
        .clk          (core_clk),
        .reset        (search_reset),
        .flush        (search_flush),
        .start        (search_go),
        .extent       (engine_extent),
        .score_valid  (score_valid),
        .score        (score),
        .score_column (score_column),
        .score_line   (score_line),
        .done         (search_done),
        .best         (best),
        .best_column  (best_column),
        .best_line    (best_line),
        .left         (left),
        .right        (right),
        .above        (above),
        .below        (below)
    );

    // records leave in frame order through the peak fit
    logic   fit_ready;
    // the head entry is read through a register, so it lags a clock and
    // still shows a popped entry in the clock after the pop.
    entry_t head_entry;
    logic   head_used, head_determined;
    logic   popped;
    logic   ready_to_emit;

    always_ff @(posedge core_clk or posedge control_reset) begin
        if (control_reset) begin
            head_used       <= 1'b0;
            head_determined <= 1'b0;
            popped          <= 1'b0;
        end else begin
            head_used       <= entry_used[head];
            head_determined <= entry_determined[head];
            popped          <= emit;
        end
    end

    always_ff @(posedge core_clk) head_entry <= entry[head];

    assign ready_to_emit = head_used && head_determined && !popped;
    assign emit          = ready_to_emit && fit_ready;

    peak_fit fit (
        .clk                 (core_clk),
        .reset               (fit_reset),
        .request_valid       (emit),
        .request_ready       (fit_ready),
        .request_frame       (head_entry.frame),
        .request_reason      (head_entry.reason),
        .request_incomplete  (head_entry.incomplete),
        .request_valid_cells (head_entry.valid_cells),
        .request_tile        (head_entry.tile),
        .request_window_x    (head_entry.window_x),
        .request_window_y    (head_entry.window_y),
        .request_first_line  (head_entry.first_line),
        .request_last_line   (head_entry.last_line),
        .request_column      (best_column),
        .request_line        (head_entry.first_line + best_line),
        .request_score       (best),
        .request_left        (left),
        .request_right       (right),
        .request_above       (above),
        .request_below       (below),
        .fix_valid           (fix_valid),
        .fix_ready           (fix_ready),
        .fix_frame           (fix_frame),
        .fix_words           (fix_words),
        .fix_done            (fix_done)
    );

endmodule

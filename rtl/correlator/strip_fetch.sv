module strip_fetch #(
    parameter int STRIP_ROWS = 65
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        start,
    input  logic        tile,
    input  logic [9:0]  first_row,
    input  logic [9:0]  first_column,
    input  logic [8:0]  row_count,
    input  logic        abandon,
    input  logic [7:0]  offsets_done,

    output logic        request_valid,
    input  logic        request_ready,
    output logic [20:0] request_address,
    input  logic        read_valid,
    input  logic [15:0] read_data,
    input  logic        in_reset,

    output logic        write_enable,
    output logic [14:0] write_address,
    output logic [15:0] write_data,

    output logic [8:0]  rows_received,
    output logic        fetching,
    output logic        lost,
    output logic        slot
);

    // read data come back in request order, so the words of requests made
    // before an abandon or a new start are counted off and dropped. no more
    // than Outstanding words are owed at a time.

    localparam logic [4:0]  Burst       = 5'd16;
    localparam logic [10:0] Outstanding = 11'd512;

    logic        active;
    logic [8:0]  rows_wanted;
    logic [9:0]  row_base;
    logic [9:0]  column_base;
    logic [8:0]  next_row;
    logic [3:0]  next_burst;
    logic [10:0] owed;
    logic [10:0] dropped;
    logic [7:0]  column;
    logic [6:0]  strip_row;

    logic       fire, load, more, room, credit;
    logic [9:0] row_limit;
    logic       all_rows;

    assign fire = request_valid && request_ready;
    assign load = !request_valid || request_ready;
    assign more = active && next_row < rows_wanted;
    assign room = {1'b0, next_row} < row_limit;

    // the limits are registered, so they lag a clock. the credit keeps a
    // second burst of margin for the request made in that clock.
    always_ff @(posedge clk) begin
        row_limit <= 10'(STRIP_ROWS) + {2'b00, offsets_done};
        credit    <= owed <= Outstanding - 11'(3 * Burst);
    end

    // word accounting. whether a counter is zero is kept in a register and
    // derived by cases, so that no adder lies on the path to it
    logic [10:0] owed_after;
    logic [10:0] dropped_next;
    logic [10:0] dropped_on_stop;
    logic        owed_any, owed_is_one;
    logic        dropped_any, dropped_is_one;
    logic        dropped_any_next;
    logic        word_counted, word_dropped;
    logic        word_kept;
    logic        stop;
    logic        last_row;

    // read data are taken into flops first, because the return FIFO sits
    // beside the SRAM controller, far from the correlator
    logic        read_valid_held;
    logic [15:0] read_data_held;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) read_valid_held <= 1'b0;
        else       read_valid_held <= read_valid && !in_reset;
    end

    always_ff @(posedge clk) read_data_held <= read_data;

    assign owed_is_one    = owed == 11'd1;
    assign dropped_is_one = dropped == 11'd1;
    assign word_counted   = read_valid_held && owed_any;
    assign word_dropped   = word_counted && dropped_any;
    assign word_kept      = word_counted && !dropped_any;
    assign stop           = abandon || start;
    assign owed_after     = owed + (fire ? 11'(Burst) : 11'd0) - 11'(word_counted);

    // on a stop, every word owed after this clock is dropped, and so are
    // those of a request still waiting for ready
    always_comb begin
        logic [10:0] step;
        unique case ({request_valid, word_counted})
            2'b00:   step = 11'd0;
            2'b01:   step = 11'h7ff;
            2'b10:   step = 11'(Burst);
            default: step = 11'(Burst) - 11'd1;
        endcase
        dropped_on_stop = owed + step;
    end

    always_comb begin
        if (in_reset) begin
            dropped_next     = '0;
            dropped_any_next = 1'b0;
        end else if (stop) begin
            dropped_next     = dropped_on_stop;
            dropped_any_next = request_valid || (owed_any && !(owed_is_one && word_counted));
        end else if (word_dropped) begin
            dropped_next     = dropped - 11'd1;
            dropped_any_next = !dropped_is_one;
        end else begin
            dropped_next     = dropped;
            dropped_any_next = dropped_any;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            owed        <= '0;
            owed_any    <= 1'b0;
            dropped     <= '0;
            dropped_any <= 1'b0;
        end else begin
            owed        <= in_reset ? 11'd0 : owed_after;
            owed_any    <= !in_reset && (fire || (owed_any && !(owed_is_one && word_counted)));
            dropped     <= dropped_next;
            dropped_any <= dropped_any_next;
        end
    end

    // a kept word is registered before it moves the strip position, so the
    // enables of the position counters come from flops
    logic        word_write;
    logic [15:0] word_data;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) word_write <= 1'b0;
        else       word_write <= word_kept && active && !start && !abandon && !in_reset;
    end

    always_ff @(posedge clk) word_data <= read_data_held;

    // a row is never completed in the clock after another
    always_ff @(posedge clk) last_row <= rows_received + 9'd1 == rows_wanted;

    logic issue;

    assign issue = load && more && room && credit && !abandon && !start;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            active        <= 1'b0;
            slot          <= 1'b0;
            request_valid <= 1'b0;
            rows_received <= '0;
            all_rows      <= 1'b1;
            lost          <= 1'b0;
        end else begin
            if (in_reset) begin
                // the controller drops its queue and never answers
                if (active && !all_rows) lost <= 1'b1;
                active        <= 1'b0;
                request_valid <= 1'b0;
            end else begin

                // requests, a row at a time into a free strip row
                if (fire)  request_valid <= 1'b0;
                if (issue) request_valid <= 1'b1;

                if (abandon) active <= 1'b0;
            end

            // strip rows, counted for a word taken before any reset
            if (word_write && column == 8'd255) begin
                rows_received <= rows_received + 9'd1;
                if (last_row) all_rows <= 1'b1;
            end

            if (start) begin
                active        <= 1'b1;
                all_rows      <= 1'b0;
                lost          <= 1'b0;
                slot          <= tile;
                rows_received <= '0;
            end
        end
    end

    // addresses and positions, loaded at every start
    always_ff @(posedge clk) begin
        if (!in_reset) begin
            if (issue) begin
                request_address <= {slot, row_base + 10'(next_row), column_base + 10'({next_burst, 4'd0})};
                next_burst      <= next_burst + 4'd1;
                if (next_burst == 4'd15) next_row <= next_row + 9'd1;
            end
        end

        if (word_write) begin
            column <= column + 8'd1;
            if (column == 8'd255) strip_row <= strip_row == 7'(STRIP_ROWS - 1) ? 7'd0 : strip_row + 7'd1;
        end

        if (start) begin
            rows_wanted <= row_count;
            row_base    <= first_row;
            column_base <= first_column;
            next_row    <= '0;
            next_burst  <= '0;
            column      <= '0;
            strip_row   <= '0;
        end
    end

    always_ff @(posedge clk) begin
        write_enable  <= word_write;
        write_address <= {strip_row, column};
        write_data    <= word_data;
    end

    assign fetching = active && !all_rows;

endmodule

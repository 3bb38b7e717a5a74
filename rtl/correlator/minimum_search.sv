module minimum_search (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush,

    input  logic        start,
    input  logic [7:0]  extent,

    input  logic        score_valid,
    input  logic [55:0] score,
    input  logic [7:0]  score_column,
    input  logic [7:0]  score_line,

    output logic        done,
    output logic [55:0] best,
    output logic [7:0]  best_column,
    output logic [7:0]  best_line,
    output logic [55:0] left,
    output logic [55:0] right,
    output logic [55:0] above,
    output logic [55:0] below
);

    // scores arrive in raster order. the previous line's scores are kept so
    // that the one above a new minimum is at hand, and the ones to its right
    // and below are taken as they pass.

    localparam logic [7:0] LastColumn = 8'd192;

    // a read in the clock of a write to the same score is never used
    (* no_rw_check *) logic [55:0] previous_line [256];

    // stage 1, the score and the one above it
    logic        held_valid;
    logic [55:0] held_score;
    logic [7:0]  held_column, held_line;
    logic [55:0] above_read;
    logic [55:0] held_above;
    logic [7:0]  last_line;
    logic        high_less, high_equal, low_less;

    // the block ram is read every clock, and its output goes straight into
    // a register, because its clock to output takes most of a cycle
    always_ff @(posedge clk) begin
        last_line  <= extent - 8'd1;
        above_read <= previous_line[score_column];
        if (score_valid) begin
            held_score  <= score;
            held_column <= score_column;
            held_line   <= score_line;
        end

        // The score is compared with the best one in two halves as it
        // arrives, to keep the 56-bit carry chain out of one clock. The best
        // score is settled by then, as scores come at least seven clocks apart.
        if (score_valid) begin
            high_less  <= score[55:28] < best[55:28];
            high_equal <= score[55:28] == best[55:28];
            low_less   <= score[27:0] < best[27:0];
        end
        if (held_valid) begin
            held_above                 <= above_read;
            previous_line[held_column] <= held_score;
        end
    end

    // stage 2, comparisons. scores come at least seven clocks apart, so the
    // held score and the best one are both settled here.
    logic decide_valid;
    logic better;
    logic right_match, below_match;
    logic final_score;
    logic has_right, has_below;

    always_ff @(posedge clk) begin
        better      <= (held_column == 8'd0 && held_line == 8'd0) || high_less || (high_equal && low_less);
        right_match <= held_line == best_line && held_column == best_column + 8'd1;
        below_match <= held_line == best_line + 8'd1 && held_column == best_column;
        final_score <= held_column == LastColumn && held_line == last_line;
        has_right   <= held_column != LastColumn;
        has_below   <= held_line != last_line;
    end

    // stage 3, updates
    logic [55:0] last_score;
    logic        right_pending, below_pending;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            held_valid    <= 1'b0;
            decide_valid  <= 1'b0;
            done          <= 1'b0;
            right_pending <= 1'b0;
            below_pending <= 1'b0;
        end else if (flush || start) begin
            held_valid    <= 1'b0;
            decide_valid  <= 1'b0;
            done          <= 1'b0;
            right_pending <= 1'b0;
            below_pending <= 1'b0;
        end else begin
            held_valid   <= score_valid;
            decide_valid <= held_valid;
            if (decide_valid) begin
                if (better) begin
                    right_pending <= has_right;
                    below_pending <= has_below;
                end else begin
                    if (right_pending && right_match) right_pending <= 1'b0;
                    if (below_pending && below_match) below_pending <= 1'b0;
                end
                if (final_score) done <= 1'b1;
            end
        end
    end

    // the first score of a search is always better, so the minimum and its
    // neighbours need no reset
    always_ff @(posedge clk) begin
        if (decide_valid && !flush && !start) begin
            last_score <= held_score;
            if (better) begin
                best        <= held_score;
                best_column <= held_column;
                best_line   <= held_line;
                left        <= last_score;
                above       <= held_above;
            end else begin
                if (right_pending && right_match) right <= held_score;
                if (below_pending && below_match) below <= held_score;
            end
        end
    end

`ifndef SYNTHESIS
    // the split compare takes the best score of the score before, which is
    // settled only if scores are at least three clocks apart
    int since_score;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            since_score <= 1000;
        end else if (score_valid) begin
            assert (since_score >= 3)
                else $error("minimum_search: scores %0d clocks apart", since_score);
            since_score <= 1;
        end else if (since_score < 1000) begin
            since_score <= since_score + 1;
        end
    end
`endif

endmodule

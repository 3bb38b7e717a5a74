module peak_fit (
    input  logic         clk,
    input  logic         reset,

    input  logic         request_valid,
    output logic         request_ready,
    input  logic [15:0]  request_frame,
    input  logic [2:0]   request_reason,
    input  logic         request_incomplete,
    input  logic [12:0]  request_valid_cells,
    input  logic         request_tile,
    input  logic [9:0]   request_window_x,
    input  logic [9:0]   request_window_y,
    input  logic [7:0]   request_first_line,
    input  logic [7:0]   request_last_line,
    input  logic [7:0]   request_column,
    input  logic [7:0]   request_line,
    input  logic [55:0]  request_score,
    input  logic [55:0]  request_left,
    input  logic [55:0]  request_right,
    input  logic [55:0]  request_above,
    input  logic [55:0]  request_below,

    output logic         fix_valid,
    input  logic         fix_ready,
    output logic [15:0]  fix_frame,
    output logic [255:0] fix_words,
    output logic         fix_done
);

    // delta = trunc(128 (S- - S+) / (S- - 2 S0 + S+)). because S0 is the
    // first smallest score, the denominator is positive away from the border
    // and |S- - S+| never exceeds it, so the quotient fits in eight bits, one
    // per clock.

    localparam logic [2:0] ReasonNoTable = 3'd1;
    localparam logic [7:0] LastColumn    = 8'd192;

    typedef enum logic [3:0] {Idle, Check, Decide, Prepare, Order, Settle, Start, Divide, Next, Form, Emit} state_t;

    state_t      state;
    logic        axis;
    logic [15:0] frame;
    logic [2:0]  reason;
    logic        incomplete;
    logic [12:0] valid_cells;
    logic        tile;
    logic [9:0]  window_x, window_y;
    logic [7:0]  column, line;
    logic [7:0]  first_line, last_line;
    logic [55:0] centre, minus_u, plus_u, minus_v, plus_v;
    logic        on_border;
    logic        border;
    logic        skip;

    assign on_border = column == 8'd0 || column == LastColumn || line == first_line || line == last_line;

    // axis operands
    logic [55:0] below_centre, above_centre;
    logic [55:0] minus_axis, plus_axis;
    logic [56:0] sum, below_minus_above, above_minus_below;
    logic [56:0] denominator;
    logic [57:0] negated_denominator;
    logic [57:0] remainder;
    logic [57:0] partial;
    logic        negative;
    logic [7:0]  quotient;
    logic [3:0]  bit_count;
    logic signed [8:0] delta_u, delta_v;

    logic signed [8:0] signed_quotient;

    assign signed_quotient = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

    assign request_ready = state == Idle;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state     <= Idle;
            fix_valid <= 1'b0;
            fix_done  <= 1'b0;
        end else begin
            fix_done <= fix_valid && fix_ready;
            unique case (state)
                Idle:    if (request_valid) state <= Check;

                // the border test takes a clock of its own, so that its
                // compares stay off the state register
                Check:   state <= Decide;

                Decide:  state <= skip ? Form : Prepare;

                // S- - S0 and S+ - S0, both never negative
                Prepare: state <= Order;

                Order:   state <= Settle;

                Settle:  state <= Start;

                Start:   state <= Divide;

                Divide:  if (bit_count == 4'd1) state <= Next;

                Next:    state <= axis ? Form : Prepare;

                Form:    state <= Emit;

                Emit: begin
                    fix_valid <= 1'b1;
                    if (fix_valid && fix_ready) begin
                        fix_valid <= 1'b0;
                        state     <= Idle;
                    end
                end

                default: state <= Idle;
            endcase
        end
    end

    // axis and quotient steps
    always_ff @(posedge clk) begin
        unique case (state)
            Idle: begin
                axis    <= 1'b0;
                delta_u <= '0;
                delta_v <= '0;
            end

            Check: begin
                border <= on_border;
                skip   <= reason != '0 || on_border;
            end

            Start: bit_count <= 4'd8;

            Divide: bit_count <= bit_count - 4'd1;

            Next: begin
                if (axis) delta_v <= signed_quotient;
                else      delta_u <= signed_quotient;
                axis <= 1'b1;
            end

            default: ;
        endcase
    end

    // request capture
    always_ff @(posedge clk) begin
        if (state == Idle && request_valid) begin
            frame       <= request_frame;
            reason      <= request_reason;
            incomplete  <= request_incomplete;
            valid_cells <= request_valid_cells;
            tile        <= request_tile;
            window_x    <= request_window_x;
            window_y    <= request_window_y;
            column      <= request_column;
            line        <= request_line;
            first_line  <= request_first_line;
            last_line   <= request_last_line;
            centre      <= request_score;
            minus_u     <= request_left;
            plus_u      <= request_right;
            minus_v     <= request_above;
            plus_v      <= request_below;
        end
    end

    // divider datapath
    always_ff @(posedge clk) begin
        // the axis operands are chosen in the state before Prepare, so the
        // select stays off the subtract
        if (state == Decide || state == Next) begin
            minus_axis <= state == Next ? minus_v : minus_u;
            plus_axis  <= state == Next ? plus_v : plus_u;
        end
        if (state == Prepare) begin
            below_centre <= minus_axis - centre;
            above_centre <= plus_axis - centre;
        end
        if (state == Order) begin
            sum               <= {1'b0, below_centre} + {1'b0, above_centre};
            below_minus_above <= {1'b0, below_centre} - {1'b0, above_centre};
            above_minus_below <= {1'b0, above_centre} - {1'b0, below_centre};
        end
        if (state == Settle) begin
            denominator <= sum;
            negative    <= below_minus_above[56];
            remainder   <= 58'(below_minus_above[56] ? above_minus_below : below_minus_above);
            quotient    <= '0;
        end

        // Nonrestoring steps. partial holds the restoring trial difference
        // (remainder minus denominator), so each quotient bit is its sign and
        // the step adds or subtracts the denominator chosen by a flop, with no
        // select behind the carry chain. 2 x partial may wrap, but the result
        // lies within plus or minus the denominator, so 58 bits hold it.
        if (state == Start) begin
            partial             <= remainder - {1'b0, denominator};
            negated_denominator <= -{1'b0, denominator};
        end
        if (state == Divide) begin
            quotient <= {quotient[6:0], !partial[57]};
            partial  <= {partial[56:0], 1'b0} + (partial[57] ? {1'b0, denominator} : negated_denominator);
        end
    end

    // record, frame record words 8 to 23
    logic signed [31:0] fix_x, fix_y;
    logic [15:0]        words [16];
    logic               valid_fix;

    assign valid_fix = reason == '0;

    always_ff @(posedge clk) begin
        if (state == Form) begin
            fix_x <= valid_fix ? ($signed(32'(window_x) + 32'(column) - 32'sd32) <<< 8) + 32'(delta_u) : '0;
            fix_y <= valid_fix ? ($signed(32'(window_y) + 32'(line) - 32'sd32) <<< 8) + 32'(delta_v) : '0;
        end
    end

    always_comb begin
        logic [7:0] flags;
        logic       table_known;

        flags       = {4'd0, incomplete, 2'b00, valid_fix && border};
        table_known = reason != ReasonNoTable;

        words[0]  = {flags, 5'd0, reason};
        words[1]  = valid_fix ? {line, column} : 16'd0;
        words[2]  = 16'(delta_u);
        words[3]  = 16'(delta_v);
        words[4]  = fix_x[15:0];
        words[5]  = fix_x[31:16];
        words[6]  = fix_y[15:0];
        words[7]  = fix_y[31:16];
        words[8]  = valid_fix ? centre[15:0] : 16'd0;
        words[9]  = valid_fix ? centre[31:16] : 16'd0;
        words[10] = valid_fix ? centre[47:32] : 16'd0;
        words[11] = valid_fix ? {8'd0, centre[55:48]} : 16'd0;
        words[12] = 16'(valid_cells);
        words[13] = table_known ? 16'(window_x) : 16'd0;
        words[14] = table_known ? 16'(window_y) : 16'd0;
        words[15] = table_known ? 16'(tile) : 16'd0;
    end

    always_comb begin
        for (int w = 0; w < 16; w++) fix_words[16 * w +: 16] = words[w];
    end

    assign fix_frame = frame;

endmodule

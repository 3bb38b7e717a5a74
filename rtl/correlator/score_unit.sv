module score_unit (
    input  logic         clk,
    input  logic         reset,
    input  logic         flush,

    input  logic         start,
    input  logic [12:0]  valid_cells,
    input  logic [27:0]  elevation_sum,
    input  logic [43:0]  square_sum,

    input  logic         line_done,
    output logic [8:0]   line_address,
    input  logic [115:0] line_word,
    output logic [7:0]   lines_scored,

    output logic         score_valid,
    output logic [55:0]  score,
    output logic [7:0]   score_column,
    output logic [7:0]   score_line
);

    // score = A + N X - Smd Y with A = N St2 - St^2, X = Smd2 - 2 Std and
    // Y = Smd - 2 St. each product is split into 17-bit limbs for the one
    // 18 x 18 multiplier, seven per offset, and the sum is kept modulo 2^60
    // because only the final score is known to fit.

    localparam int Width = 60;

    logic [12:0] n_held;
    logic [27:0] st_held;
    logic [43:0] st2_held;
    logic [Width-1:0] template_part;

    always_ff @(posedge clk) begin
        if (start) begin
            n_held   <= valid_cells;
            st_held  <= elevation_sum;
            st2_held <= square_sum;
        end
    end

    // line fetch
    logic [7:0] lines_written;
    logic [7:0] fetch_line;
    logic [7:0] fetch_column;
    logic       fetch_busy;
    logic [4:0] fetch_stage;
    logic       operand_ready;
    logic       operand_taken;
    logic       template_pending;

    logic [115:0] word_held;
    logic [7:0]   word_column, word_line;
    logic         fetch_issue;

    assign fetch_issue = !fetch_busy && !operand_ready && fetch_line != lines_written;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lines_written <= '0;
            lines_scored  <= '0;
            fetch_line    <= '0;
            fetch_column  <= '0;
            fetch_busy    <= 1'b0;
            fetch_stage   <= '0;
            operand_ready <= 1'b0;
        end else if (flush || start) begin
            lines_written <= '0;
            lines_scored  <= '0;
            fetch_line    <= '0;
            fetch_column  <= '0;
            fetch_busy    <= 1'b0;
            fetch_stage   <= '0;
            operand_ready <= 1'b0;
        end else begin
            if (line_done) lines_written <= lines_written + 8'd1;
            fetch_stage <= {fetch_stage[3:0], 1'b0};
            if (operand_taken) operand_ready <= 1'b0;

            if (fetch_issue) begin
                fetch_busy     <= 1'b1;
                fetch_stage[0] <= 1'b1;
                if (fetch_column == 8'd192) begin
                    fetch_column <= '0;
                    fetch_line   <= fetch_line + 8'd1;
                end else begin
                    fetch_column <= fetch_column + 8'd1;
                end
            end
            if (fetch_stage[0] && word_column == 8'd192) lines_scored <= lines_scored + 8'd1;
            if (fetch_stage[4]) begin
                fetch_busy    <= 1'b0;
                operand_ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_issue) begin
            line_address <= {fetch_line[0], fetch_column};
            word_column  <= fetch_column;
            word_line    <= fetch_line;
        end
    end

    // X and Y from the fetched word
    logic signed [45:0] x_next;
    logic signed [29:0] y_next;
    logic [27:0]        smd_next;
    logic [7:0]         column_next, line_next;

    always_ff @(posedge clk) begin
        if (fetch_stage[3]) word_held <= line_word;
        if (fetch_stage[4]) begin
            x_next      <= $signed({2'b00, word_held[115:72]}) - $signed({1'b0, word_held[43:0], 1'b0});
            y_next      <= $signed({2'b00, word_held[71:44]}) - $signed({1'b0, st_held, 1'b0});
            smd_next    <= word_held[71:44];
            column_next <= word_column;
            line_next   <= word_line;
        end
    end

    // product steps
    logic               issuing;
    logic               issue_template;
    logic [2:0]         step;
    logic [7:0]         template_hot, data_hot;
    logic signed [45:0] x_now;
    logic signed [29:0] y_now;
    logic [27:0]        smd_now;
    logic [7:0]         column_now, line_now;

    // issue_free is kept as a flop, equal to !issuing || step == 6, so that
    // operand_taken is one gate from flops
    logic issue_free;

    assign operand_taken = issue_free && !template_pending && !start && operand_ready;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            issuing          <= 1'b0;
            issue_free       <= 1'b1;
            issue_template   <= 1'b0;
            template_pending <= 1'b0;
            step             <= '0;
            template_hot     <= '0;
            data_hot         <= 8'd1;
        end else if (flush) begin
            issuing          <= 1'b0;
            issue_free       <= 1'b1;
            template_pending <= 1'b0;
        end else if (start) begin
            issuing          <= 1'b0;
            issue_free       <= 1'b1;
            template_pending <= 1'b1;
        end else if (template_pending && issue_free) begin
            issuing          <= 1'b1;
            issue_free       <= 1'b0;
            issue_template   <= 1'b1;
            template_pending <= 1'b0;
            step             <= '0;
            template_hot     <= 8'd1;
            data_hot         <= '0;
        end else if (operand_taken) begin
            issuing        <= 1'b1;
            issue_free     <= 1'b0;
            issue_template <= 1'b0;
            step           <= '0;
            template_hot   <= '0;
            data_hot       <= 8'd1;
        end else if (issuing) begin
            step         <= step + 3'd1;
            issue_free   <= step == 3'd5 || step == 3'd6;
            template_hot <= {template_hot[6:0], template_hot[7]};
            data_hot     <= {data_hot[6:0], data_hot[7]};
            if (step == 3'd6) issuing <= 1'b0;
        end
    end

    // Step 0 needs only the low part of X and the position, so the rest is
    // taken a clock later from a flop enable. The next operand cannot
    // overwrite x_next, y_next and smd_next for five more clocks.
    logic operand_late;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) operand_late <= 1'b0;
        else       operand_late <= operand_taken;
    end

    always_ff @(posedge clk) begin
        if (operand_taken) begin
            x_now[16:0] <= x_next[16:0];
            column_now  <= column_next;
            line_now    <= line_next;
        end
        if (operand_late) begin
            x_now[45:17] <= x_next[45:17];
            y_now        <= y_next;
            smd_now      <= smd_next;
        end
    end

    // operands of each step
    // shift codes: 0, 17, 18 and 34 bits
    // The select is an AND-OR of one-hot step flops, one set per operand
    // set, which follow step and issue_template. A decode of step would
    // otherwise fan out to every operand bit ahead of the mux.
    logic signed [17:0] operand_a, operand_b;
    logic [1:0]         shift;
    logic               subtract;

    always_comb begin
        operand_a = ({18{template_hot[0] | template_hot[1] | template_hot[2] |
                         data_hot[0] | data_hot[1] | data_hot[2]}} & 18'(n_held))
                  | ({18{template_hot[3] | template_hot[4]}}       & 18'(st_held[16:0]))
                  | ({18{template_hot[5]}}                         & 18'(st_held[27:17]))
                  | ({18{data_hot[3] | data_hot[4]}}               & 18'(smd_now[16:0]))
                  | ({18{data_hot[5] | data_hot[6] | data_hot[7]}} & 18'(smd_now[27:17]));

        operand_b = ({18{template_hot[0]}}                         & 18'(st2_held[16:0]))
                  | ({18{template_hot[1]}}                         & 18'(st2_held[33:17]))
                  | ({18{template_hot[2]}}                         & 18'(st2_held[43:34]))
                  | ({18{template_hot[3]}}                         & 18'(st_held[16:0]))
                  | ({18{template_hot[4] | template_hot[5]}}       & 18'(st_held[27:17]))
                  | ({18{data_hot[0]}}                             & 18'(x_now[16:0]))
                  | ({18{data_hot[1]}}                             & 18'(x_now[33:17]))
                  | ({18{data_hot[2]}}                             & 18'(signed'(x_now[45:34])))
                  | ({18{data_hot[3] | data_hot[5]}}               & 18'(y_now[16:0]))
                  | ({18{data_hot[4] | data_hot[6] | data_hot[7]}} & 18'(signed'(y_now[29:17])));

        shift[0] = template_hot[1] | template_hot[2] | template_hot[5] |
                   data_hot[1] | data_hot[2] | data_hot[4] | data_hot[5] | data_hot[6] | data_hot[7];
        shift[1] = template_hot[2] | template_hot[4] | template_hot[5] |
                   data_hot[2] | data_hot[6] | data_hot[7];
        subtract = template_hot[3] | template_hot[4] | template_hot[5] |
                   data_hot[3] | data_hot[4] | data_hot[5] | data_hot[6] | data_hot[7];
    end

`ifndef SYNTHESIS
    // checked only once a reset has set the step flops
    bit reset_seen;

    always @(posedge clk or posedge reset) begin
        if (reset)
            reset_seen <= 1'b1;
        else if (reset_seen)
            assert (template_hot == (issue_template ? 8'd1 << step : 8'd0) &&
                    data_hot == (issue_template ? 8'd0 : 8'd1 << step))
                else $error("score_unit: step flops %b %b disagree with step %0d", template_hot, data_hot, step);
    end
`endif

    // step pipeline: operands, multiplier (2), shift, sign, sum
    typedef struct packed {
        logic       first;
        logic       last;
        logic       template_step;
        logic [7:0] column;
        logic [7:0] line;
    } slot_t;

    typedef struct packed {
        slot_t      slot;
        logic       subtract;
        logic [1:0] shift;
    } tag_t;

    tag_t               tag_operand, tag_delay, tag_product;
    slot_t              tag_shifted, tag_term;
    logic [4:0]         step_valid;
    logic               shifted_subtract;
    logic signed [17:0] a_held, b_held;
    logic signed [35:0] product;

    // only the valid bits of the step tags are reset and flushed
    always_ff @(posedge clk or posedge reset) begin
        if (reset)      step_valid <= '0;
        else if (flush) step_valid <= '0;
        else            step_valid <= {step_valid[3:0], issuing};
    end

    always_ff @(posedge clk) begin
        tag_operand <= '{slot: '{first: step == 3'd0, last: step == 3'd6,
                                 template_step: issue_template, column: column_now,
                                 line: line_now},
                         subtract: subtract, shift: shift};
        tag_delay   <= tag_operand;
        tag_product <= tag_delay;
        tag_shifted <= tag_product.slot;
        tag_term    <= tag_shifted;
    end

    always_ff @(posedge clk) begin
        a_held <= operand_a;
        b_held <= operand_b;
    end

    product_multiplier multiplier (
        .clk     (clk),
        .a       (a_held),
        .b       (b_held),
        .product (product)
    );

    logic [Width-1:0] term, shifted, shifted_held;
    logic [Width-1:0] total, total_next;

    always_comb begin
        logic [Width-1:0] extended;
        extended = Width'(signed'(product));
        unique case (tag_product.shift)
            2'd0:    shifted = extended;
            2'd1:    shifted = extended << 17;
            2'd2:    shifted = extended << 18;
            default: shifted = extended << 34;
        endcase
    end

    always_ff @(posedge clk) begin
        shifted_held     <= shifted;
        shifted_subtract <= tag_product.subtract;
        term             <= shifted_subtract ? -shifted_held : shifted_held;
    end

    assign total_next = (tag_term.first ? (tag_term.template_step ? '0 : template_part) : total) + term;

    always_ff @(posedge clk) begin
        if (step_valid[4]) total <= total_next;
        if (step_valid[4] && tag_term.last && tag_term.template_step) template_part <= total_next;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) score_valid <= 1'b0;
        else       score_valid <= !flush && step_valid[4] && tag_term.last && !tag_term.template_step;
    end

    always_ff @(posedge clk) begin
        if (step_valid[4] && tag_term.last) begin
            score        <= total_next[55:0];
            score_column <= tag_term.column;
            score_line   <= tag_term.line;
        end
    end

endmodule

module return_geometry (
    input  logic             clk,
    input  logic             reset,

    input  logic             return_valid,
    output logic             return_ready,
    input  logic [29:0]      return_time,
    input  logic [16:0]      return_depth,
    input  logic [13:0]      return_tangent_x,
    input  logic [13:0]      return_tangent_y,
    input  logic [2:0]       return_lane,
    input  logic             return_bank,
    input  logic [1:0]       return_slot,

    input  logic [2:0][29:0] slot_t0,
    input  logic [2:0][4:0]  slot_spacing_log2,
    input  logic [2:0][3:0]  slot_count,

    output logic             pose_read_enable,
    output logic [4:0]       pose_read_address,
    input  logic [257:0]     pose_read_data,

    output logic             write_valid,
    output logic             write_bank,
    output logic [13:0]      write_cell,
    output logic [15:0]      write_elevation,

    output logic [1:0]       busy,
    output logic [5:0]       count_accepted,
    output logic             count_no_return,
    output logic             count_outside_table,
    output logic             count_outside_grid,
    output logic             drop_bank
);

    function automatic logic signed [17:0] saturate_18(input logic signed [33:0] value);
        if (value > 34'sd131071)       return 18'sd131071;
        else if (value < -34'sd131072) return -18'sd131072;
        else                           return value[17:0];
    endfunction

    // pose sample, T x y z then R row-major
    function automatic logic signed [31:0] sample_entry(input logic [257:0] sample, input int entry);
        if (entry < 9) return 32'(signed'(sample[96 + 18*entry +: 18]));
        else           return sample[32*(entry-9) +: 32];
    endfunction

    // Rounding to nearest with ties to even adds one to the kept bits when
    // the dropped part is above one half, or exactly one half with the kept
    // part odd. The add then takes this bit as its carry in.
    function automatic logic round_up_16(input logic [16:0] low);
        return low[15] && (low[14:0] != '0 || low[16]);
    endfunction

    function automatic logic signed [17:0] direction(input logic signed [32:0] sum);
        logic signed [20:0] rounded;
        rounded = 21'(signed'(sum[32:13])) + 21'({20'd0, sum[12] && (sum[11:0] != '0 || sum[13])});
        if (rounded > 21'sd131071)       return 18'sd131071;
        else if (rounded < -21'sd131072) return -18'sd131072;
        else                             return rounded[17:0];
    endfunction

    // one return every two clocks
    logic phase;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) phase <= 1'b0;
        else       phase <= !phase;
    end

    assign return_ready = phase;

    // input, with the time taken relative to the table
    wire [4:0]  slot_spacing = slot_spacing_log2[return_slot];
    wire [3:0]  slot_samples = slot_count[return_slot];

    logic        input_valid;
    logic [29:0] offset;
    logic [29:0] span;
    logic        table_usable;
    logic [4:0]  spacing;
    logic [16:0] input_depth;
    logic [13:0] input_tangent_x;
    logic [13:0] input_tangent_y;
    logic [2:0]  input_lane;
    logic        input_bank;
    logic [1:0]  input_slot;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            input_valid <= 1'b0;
            input_bank <= 1'b0;
        end else if (phase) begin
            input_valid <= return_valid;
            input_bank <= return_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (phase) begin
            offset <= return_time - slot_t0[return_slot];
            span <= 30'({slot_samples[2:0] - 3'd1, 24'd0} >> (5'd24 - slot_spacing));
            table_usable <= (slot_samples >= 4'd2) && (slot_samples <= 4'd8) &&
                            (slot_spacing >= 5'd14) && (slot_spacing <= 5'd24);
            spacing <= slot_spacing;
            input_depth <= return_depth;
            input_tangent_x <= return_tangent_x;
            input_tangent_y <= return_tangent_y;
            input_lane <= return_lane;
            input_slot <= return_slot;
        end
    end

    // table position and weight
    // The time is shifted so that the sample spacing ends at bit 24. Inside
    // the table it stays below 2^27, and a return outside it is dropped, so
    // the bits shifted out never matter.
    wire outside_table = !table_usable || offset[29] || (offset >= span);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0] position = {10'd0, offset} << (5'd24 - spacing);
    /* verilator lint_on UNUSEDSIGNAL */

    logic        stage0_valid;
    logic        stage0_bank;
    logic [2:0]  stage0_lane;
    logic        stage0_no_return;
    logic        stage0_outside;
    logic [16:0] stage0_depth;
    logic [13:0] stage0_tangent_x;
    logic [13:0] stage0_tangent_y;
    logic [2:0]  stage0_sample;
    logic [15:0] stage0_alpha;
    logic        stage0_round;
    logic [1:0]  stage0_slot;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage0_valid <= 1'b0;
            stage0_bank <= 1'b0;
        end else if (!phase) begin
            stage0_valid <= input_valid;
            stage0_bank <= input_bank;
        end
    end

    // the time fraction in 2^-16, rounded when the spacing is above 2^16
    always_ff @(posedge clk) begin
        if (!phase) begin
            stage0_lane <= input_lane;
            stage0_no_return <= (input_depth == 17'd0);
            stage0_outside <= outside_table;
            stage0_depth <= input_depth;
            stage0_tangent_x <= input_tangent_x;
            stage0_tangent_y <= input_tangent_y;
            stage0_sample <= position[26:24];
            stage0_alpha <= position[23:8];
            stage0_round <= position[7] && (position[6:0] != '0 || position[8]);
            stage0_slot <= input_slot;
        end
    end

    // table reads, sample i then sample i + 1
    assign pose_read_enable = stage0_valid;
    assign pose_read_address = {stage0_slot, phase ? stage0_sample : stage0_sample + 3'd1};

    logic [257:0] sample_low;
    logic [257:0] sample_high;

    always_ff @(posedge clk) begin
        if (phase) sample_high <= pose_read_data;
        else       sample_low <= pose_read_data;
    end

    // return fields along the pipeline
    logic        stage2_valid;
    logic        stage2_bank;
    logic        stage4_valid;
    logic        stage4_bank;
    logic        stage6_valid;
    logic        stage6_bank;
    logic        stage8_valid;
    logic        stage8_bank;
    logic        stage10_valid;
    logic        stage10_bank;
    logic        stage12_valid;
    logic        stage12_bank;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_bank <= 1'b0;
            stage4_valid <= 1'b0;
            stage4_bank <= 1'b0;
            stage6_valid <= 1'b0;
            stage6_bank <= 1'b0;
            stage8_valid <= 1'b0;
            stage8_bank <= 1'b0;
            stage10_valid <= 1'b0;
            stage10_bank <= 1'b0;
            stage12_valid <= 1'b0;
            stage12_bank <= 1'b0;
        end else if (!phase) begin
            stage2_valid <= stage0_valid;
            stage2_bank <= stage0_bank;
            stage4_valid <= stage2_valid;
            stage4_bank <= stage2_bank;
            stage6_valid <= stage4_valid;
            stage6_bank <= stage4_bank;
            stage8_valid <= stage6_valid;
            stage8_bank <= stage6_bank;
            stage10_valid <= stage8_valid;
            stage10_bank <= stage8_bank;
            stage12_valid <= stage10_valid;
            stage12_bank <= stage10_bank;
        end
    end

    logic [2:0]  stage2_lane;
    logic        stage2_no_return;
    logic        stage2_outside;
    logic [16:0] stage2_depth;
    logic [13:0] stage2_tangent_x;
    logic [13:0] stage2_tangent_y;
    logic [16:0] stage2_alpha;
    logic [2:0]  stage4_lane;
    logic        stage4_no_return;
    logic        stage4_outside;
    logic [16:0] stage4_depth;
    logic [13:0] stage4_tangent_x;
    logic [13:0] stage4_tangent_y;
    logic [2:0]  stage6_lane;
    logic        stage6_no_return;
    logic        stage6_outside;
    logic [16:0] stage6_depth;
    logic [13:0] stage6_tangent_x;
    logic [13:0] stage6_tangent_y;
    logic [2:0]  stage8_lane;
    logic        stage8_no_return;
    logic        stage8_outside;
    logic [16:0] stage8_depth;
    logic [2:0]  stage10_lane;
    logic        stage10_no_return;
    logic        stage10_outside;
    logic [2:0]  stage12_lane;
    logic        stage12_no_return;
    logic        stage12_outside;

    always_ff @(posedge clk) begin
        if (!phase) begin
            stage2_lane <= stage0_lane;
            stage2_no_return <= stage0_no_return;
            stage2_outside <= stage0_outside;
            stage2_depth <= stage0_depth;
            stage2_tangent_x <= stage0_tangent_x;
            stage2_tangent_y <= stage0_tangent_y;
            stage2_alpha <= {1'b0, stage0_alpha} + 17'(stage0_round);

            stage4_lane <= stage2_lane;
            stage4_no_return <= stage2_no_return;
            stage4_outside <= stage2_outside;
            stage4_depth <= stage2_depth;
            stage4_tangent_x <= stage2_tangent_x;
            stage4_tangent_y <= stage2_tangent_y;

            stage6_lane <= stage4_lane;
            stage6_no_return <= stage4_no_return;
            stage6_outside <= stage4_outside;
            stage6_depth <= stage4_depth;
            stage6_tangent_x <= stage4_tangent_x;
            stage6_tangent_y <= stage4_tangent_y;

            stage8_lane <= stage6_lane;
            stage8_no_return <= stage6_no_return;
            stage8_outside <= stage6_outside;
            stage8_depth <= stage6_depth;

            stage10_lane <= stage8_lane;
            stage10_no_return <= stage8_no_return;
            stage10_outside <= stage8_outside;

            stage12_lane <= stage10_lane;
            stage12_no_return <= stage10_no_return;
            stage12_outside <= stage10_outside;
        end
    end

    // pose differences, saturated to the multiplier width, R rows 0 and 1 first
    logic signed [17:0] delta_operand [6];
    logic signed [17:0] delta_late [6];
    logic [257:0]       sample_base;
    logic [257:0]       sample_late;

    always_ff @(posedge clk) begin
        if (!phase) begin
            for (int m = 0; m < 6; m++) begin
                delta_operand[m] <= saturate_18(34'(sample_entry(sample_high, m)) - 34'(sample_entry(sample_low, m)));
                delta_late[m] <= saturate_18(34'(sample_entry(sample_high, m + 6)) - 34'(sample_entry(sample_low, m + 6)));
            end
            sample_base <= sample_low;
            sample_late <= sample_base;
        end else begin
            for (int m = 0; m < 6; m++) delta_operand[m] <= delta_late[m];
        end
    end

    // interpolation products, R rows 0 and 1 first, then R row 2 and T
    // Each multiplier takes alpha from a copy of its own, kept through
    // synthesis, so that one register does not fan out over a multiplier row.
    logic [16:0] alpha_copy [6];

    (* keep *) always_ff @(posedge clk) begin
        if (!phase) for (int m = 0; m < 6; m++) alpha_copy[m] <= stage2_alpha;
    end

    // alpha reaches 65,536, so it takes the operand as a signed 18-bit value
    logic signed [35:0] interpolation [6];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 6; m++) interpolation[m] <= signed'({1'b0, alpha_copy[m]}) * delta_operand[m];
    end

    // interpolated pose
    // An interpolated entry lies between its two samples, so a rotation
    // entry fits its 18 bits and a position its 32.
    logic signed [17:0] rotation_low [6];
    logic signed [17:0] rotation_high [3];
    logic signed [31:0] translation_next [3];

    always_comb begin
        for (int e = 0; e < 6; e++)
            rotation_low[e] = 18'(sample_entry(sample_base, e)) + 18'(interpolation[e] >>> 16) +
                              18'(round_up_16(interpolation[e][16:0]));
        for (int e = 0; e < 3; e++) begin
            rotation_high[e] = 18'(sample_entry(sample_late, e + 6)) + 18'(interpolation[e] >>> 16) +
                               18'(round_up_16(interpolation[e][16:0]));
            translation_next[e] = sample_entry(sample_late, e + 9) + 32'(interpolation[e + 3] >>> 16) +
                                  32'(round_up_16(interpolation[e + 3][16:0]));
        end
    end

    // direction operands, three multipliers over two clocks
    // R00 a, R01 b, R10 a on the first clock, R11 b, R20 a, R21 b on the second
    logic signed [17:0] direction_rotation [3];
    logic signed [13:0] direction_tangent [3];
    logic signed [17:0] rotation_02;
    logic signed [17:0] rotation_11;
    logic signed [17:0] rotation_12;
    logic signed [17:0] rotation_22;
    logic signed [31:0] translation [3];

    always_ff @(posedge clk) begin
        if (!phase) begin
            direction_rotation[0] <= rotation_low[0];
            direction_rotation[1] <= rotation_low[1];
            direction_rotation[2] <= rotation_low[3];
            direction_tangent[0] <= stage4_tangent_x;
            direction_tangent[1] <= stage4_tangent_y;
            direction_tangent[2] <= stage4_tangent_x;
            rotation_02 <= rotation_low[2];
            rotation_11 <= rotation_low[4];
            rotation_12 <= rotation_low[5];
        end else begin
            direction_rotation[0] <= rotation_11;
            direction_rotation[1] <= rotation_high[0];
            direction_rotation[2] <= rotation_high[1];
            direction_tangent[0] <= stage6_tangent_y;
            direction_tangent[1] <= stage6_tangent_x;
            direction_tangent[2] <= stage6_tangent_y;
            rotation_22 <= rotation_high[2];
            for (int k = 0; k < 3; k++) translation[k] <= translation_next[k];
        end
    end

    logic signed [31:0] direction_product [3];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) direction_product[m] <= direction_rotation[m] * direction_tangent[m];
    end

    // direction sums, the column 2 term scaled by 2^13 in place of a tangent
    logic signed [32:0] sum_x;
    logic signed [32:0] partial_y;
    logic signed [32:0] sum_y;
    logic signed [32:0] sum_z;

    always_ff @(posedge clk) begin
        if (!phase) begin
            sum_x <= 33'(direction_product[0]) + 33'(direction_product[1]) + (33'(rotation_02) <<< 13);
            partial_y <= 33'(direction_product[2]) + (33'(rotation_12) <<< 13);
        end else begin
            sum_y <= partial_y + 33'(direction_product[0]);
            sum_z <= 33'(direction_product[1]) + 33'(direction_product[2]) + (33'(rotation_22) <<< 13);
        end
    end

    // depth products, two multipliers over two clocks, x first and y and z on the second
    logic        [16:0] depth;
    logic signed [17:0] depth_operand [2];
    logic signed [31:0] translation_late [3];
    logic signed [31:0] translation_final [2];

    always_ff @(posedge clk) begin
        if (phase) begin
            depth <= stage8_depth;
            depth_operand[0] <= direction(sum_x);
            for (int k = 0; k < 3; k++) translation_late[k] <= translation[k];
        end else begin
            depth_operand[0] <= direction(sum_y);
            depth_operand[1] <= direction(sum_z);
            translation_final[0] <= translation_late[1];
            translation_final[1] <= translation_late[2];
        end
    end

    wire signed [17:0] depth_signed = signed'({1'b0, depth});
    logic signed [35:0] depth_product [2];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 2; m++) depth_product[m] <= depth_signed * depth_operand[m];
    end

    // position above bit 16, the bits below are those of the depth product
    // bits 4:0 of x and y are the position inside the cell
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] position_x;
    logic signed [32:0] position_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [32:0] elevation;

    always_ff @(posedge clk) begin
        if (phase) begin
            position_x <= 33'(translation_late[0]) + 33'(depth_product[0] >>> 16);
        end else begin
            position_y <= 33'(translation_final[0]) + 33'(depth_product[0] >>> 16);
            elevation <= 33'(translation_final[1]) + 33'(depth_product[1] >>> 16) +
                         33'(depth_product[1][15] && (depth_product[1][14:0] != '0 ||
                                                      (depth_product[1][16] ^ translation_final[1][0])));
        end
    end

    // grid checks and write
    wire outside_grid = (position_x[32:12] != 21'd0) || (position_y[32:12] != 21'd0) ||
                        (elevation[32:16] != 17'd0);
    wire write_accept = stage12_valid && !stage12_no_return && !stage12_outside && !outside_grid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_bank <= 1'b0;
            count_no_return <= 1'b0;
            count_outside_table <= 1'b0;
            count_outside_grid <= 1'b0;
            drop_bank <= 1'b0;
            count_accepted <= '0;
        end else if (phase) begin
            write_valid <= write_accept;
            write_bank <= stage12_bank;
            count_no_return <= stage12_valid && stage12_no_return;
            count_outside_table <= stage12_valid && !stage12_no_return && stage12_outside;
            count_outside_grid <= stage12_valid && !stage12_no_return && !stage12_outside && outside_grid;
            drop_bank <= stage12_bank;
            for (int l = 0; l < 6; l++) count_accepted[l] <= write_accept && (stage12_lane == 3'(l));
        end else begin
            write_valid <= 1'b0;
            count_accepted <= '0;
            count_no_return <= 1'b0;
            count_outside_table <= 1'b0;
            count_outside_grid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (phase) begin
            write_cell <= {position_y[11:5], position_x[11:5]};
            write_elevation <= elevation[15:0];
        end
    end

    // banks with a return in flight
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            busy[b] = (input_valid && input_bank == b[0]) || (stage0_valid && stage0_bank == b[0]) ||
                      (stage2_valid && stage2_bank == b[0]) || (stage4_valid && stage4_bank == b[0]) ||
                      (stage6_valid && stage6_bank == b[0]) || (stage8_valid && stage8_bank == b[0]) ||
                      (stage10_valid && stage10_bank == b[0]) || (stage12_valid && stage12_bank == b[0]) ||
                      (write_valid && write_bank == b[0]);
        end
    end

endmodule

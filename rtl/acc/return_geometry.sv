module return_geometry (
    input  logic             clk,
    input  logic             reset,

    input  logic             return_valid,
    output logic             return_ready,
    input  logic [29:0]      return_time,
    input  logic [16:0]      return_range,
    input  logic [9:0]       return_beam,
    input  logic [2:0]       return_lane,
    input  logic             return_bank,
    input  logic [1:0]       return_slot,

    input  logic [2:0][29:0] slot_t0,
    input  logic [2:0][4:0]  slot_spacing_log2,
    input  logic [2:0][3:0]  slot_count,

    output logic             pose_read_enable,
    output logic [4:0]       pose_read_address,
    input  logic [257:0]     pose_read_data,

    output logic             beam_read_enable,
    output logic [9:0]       beam_read_address,
    input  logic [53:0]      beam_read_data,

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
    logic [16:0] input_range;
    logic [9:0]  input_beam;
    logic [2:0]  input_lane;
    logic        input_bank;
    logic [1:0]  input_slot;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            input_valid <= 1'b0;
            offset <= '0;
            span <= '0;
            table_usable <= 1'b0;
            spacing <= '0;
            input_range <= '0;
            input_beam <= '0;
            input_lane <= '0;
            input_bank <= 1'b0;
            input_slot <= '0;
        end else if (phase) begin
            input_valid <= return_valid;
            offset <= return_time - slot_t0[return_slot];
            span <= 30'({slot_samples[2:0] - 3'd1, 24'd0} >> (5'd24 - slot_spacing));
            table_usable <= (slot_samples >= 4'd2) && (slot_samples <= 4'd8) &&
                            (slot_spacing >= 5'd14) && (slot_spacing <= 5'd24);
            spacing <= slot_spacing;
            input_range <= return_range;
            input_beam <= return_beam;
            input_lane <= return_lane;
            input_bank <= return_bank;
            input_slot <= return_slot;
        end
    end

    // table position and weight
    wire outside_table = !table_usable || offset[29] || (offset >= span);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [45:0] position = {offset, 16'd0} >> spacing;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        stage0_valid;
    logic        stage0_bank;
    logic [2:0]  stage0_lane;
    logic        stage0_no_return;
    logic        stage0_outside;
    logic [16:0] stage0_range;
    logic [2:0]  stage0_sample;
    logic [15:0] stage0_alpha;
    logic [1:0]  stage0_slot;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage0_valid <= 1'b0;
            stage0_bank <= 1'b0;
            stage0_lane <= '0;
            stage0_no_return <= 1'b0;
            stage0_outside <= 1'b0;
            stage0_range <= '0;
            stage0_sample <= '0;
            stage0_alpha <= '0;
            stage0_slot <= '0;
        end else if (!phase) begin
            stage0_valid <= input_valid;
            stage0_bank <= input_bank;
            stage0_lane <= input_lane;
            stage0_no_return <= (input_range == 17'd0);
            stage0_outside <= outside_table;
            stage0_range <= input_range;
            stage0_sample <= position[18:16];
            stage0_alpha <= position[15:0];
            stage0_slot <= input_slot;
        end
    end

    // table reads, sample i then sample i + 1
    assign beam_read_enable = input_valid && !phase;
    assign beam_read_address = input_beam;
    assign pose_read_enable = stage0_valid;
    assign pose_read_address = {stage0_slot, phase ? stage0_sample : stage0_sample + 3'd1};

    logic        [35:0]  beam_vector;
    logic        [16:0]  beam_range;
    logic        [257:0] sample_low;
    logic        [257:0] sample_high;
    logic signed [17:0]  beam_operand;

    // every multiplier operand comes straight from a register, x first and z on the second clock
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            beam_vector <= '0;
            beam_range <= '0;
            beam_operand <= '0;
            sample_high <= '0;
            sample_low <= '0;
        end else if (phase) begin
            beam_vector <= beam_read_data[53:18];
            beam_range <= stage0_range;
            beam_operand <= signed'(beam_read_data[17:0]);
            sample_high <= pose_read_data;
        end else begin
            beam_operand <= signed'(beam_vector[35:18]);
            sample_low <= pose_read_data;
        end
    end

    // beam scaling, two multipliers over two clocks
    wire signed [17:0] range_operand = signed'({1'b0, beam_range});
    wire signed [35:0] beam_product_0 = range_operand * beam_operand;
    wire signed [35:0] beam_product_1 = range_operand * signed'(beam_vector[17:0]);

    logic signed [35:0] scaled_x;
    logic signed [35:0] scaled_y;
    logic signed [35:0] scaled_z;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            scaled_x <= '0;
            scaled_y <= '0;
            scaled_z <= '0;
        end else if (phase) begin
            scaled_z <= beam_product_0;
        end else begin
            scaled_x <= beam_product_0;
            scaled_y <= beam_product_1;
        end
    end

    // stage 2 and 4 flags
    logic        stage2_valid;
    logic        stage2_bank;
    logic [2:0]  stage2_lane;
    logic        stage2_no_return;
    logic        stage2_outside;
    logic [15:0] stage2_alpha;
    logic        stage4_valid;
    logic        stage4_bank;
    logic [2:0]  stage4_lane;
    logic        stage4_no_return;
    logic        stage4_outside;
    logic [15:0] stage4_alpha;

    // pose differences, saturated to the multiplier width, R rows 0 and 1 first
    logic signed [17:0] delta_operand [6];
    logic signed [17:0] delta_late [6];
    logic [257:0]       sample_base;
    logic signed [17:0] beam_scaled [3];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_bank <= 1'b0;
            stage2_lane <= '0;
            stage2_no_return <= 1'b0;
            stage2_outside <= 1'b0;
            stage2_alpha <= '0;
            stage4_valid <= 1'b0;
            stage4_bank <= 1'b0;
            stage4_lane <= '0;
            stage4_no_return <= 1'b0;
            stage4_outside <= 1'b0;
            stage4_alpha <= '0;
            for (int m = 0; m < 6; m++) begin
                delta_operand[m] <= '0;
                delta_late[m] <= '0;
            end
            sample_base <= '0;
            for (int j = 0; j < 3; j++) beam_scaled[j] <= '0;
        end else if (!phase) begin
            stage2_valid <= stage0_valid;
            stage2_bank <= stage0_bank;
            stage2_lane <= stage0_lane;
            stage2_no_return <= stage0_no_return;
            stage2_outside <= stage0_outside;
            stage2_alpha <= stage0_alpha;

            stage4_valid <= stage2_valid;
            stage4_bank <= stage2_bank;
            stage4_lane <= stage2_lane;
            stage4_no_return <= stage2_no_return;
            stage4_outside <= stage2_outside;
            stage4_alpha <= stage2_alpha;

            for (int m = 0; m < 6; m++) begin
                delta_operand[m] <= saturate_18(34'(sample_entry(sample_high, m)) - 34'(sample_entry(sample_low, m)));
                delta_late[m] <= saturate_18(34'(sample_entry(sample_high, m + 6)) - 34'(sample_entry(sample_low, m + 6)));
            end
            sample_base <= sample_low;
            beam_scaled[0] <= saturate_18(34'(scaled_x >>> 16));
            beam_scaled[1] <= saturate_18(34'(scaled_y >>> 16));
            beam_scaled[2] <= saturate_18(34'(scaled_z >>> 16));
        end else begin
            for (int m = 0; m < 6; m++) delta_operand[m] <= delta_late[m];
        end
    end

    // interpolation products, R rows 0 and 1 first, then R row 2 and T
    wire signed [17:0] alpha_operand = signed'({2'b00, stage4_alpha});
    logic signed [35:0] interpolation [6];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            for (int m = 0; m < 6; m++) interpolation[m] <= '0;
        end else begin
            for (int m = 0; m < 6; m++) interpolation[m] <= alpha_operand * delta_operand[m];
        end
    end

    // interpolated pose, loaded into the rotation operands
    logic [257:0]       sample_late;
    logic signed [17:0] rotation_01 [6];
    logic signed [17:0] rotation_2 [3];

    always_comb begin
        for (int e = 0; e < 6; e++) rotation_01[e] = 18'(sample_entry(sample_base, e) + 32'(interpolation[e] >>> 16));
        for (int e = 0; e < 3; e++) rotation_2[e] = 18'(sample_entry(sample_late, e + 6) + 32'(interpolation[e] >>> 16));
    end

    logic        stage6_valid;
    logic        stage6_bank;
    logic [2:0]  stage6_lane;
    logic        stage6_no_return;
    logic        stage6_outside;
    logic signed [17:0] rotation_12;
    logic signed [17:0] beam_late [3];
    logic signed [31:0] translation [3];
    logic signed [17:0] rotation_operand [5];
    logic signed [17:0] vector_operand [5];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage6_valid <= 1'b0;
            stage6_bank <= 1'b0;
            stage6_lane <= '0;
            stage6_no_return <= 1'b0;
            stage6_outside <= 1'b0;
            sample_late <= '0;
            rotation_12 <= '0;
            for (int j = 0; j < 3; j++) begin
                beam_late[j] <= '0;
                translation[j] <= '0;
            end
            for (int m = 0; m < 5; m++) begin
                rotation_operand[m] <= '0;
                vector_operand[m] <= '0;
            end
        end else if (!phase) begin
            stage6_valid <= stage4_valid;
            stage6_bank <= stage4_bank;
            stage6_lane <= stage4_lane;
            stage6_no_return <= stage4_no_return;
            stage6_outside <= stage4_outside;
            sample_late <= sample_base;
            rotation_12 <= rotation_01[5];
            for (int j = 0; j < 3; j++) beam_late[j] <= beam_scaled[j];

            // R00 v0, R01 v1, R02 v2, R10 v0, R11 v1
            for (int m = 0; m < 5; m++) begin
                rotation_operand[m] <= rotation_01[m];
                vector_operand[m] <= beam_scaled[m % 3];
            end
        end else begin
            for (int e = 0; e < 3; e++) translation[e] <= sample_entry(sample_late, e + 9) + 32'(interpolation[e + 3] >>> 16);

            // R12 v2, R20 v0, R21 v1, R22 v2
            rotation_operand[0] <= rotation_12;
            vector_operand[0] <= beam_late[2];
            for (int m = 1; m < 4; m++) begin
                rotation_operand[m] <= rotation_2[m - 1];
                vector_operand[m] <= beam_late[(m + 2) % 3];
            end
            rotation_operand[4] <= '0;
            vector_operand[4] <= '0;
        end
    end

    // rotation products, five multipliers over two clocks
    logic signed [35:0] rotated [5];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            for (int m = 0; m < 5; m++) rotated[m] <= '0;
        end else begin
            for (int m = 0; m < 5; m++) rotated[m] <= rotation_operand[m] * vector_operand[m];
        end
    end

    // sums and position
    logic signed [37:0] sum_x;
    logic signed [37:0] partial_y;
    logic signed [37:0] sum_y;
    logic signed [37:0] sum_z;
    logic signed [33:0] position_x;
    // bits 4:0 are the position inside the cell
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] position_x_late;
    logic signed [33:0] position_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [33:0] position_z;
    logic signed [31:0] translation_late [2];
    logic        stage8_valid;
    logic        stage8_bank;
    logic [2:0]  stage8_lane;
    logic        stage8_no_return;
    logic        stage8_outside;
    logic        stage10_valid;
    logic        stage10_bank;
    logic [2:0]  stage10_lane;
    logic        stage10_no_return;
    logic        stage10_outside;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sum_x <= '0;
            partial_y <= '0;
            sum_y <= '0;
            sum_z <= '0;
            position_x <= '0;
            position_x_late <= '0;
            position_y <= '0;
            position_z <= '0;
            translation_late[0] <= '0;
            translation_late[1] <= '0;
            stage8_valid <= 1'b0;
            stage8_bank <= 1'b0;
            stage8_lane <= '0;
            stage8_no_return <= 1'b0;
            stage8_outside <= 1'b0;
            stage10_valid <= 1'b0;
            stage10_bank <= 1'b0;
            stage10_lane <= '0;
            stage10_no_return <= 1'b0;
            stage10_outside <= 1'b0;
        end else if (!phase) begin
            sum_x <= 38'(rotated[0]) + 38'(rotated[1]) + 38'(rotated[2]);
            partial_y <= 38'(rotated[3]) + 38'(rotated[4]);
            stage8_valid <= stage6_valid;
            stage8_bank <= stage6_bank;
            stage8_lane <= stage6_lane;
            stage8_no_return <= stage6_no_return;
            stage8_outside <= stage6_outside;

            position_y <= 34'(translation_late[0]) + 34'(sum_y >>> 16);
            position_z <= 34'(translation_late[1]) + 34'(sum_z >>> 16);
            position_x_late <= position_x;
            stage10_valid <= stage8_valid;
            stage10_bank <= stage8_bank;
            stage10_lane <= stage8_lane;
            stage10_no_return <= stage8_no_return;
            stage10_outside <= stage8_outside;
        end else begin
            sum_y <= partial_y + 38'(rotated[0]);
            sum_z <= 38'(rotated[1]) + 38'(rotated[2]) + 38'(rotated[3]);
            position_x <= 34'(translation[0]) + 34'(sum_x >>> 16);
            translation_late[0] <= translation[1];
            translation_late[1] <= translation[2];
        end
    end

    // grid checks and write
    wire outside_grid = (position_x_late[33:12] != 22'd0) || (position_y[33:12] != 22'd0) ||
                        (position_z[33:16] != 18'd0);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_bank <= 1'b0;
            write_cell <= '0;
            write_elevation <= '0;
            count_no_return <= 1'b0;
            count_outside_table <= 1'b0;
            count_outside_grid <= 1'b0;
            drop_bank <= 1'b0;
            count_accepted <= '0;
        end else if (phase) begin
            write_valid <= stage10_valid && !stage10_no_return && !stage10_outside && !outside_grid;
            write_bank <= stage10_bank;
            write_cell <= {position_y[11:5], position_x_late[11:5]};
            write_elevation <= position_z[15:0];
            count_no_return <= stage10_valid && stage10_no_return;
            count_outside_table <= stage10_valid && !stage10_no_return && stage10_outside;
            count_outside_grid <= stage10_valid && !stage10_no_return && !stage10_outside && outside_grid;
            drop_bank <= stage10_bank;
            for (int l = 0; l < 6; l++) begin
                count_accepted[l] <= stage10_valid && !stage10_no_return && !stage10_outside && !outside_grid &&
                                     (stage10_lane == 3'(l));
            end
        end else begin
            write_valid <= 1'b0;
            count_accepted <= '0;
            count_no_return <= 1'b0;
            count_outside_table <= 1'b0;
            count_outside_grid <= 1'b0;
        end
    end

    // banks with a return in flight
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            busy[b] = (input_valid && input_bank == b[0]) || (stage0_valid && stage0_bank == b[0]) ||
                      (stage2_valid && stage2_bank == b[0]) || (stage4_valid && stage4_bank == b[0]) ||
                      (stage6_valid && stage6_bank == b[0]) || (stage8_valid && stage8_bank == b[0]) ||
                      (stage10_valid && stage10_bank == b[0]) || (write_valid && write_bank == b[0]);
        end
    end

endmodule

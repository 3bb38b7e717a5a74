module decoder_8b10b (
    input  logic       clk,
    input  logic [9:0] code,
    output logic       k,
    output logic [7:0] data,
    output logic       code_violation
);

    // everything the 6b block tells about a code
    typedef struct packed {
        logic [4:0] x;
        logic       k28;
        logic       k28_negative;
        logic       data_negative;
        logic       data_positive;
        logic       primary_negative;
        logic       alternate_negative;
        logic       primary_positive;
        logic       alternate_positive;
        logic       control_negative;
        logic       control_positive;
    } six_entry_t;

    function automatic six_entry_t six_entry(input logic [5:0] six);
        logic [4:0] x;
        logic       valid;
        logic       k28;
        logic [2:0] ones;
        logic       negative;
        logic       positive;
        logic       alternate_minus;
        logic       alternate_plus;
        logic       control_seven;

        x = '0;
        valid = 1'b1;
        k28 = 1'b0;
        unique case (six)
            6'b100111, 6'b011000: x = 5'd0;
            6'b011101, 6'b100010: x = 5'd1;
            6'b101101, 6'b010010: x = 5'd2;
            6'b110001:            x = 5'd3;
            6'b110101, 6'b001010: x = 5'd4;
            6'b101001:            x = 5'd5;
            6'b011001:            x = 5'd6;
            6'b111000, 6'b000111: x = 5'd7;
            6'b111001, 6'b000110: x = 5'd8;
            6'b100101:            x = 5'd9;
            6'b010101:            x = 5'd10;
            6'b110100:            x = 5'd11;
            6'b001101:            x = 5'd12;
            6'b101100:            x = 5'd13;
            6'b011100:            x = 5'd14;
            6'b010111, 6'b101000: x = 5'd15;
            6'b011011, 6'b100100: x = 5'd16;
            6'b100011:            x = 5'd17;
            6'b010011:            x = 5'd18;
            6'b110010:            x = 5'd19;
            6'b001011:            x = 5'd20;
            6'b101010:            x = 5'd21;
            6'b011010:            x = 5'd22;
            6'b111010, 6'b000101: x = 5'd23;
            6'b110011, 6'b001100: x = 5'd24;
            6'b100110:            x = 5'd25;
            6'b010110:            x = 5'd26;
            6'b110110, 6'b001001: x = 5'd27;
            6'b001110:            x = 5'd28;
            6'b101110, 6'b010001: x = 5'd29;
            6'b011110, 6'b100001: x = 5'd30;
            6'b101011, 6'b010100: x = 5'd31;
            6'b001111, 6'b110000: begin
                x = 5'd28;
                k28 = 1'b1;
            end
            default: valid = 1'b0;
        endcase

        // Running disparity ahead of the 4b block. A block with more ones
        // leaves it positive and one with fewer leaves it negative. D.7 is
        // balanced but has a separate form in each column.
        ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
        negative = valid && (six == 6'b111000 || (six != 6'b000111 && ones <= 3'd3));
        positive = valid && (six == 6'b000111 || (six != 6'b111000 && ones >= 3'd3));

        alternate_minus = x == 5'd17 || x == 5'd18 || x == 5'd20;
        alternate_plus = x == 5'd11 || x == 5'd13 || x == 5'd14;
        control_seven = !k28 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

        six_entry.x = x;
        six_entry.k28 = k28;
        six_entry.k28_negative = k28 && negative;
        six_entry.data_negative = !k28 && negative;
        six_entry.data_positive = !k28 && positive;
        six_entry.primary_negative = !k28 && negative && !alternate_minus;
        six_entry.alternate_negative = !k28 && negative && (alternate_minus || control_seven);
        six_entry.primary_positive = !k28 && positive && !alternate_plus;
        six_entry.alternate_positive = !k28 && positive && (alternate_plus || control_seven);
        six_entry.control_negative = control_seven && negative;
        six_entry.control_positive = control_seven && positive;
    endfunction

    // stage 1: the 6b table split four ways on bits a and b, and the 4b block
    // Splitting the table keeps each stage within three LUT levels.
    six_entry_t [3:0] six_part;
    logic [1:0]       six_top;
    logic [2:0]       y_data;
    logic [2:0]       y_k28_negative;
    logic             four_data_negative;
    logic             four_data_positive;
    logic             four_k28_negative;
    logic             four_k28_positive;
    logic             four_primary_negative;
    logic             four_alternate_negative;
    logic             four_primary_positive;
    logic             four_alternate_positive;

    wire [3:0] four = code[3:0];

    // 4b codes of each column, one bit per code value
    localparam logic [15:0] DATA_NEGATIVE = 16'b0011_1110_0110_0000;
    localparam logic [15:0] DATA_POSITIVE = 16'b0000_0110_0111_1100;
    localparam logic [15:0] K28_NEGATIVE  = 16'b0011_1110_1110_0000;
    localparam logic [15:0] K28_POSITIVE  = 16'b0000_0111_0111_1100;

    always_ff @(posedge clk) begin
        for (int part = 0; part < 4; part++)
            six_part[part] <= six_entry({2'(part), code[7:4]});
        six_top <= code[9:8];

        unique case (four)
            4'b1011, 4'b0100: y_data <= 3'd0;
            4'b1001:          y_data <= 3'd1;
            4'b0101:          y_data <= 3'd2;
            4'b1100, 4'b0011: y_data <= 3'd3;
            4'b1101, 4'b0010: y_data <= 3'd4;
            4'b1010:          y_data <= 3'd5;
            4'b0110:          y_data <= 3'd6;
            default:          y_data <= 3'd7;
        endcase
        unique case (four)
            4'b1011: y_k28_negative <= 3'd0;
            4'b0110: y_k28_negative <= 3'd1;
            4'b1010: y_k28_negative <= 3'd2;
            4'b1100: y_k28_negative <= 3'd3;
            4'b1101: y_k28_negative <= 3'd4;
            4'b0101: y_k28_negative <= 3'd5;
            4'b1001: y_k28_negative <= 3'd6;
            default: y_k28_negative <= 3'd7;
        endcase
        four_data_negative <= DATA_NEGATIVE[four];
        four_data_positive <= DATA_POSITIVE[four];
        four_k28_negative <= K28_NEGATIVE[four];
        four_k28_positive <= K28_POSITIVE[four];
        four_primary_negative <= four == 4'b1110;
        four_alternate_negative <= four == 4'b0111;
        four_primary_positive <= four == 4'b0001;
        four_alternate_positive <= four == 4'b1000;
    end

    // stage 2: the 6b entry, each column term on its own
    six_entry_t six;
    logic [4:0] x;
    logic [7:0] valid_terms;
    logic [2:0] control_terms;
    logic [2:0] y;

    always_comb six = six_part[six_top];

    always_ff @(posedge clk) begin
        valid_terms <= {six.data_negative && four_data_negative,
                        six.data_positive && four_data_positive,
                        six.primary_negative && four_primary_negative,
                        six.alternate_negative && four_alternate_negative,
                        six.primary_positive && four_primary_positive,
                        six.alternate_positive && four_alternate_positive,
                        six.k28_negative && four_k28_negative,
                        six.k28 && !six.k28_negative && four_k28_positive};
        control_terms <= {six.k28, six.control_negative && four_alternate_negative,
                          six.control_positive && four_alternate_positive};
        y <= six.k28_negative ? y_k28_negative : y_data;
        x <= six.x;
    end

    // stage 3: the 4b block in its column
    logic       joined_valid;
    logic       joined_control;
    logic [7:0] joined_data;

    always_ff @(posedge clk) begin
        joined_valid <= valid_terms != '0;
        joined_control <= control_terms != '0;
        joined_data <= {y, x};
    end

    // stage 4: violations decode as zero
    always_ff @(posedge clk) begin
        code_violation <= !joined_valid;
        k <= joined_valid && joined_control;
        data <= joined_valid ? joined_data : 8'h00;
    end

endmodule

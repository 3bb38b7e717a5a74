module hazard_operand #(
    parameter int FORM = 0
) (
    input  logic               clk,
    input  logic               first,
    input  logic               second,
    input  logic signed [17:0] value_first,
    input  logic signed [17:0] value_second,
    output logic signed [17:0] value
);

    always_ff @(posedge clk) begin
        case (FORM % 4)
            0:       value <= first ? value_first : value_second;
            1:       value <= second ? value_second : value_first;
            2:       if (first) value <= value_first; else if (second) value <= value_second;
            default: if (first || second) value <= second ? value_second : value_first;
        endcase
    end

endmodule

// Every MULT18X18D gets two operand registers of its own in series, so that
// the long route from the operand sources ends in a register and the second
// one can sit beside the multiplier. Registers with the same input would be
// merged by synthesis into one that drives several multipliers across the
// die, so the copies of one chunk select their operand in different but
// equivalent ways (FORM 0 to 3). The product is registered twice as well,
// once beside the multiplier and once beside the adder tree.
module hazard_product #(
    parameter int A_FORM = 0,
    parameter int B_FORM = 0
) (
    input  logic               clk,
    input  logic               first,
    input  logic               second,
    input  logic signed [17:0] a_first,
    input  logic signed [17:0] a_second,
    input  logic signed [17:0] b_first,
    input  logic signed [17:0] b_second,
    output logic signed [35:0] product
);

    logic signed [17:0] a, b, a_near, b_near;
    logic signed [35:0] product_near;

    hazard_operand #(.FORM(A_FORM)) a_operand (
        .clk, .first, .second, .value_first(a_first), .value_second(a_second), .value(a)
    );
    hazard_operand #(.FORM(B_FORM)) b_operand (
        .clk, .first, .second, .value_first(b_first), .value_second(b_second), .value(b)
    );

    always_ff @(posedge clk) begin
        a_near       <= a;
        b_near       <= b;
        product_near <= a_near * b_near;
        product      <= product_near;
    end

endmodule

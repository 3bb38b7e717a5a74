// DELAYG passes its input straight through, because the simulated clock tree
// has no insertion delay for it to match

/* verilator lint_off DECLFILENAME */

module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);
    assign CLKO = CLKI && CE;
endmodule

/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = "DELAY0"
) (
    input  logic A,
    output logic Z
);
    assign Z = A;
endmodule

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);
    logic rising_sample;
    logic falling_sample;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) rising_sample <= 1'b0;
        else     rising_sample <= D;
    end

    always_ff @(negedge SCLK or posedge RST) begin
        if (RST) falling_sample <= 1'b0;
        else     falling_sample <= D;
    end

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rising_sample;
            Q1 <= falling_sample;
        end
    end
endmodule

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);
    logic first;
    logic second;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;
endmodule

module OFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic SP,
    input  logic CD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK or posedge CD) begin
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
    end
endmodule

module OFS1P3BX #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic SP,
    input  logic PD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK or posedge PD) begin
        if (PD)      Q <= 1'b1;
        else if (SP) Q <= D;
    end
endmodule

module IFS1P3DX #(
    parameter GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic SP,
    input  logic CD,
    input  logic D,
    output logic Q
);
    always_ff @(posedge SCLK or posedge CD) begin
        if (CD)      Q <= 1'b0;
        else if (SP) Q <= D;
    end
endmodule
/* verilator lint_on UNUSEDPARAM */

module BB (
    input  logic I,
    input  logic T,
    output logic O,
    inout  wire  B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

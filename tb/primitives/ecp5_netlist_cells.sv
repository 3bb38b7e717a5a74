/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

// an I/O buffer with the tristate written as a plain assignment, so that the
// simulator can split it at the top-level pins. The yosys model resolves T
// with a procedural z test that cannot be split.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);
    generate
        if (DIR == "INPUT") begin : input_buffer
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_buffer
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_buffer
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate
endmodule

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter STDBY_ENABLE = "DISABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter ICP_CURRENT = 0,
    parameter LPF_RESISTOR = 0,
    parameter MFG_ENABLE_FILTEROPAMP = 0,
    parameter MFG_GMCREF_SEL = 0,
    parameter integer LOCK_CYCLES = 64
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP = 1'b0,
    output reg CLKOS = 1'b0,
    output reg CLKOS2 = 1'b0,
    output reg CLKOS3 = 1'b0,
    output reg LOCK = 1'b0,
    output INTLOCK, REFCLK, CLKINTFB
);

    // the outputs run free from time zero like the behavioural PLLs, with the
    // VCO period derived from the 25 MHz reference
    localparam real ReferencePs = 40000.0;
    localparam real VcoPs = ReferencePs * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

    function automatic real lag(input integer cphase, input integer fphase);
        return (cphase - CLKOP_CPHASE + fphase / 8.0) * VcoPs;
    endfunction

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL: feedback %s is not modelled", FEEDBK_PATH);
    end

    initial begin
        #((lag(CLKOP_CPHASE, CLKOP_FPHASE) + VcoPs * CLKOP_DIV / 2.0) * 1ps);
        forever begin
            CLKOP = !CLKOP;
            #(VcoPs * CLKOP_DIV / 2.0 * 1ps);
        end
    end

    initial if (CLKOS_ENABLE == "ENABLED") begin
        #((lag(CLKOS_CPHASE, CLKOS_FPHASE) + VcoPs * CLKOS_DIV / 2.0) * 1ps);
        forever begin
            CLKOS = !CLKOS;
            #(VcoPs * CLKOS_DIV / 2.0 * 1ps);
        end
    end

    initial if (CLKOS2_ENABLE == "ENABLED") begin
        #((lag(CLKOS2_CPHASE, CLKOS2_FPHASE) + VcoPs * CLKOS2_DIV / 2.0) * 1ps);
        forever begin
            CLKOS2 = !CLKOS2;
            #(VcoPs * CLKOS2_DIV / 2.0 * 1ps);
        end
    end

    initial if (CLKOS3_ENABLE == "ENABLED") begin
        #((lag(CLKOS3_CPHASE, CLKOS3_FPHASE) + VcoPs * CLKOS3_DIV / 2.0) * 1ps);
        forever begin
            CLKOS3 = !CLKOS3;
            #(VcoPs * CLKOS3_DIV / 2.0 * 1ps);
        end
    end

    integer reference_edges = 0;
    always @(posedge CLKI) begin
        if (reference_edges < LOCK_CYCLES) reference_edges <= reference_edges + 1;
        LOCK <= reference_edges >= LOCK_CYCLES - 1;
    end

endmodule

module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    // each register may use clock 0 to 3 or be left out, with a
    // synchronous reset and a clock enable of the same number
    function automatic integer port(input [8*8-1:0] name);
        return name == "CLK0" || name == "CE0" || name == "RST0" ? 0 :
               name == "CLK1" || name == "CE1" || name == "RST1" ? 1 :
               name == "CLK2" || name == "CE2" || name == "RST2" ? 2 :
               name == "CLK3" || name == "CE3" || name == "RST3" ? 3 : -1;
    endfunction

    initial begin
        if (SOURCEB_MODE != "B_SHIFT" || MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC" || CAS_MATCH_REG != "FALSE")
            $fatal(1, "MULT18X18D: only the plain multiplier is modelled");
    end

    wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets = {RST3, RST2, RST1, RST0};

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [19:0] a_stage, b_stage;
    wire [36:0] p_pipe, p_stage;

    mult_register #(.WIDTH(20), .CLOCK(port(REG_INPUTA_CLK)), .ENABLE(port(REG_INPUTA_CE)), .RESET(port(REG_INPUTA_RST)))
        input_a (.clocks, .enables, .resets, .d({SIGNEDA, SOURCEA, a_in}), .q(a_stage));
    mult_register #(.WIDTH(20), .CLOCK(port(REG_INPUTB_CLK)), .ENABLE(port(REG_INPUTB_CE)), .RESET(port(REG_INPUTB_RST)))
        input_b (.clocks, .enables, .resets, .d({SIGNEDB, SOURCEB, b_in}), .q(b_stage));

    wire signed [18:0] a_extended = {a_stage[19] & a_stage[17], a_stage[17:0]};
    wire signed [18:0] b_extended = {b_stage[19] & b_stage[17], b_stage[17:0]};
    wire signed [37:0] product = a_extended * b_extended;

    mult_register #(.WIDTH(37), .CLOCK(port(REG_PIPELINE_CLK)), .ENABLE(port(REG_PIPELINE_CE)), .RESET(port(REG_PIPELINE_RST)))
        pipeline (.clocks, .enables, .resets, .d({a_stage[19] | b_stage[19], product[35:0]}), .q(p_pipe));
    mult_register #(.WIDTH(37), .CLOCK(port(REG_OUTPUT_CLK)), .ENABLE(port(REG_OUTPUT_CE)), .RESET(port(REG_OUTPUT_RST)))
        output_stage (.clocks, .enables, .resets, .d(p_pipe), .q(p_stage));

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_stage[35:0];
    assign SIGNEDP = p_stage[36];
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = '0;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule

// a multiplier register, or a wire when CLOCK is -1
module mult_register #(
    parameter integer WIDTH = 18,
    parameter integer CLOCK = -1,
    parameter integer ENABLE = 0,
    parameter integer RESET = 0
) (
    input  [3:0]       clocks,
    input  [3:0]       enables,
    input  [3:0]       resets,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);
    generate
        if (CLOCK < 0) begin : bypass
            assign q = d;
        end else begin : registered
            reg [WIDTH-1:0] value = '0;
            always @(posedge clocks[CLOCK])
                if (resets[RESET]) value <= '0;
                else if (enables[ENABLE]) value <= d;
            assign q = value;
        end
    endgenerate
endmodule

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0, parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0, parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0, parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0, parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0, parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0, parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0, parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0, parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0, parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0, parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0, parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0, parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0, parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0, parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0, parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0, parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0,
    parameter INITVAL_DATA = "NONE"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // Ports of one width keep one word per address. A 9-bit port beside an
    // 18-bit one sees half of an 18-bit word, and in the 36-bit mode port A
    // writes and port B reads, with the upper half on DIB and DOB.
    localparam bit Wide = DATA_WIDTH_A == 36;
    localparam bit Mixed = DATA_WIDTH_A != DATA_WIDTH_B;

    function automatic integer address_shift(input integer width);
        return width == 1 ? 0 : width == 2 ? 1 : width == 4 ? 2 : width == 9 ? 3 : 4;
    endfunction

    logic [17:0] memory [16384];
    logic [35:0] wide_memory [512];

    function automatic logic [319:0] slice(input integer index);
        case (index)
            'h00: slice = INITVAL_00;
            'h01: slice = INITVAL_01;
            'h02: slice = INITVAL_02;
            'h03: slice = INITVAL_03;
            'h04: slice = INITVAL_04;
            'h05: slice = INITVAL_05;
            'h06: slice = INITVAL_06;
            'h07: slice = INITVAL_07;
            'h08: slice = INITVAL_08;
            'h09: slice = INITVAL_09;
            'h0A: slice = INITVAL_0A;
            'h0B: slice = INITVAL_0B;
            'h0C: slice = INITVAL_0C;
            'h0D: slice = INITVAL_0D;
            'h0E: slice = INITVAL_0E;
            'h0F: slice = INITVAL_0F;
            'h10: slice = INITVAL_10;
            'h11: slice = INITVAL_11;
            'h12: slice = INITVAL_12;
            'h13: slice = INITVAL_13;
            'h14: slice = INITVAL_14;
            'h15: slice = INITVAL_15;
            'h16: slice = INITVAL_16;
            'h17: slice = INITVAL_17;
            'h18: slice = INITVAL_18;
            'h19: slice = INITVAL_19;
            'h1A: slice = INITVAL_1A;
            'h1B: slice = INITVAL_1B;
            'h1C: slice = INITVAL_1C;
            'h1D: slice = INITVAL_1D;
            'h1E: slice = INITVAL_1E;
            'h1F: slice = INITVAL_1F;
            'h20: slice = INITVAL_20;
            'h21: slice = INITVAL_21;
            'h22: slice = INITVAL_22;
            'h23: slice = INITVAL_23;
            'h24: slice = INITVAL_24;
            'h25: slice = INITVAL_25;
            'h26: slice = INITVAL_26;
            'h27: slice = INITVAL_27;
            'h28: slice = INITVAL_28;
            'h29: slice = INITVAL_29;
            'h2A: slice = INITVAL_2A;
            'h2B: slice = INITVAL_2B;
            'h2C: slice = INITVAL_2C;
            'h2D: slice = INITVAL_2D;
            'h2E: slice = INITVAL_2E;
            'h2F: slice = INITVAL_2F;
            'h30: slice = INITVAL_30;
            'h31: slice = INITVAL_31;
            'h32: slice = INITVAL_32;
            'h33: slice = INITVAL_33;
            'h34: slice = INITVAL_34;
            'h35: slice = INITVAL_35;
            'h36: slice = INITVAL_36;
            'h37: slice = INITVAL_37;
            'h38: slice = INITVAL_38;
            'h39: slice = INITVAL_39;
            'h3A: slice = INITVAL_3A;
            'h3B: slice = INITVAL_3B;
            'h3C: slice = INITVAL_3C;
            'h3D: slice = INITVAL_3D;
            'h3E: slice = INITVAL_3E;
            'h3F: slice = INITVAL_3F;
            default: slice = '0;
        endcase
    endfunction

    initial begin
        if (!(Wide && DATA_WIDTH_B == 36) && !(!Mixed && DATA_WIDTH_A inside {1, 2, 4, 9, 18}) &&
            !(Mixed && DATA_WIDTH_A inside {9, 18} && DATA_WIDTH_B inside {9, 18}))
            $fatal(1, "DP16KD: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000") $fatal(1, "DP16KD: chip select decoding is not modelled");
        for (int index = 0; index < 64; index++)
            if (slice(index) != '0) $fatal(1, "DP16KD: initial contents are not modelled");
        for (int word = 0; word < 16384; word++) memory[word] = '0;
        for (int word = 0; word < 512; word++) wide_memory[word] = '0;
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

    wire [35:0] wide_data = {data_b, data_a};
    logic [17:0] latch_a = '0, latch_b = '0, out_a = '0, out_b = '0;

    // the read latch takes its value with a nonblocking assignment, so that
    // logic on the same clock sees the old output
    task automatic access(input integer width, input logic [13:0] address, input logic write, input logic [17:0] data,
                          input string mode, output logic update, output logic [17:0] result);
        integer word;
        logic [17:0] old, mask;
        word = Mixed ? address[13:4] : address >> address_shift(width);
        old = memory[word];
        mask = width == 18 ? {{9{address[1]}}, {9{address[0]}}} : (18'h3FFFF >> (18 - width));
        if (Mixed && width == 9) begin
            if (write && address[3]) memory[word][17:9] = data[8:0];
            if (write && !address[3]) memory[word][8:0] = data[8:0];
        end else if (write) begin
            memory[word] = (old & ~mask) | (data & mask);
        end
        update = !write || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
        result = mode == "READBEFOREWRITE" ? old : memory[word];
        if (Mixed && width == 9) result = {9'b0, address[3] ? result[17:9] : result[8:0]};
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock_a or posedge RSTA) port_a();
            always @(posedge clock_b or posedge RSTB) port_b();
        end else begin : synchronous
            always @(posedge clock_a) port_a();
            always @(posedge clock_b) port_b();
        end
    endgenerate

    task automatic port_a();
        logic update;
        logic [17:0] result;
        if (RSTA) begin
            latch_a <= '0;
            out_a <= '0;
        end else if (Wide) begin
            if (CEA && select_a && WEA)
                for (int lane = 0; lane < 4; lane++)
                    if (address_a[lane]) wide_memory[address_a[13:5]][9 * lane +: 9] = wide_data[9 * lane +: 9];
        end else begin
            if (OCEA) out_a <= latch_a;
            if (CEA && select_a) begin
                access(DATA_WIDTH_A, address_a, WEA, data_a, WRITEMODE_A, update, result);
                if (update) latch_a <= result;
            end
        end
    endtask

    task automatic port_b();
        logic update;
        logic [17:0] result;
        if (RSTB) begin
            latch_b <= '0;
            out_b <= '0;
            if (Wide) latch_a <= '0;
        end else if (Wide) begin
            if (CEB && select_b) {latch_b, latch_a} <= wide_memory[address_b[13:5]];
        end else begin
            if (OCEB) out_b <= latch_b;
            if (CEB && select_b) begin
                access(DATA_WIDTH_B, address_b, WEB, data_b, WRITEMODE_B, update, result);
                if (update) latch_b <= result;
            end
        end
    endtask

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? out_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? out_b : latch_b;

endmodule

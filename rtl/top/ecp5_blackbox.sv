// read_slang does not see the parameters of the blackboxes that yosys loads
// itself, so the parameterised primitives are declared here. only the
// parameters that this design sets are listed, and nextpnr keeps its own
// defaults for the rest. DEL_VALUE defaults to the string DELAY0 because
// nextpnr lets any other value override DEL_MODE.

/* verilator lint_off DECLFILENAME */
// the bodies are empty, so nothing inside is used or driven
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */

(* blackbox *)
module EHXPLLL #(
    parameter int    CLKI_DIV        = 1,
    parameter int    CLKFB_DIV       = 1,
    parameter string FEEDBK_PATH     = "CLKOP",
    parameter string CLKOP_ENABLE    = "ENABLED",
    parameter string CLKOS_ENABLE    = "DISABLED",
    parameter string CLKOS2_ENABLE   = "DISABLED",
    parameter int    CLKOP_DIV       = 8,
    parameter int    CLKOS_DIV       = 8,
    parameter int    CLKOS2_DIV      = 8,
    parameter int    CLKOP_CPHASE    = 0,
    parameter int    CLKOS_CPHASE    = 0,
    parameter int    CLKOS2_CPHASE   = 0,
    parameter int    CLKOP_FPHASE    = 0,
    parameter int    CLKOS_FPHASE    = 0,
    parameter int    CLKOS2_FPHASE   = 0,
    parameter string OUTDIVIDER_MUXA = "DIVA",
    parameter string OUTDIVIDER_MUXB = "DIVB",
    parameter string OUTDIVIDER_MUXC = "DIVC",
    parameter string PLLRST_ENA      = "DISABLED",
    parameter string INTFB_WAKE      = "DISABLED",
    parameter string STDBY_ENABLE    = "DISABLED",
    parameter string DPHASE_SOURCE   = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
endmodule

(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  A,
    input  B,
    input  C,
    input  D,
    output Z
);
endmodule

(* blackbox *)
module DELAYG #(
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter string DEL_VALUE = "DELAY0"
) (
    input  A,
    output Z
);
endmodule

(* blackbox *)
module IDDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
endmodule

// pll_core and pll_sram share a file, so that one swap replaces both in simulation
/* verilator lint_off DECLFILENAME */
// unused pll outputs are left open
/* verilator lint_off PINCONNECTEMPTY */

module pll_core (
    input  logic ref_clk,
    output logic core_clk,
    output logic acc_clk,
    output logic lock
);

    logic feedback;

    assign core_clk = feedback;

    // pfd 12.5 MHz, vco 450 MHz
    // the corner is fixed so that the clock tree is the same from run to run.
    // nextpnr reads the loop filter settings from the attributes and takes
    // zero for any that is missing, which leaves the charge pump off.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(9),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll (
        .CLKI(ref_clk),
        .CLKFB(feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(feedback),
        .CLKOS(acc_clk),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

endmodule

module pll_sram #(
    parameter int CAPTURE_A_STEPS = 26,
    parameter int CAPTURE_B_STEPS = 26
) (
    input  logic ref_clk,
    output logic sram_clk,
    output logic sram_a_capture_clk,
    output logic sram_b_capture_clk,
    output logic lock
);

    localparam int OutputDivider = 4;
    localparam int BaseCoarse = OutputDivider - 1;

    logic feedback;

    assign sram_clk = feedback;

    // pfd 25 MHz, vco 500 MHz, corner between the two sram sides
    // a capture phase counts eighths of a vco period (0.25 ns) after sram_clk
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(OutputDivider),
        .CLKOP_CPHASE(BaseCoarse),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(OutputDivider),
        .CLKOS_CPHASE(BaseCoarse + CAPTURE_A_STEPS / 8),
        .CLKOS_FPHASE(CAPTURE_A_STEPS % 8),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(OutputDivider),
        .CLKOS2_CPHASE(BaseCoarse + CAPTURE_B_STEPS / 8),
        .CLKOS2_FPHASE(CAPTURE_B_STEPS % 8),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) pll (
        .CLKI(ref_clk),
        .CLKFB(feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(feedback),
        .CLKOS(sram_a_capture_clk),
        .CLKOS2(sram_b_capture_clk),
        .CLKOS3(),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

endmodule

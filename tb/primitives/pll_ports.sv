// port lists of the behavioural PLLs, so that yosys can keep them as black
// boxes when it writes the RTL out for the four-state run

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */

module pll_core (
    input  logic ref_clk,
    output logic core_clk,
    output logic acc_clk,
    output logic lock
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
endmodule

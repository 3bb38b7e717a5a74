// the outputs run free from time zero at the nominal rates and are not
// phase locked to ref_clk. delays carry their units, so they need a time
// precision of 1 ps or finer.

/* verilator lint_off DECLFILENAME */

module pll_core #(
    parameter int LOCK_CYCLES = 64
) (
    input  logic ref_clk,
    output logic core_clk,
    output logic acc_clk,
    output logic lock
);

    // vco 450 MHz, core = vco / 4, acc = vco / 6
    logic vco;
    int unsigned vco_edges;

    initial begin
        vco       = 1'b0;
        vco_edges = 0;
        core_clk  = 1'b0;
        acc_clk   = 1'b0;
    end

    always #1111ps vco = !vco;

    always @(vco) begin
        vco_edges <= vco_edges + 1;
        if (vco_edges % 4 == 0) core_clk <= !core_clk;
        if (vco_edges % 6 == 0) acc_clk  <= !acc_clk;
    end

    pll_lock_model #(.LOCK_CYCLES(LOCK_CYCLES)) lock_model (.ref_clk(ref_clk), .lock(lock));

endmodule

module pll_sram #(
    parameter int CAPTURE_A_STEPS = 26,
    parameter int CAPTURE_B_STEPS = 26,
    parameter int LOCK_CYCLES = 64
) (
    input  logic ref_clk,
    output logic sram_clk,
    output logic sram_a_capture_clk,
    output logic sram_b_capture_clk,
    output logic lock
);

    // one capture step is an eighth of the 2 ns vco period
    localparam realtime Step = 250ps;
    localparam realtime HalfPeriod = 4000ps;

    // each capture clock runs on its own from a start offset, because
    // simulators differ on when they evaluate an intra-assignment delay
    initial begin
        sram_clk = 1'b0;
        forever #(HalfPeriod) sram_clk = !sram_clk;
    end

    initial begin
        sram_a_capture_clk = 1'b0;
        #(HalfPeriod + CAPTURE_A_STEPS * Step);
        forever begin
            sram_a_capture_clk = !sram_a_capture_clk;
            #(HalfPeriod);
        end
    end

    initial begin
        sram_b_capture_clk = 1'b0;
        #(HalfPeriod + CAPTURE_B_STEPS * Step);
        forever begin
            sram_b_capture_clk = !sram_b_capture_clk;
            #(HalfPeriod);
        end
    end

    pll_lock_model #(.LOCK_CYCLES(LOCK_CYCLES)) lock_model (.ref_clk(ref_clk), .lock(lock));

endmodule

module pll_lock_model #(
    parameter int LOCK_CYCLES = 64
) (
    input  logic ref_clk,
    output logic lock
);

    int unsigned ref_edges;

    initial begin
        ref_edges = 0;
        lock      = 1'b0;
    end

    always @(posedge ref_clk) begin
        if (ref_edges < LOCK_CYCLES) ref_edges <= ref_edges + 1;
        lock <= (ref_edges >= LOCK_CYCLES - 1);
    end

endmodule

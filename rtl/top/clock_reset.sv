module clock_reset #(
    parameter int LOCK_SETTLE_CYCLES = 256,
    parameter int CAPTURE_A_STEPS = 26,
    parameter int CAPTURE_B_STEPS = 26
) (
    input  logic ref_clk,
    input  logic board_reset_n,

    input  logic lane_clk,
    input  logic lane_hold,
    input  logic qspi_cs_n,

    input  logic soft_reset_lane,
    input  logic soft_reset_acc,
    input  logic soft_reset_core,
    input  logic soft_reset_sram_a,
    input  logic soft_reset_sram_b,
    input  logic soft_reset_qspi,

    output logic core_clk,
    output logic acc_clk,
    output logic sram_clk,
    output logic sram_a_capture_clk,
    output logic sram_b_capture_clk,
    output logic core_pll_locked,
    output logic sram_pll_locked,

    output logic lane_reset,
    output logic acc_reset,
    output logic core_reset,
    output logic sram_a_reset,
    output logic sram_b_reset,
    output logic qspi_reset,
    output logic qspi_admit
);

    logic core_pll_lock;
    logic sram_pll_lock;

    pll_core core_pll (
        .ref_clk (ref_clk),
        .core_clk(core_clk),
        .acc_clk (acc_clk),
        .lock    (core_pll_lock)
    );

    pll_sram #(
        .CAPTURE_A_STEPS(CAPTURE_A_STEPS),
        .CAPTURE_B_STEPS(CAPTURE_B_STEPS)
    ) sram_pll (
        .ref_clk           (ref_clk),
        .sram_clk          (sram_clk),
        .sram_a_capture_clk(sram_a_capture_clk),
        .sram_b_capture_clk(sram_b_capture_clk),
        .lock              (sram_pll_lock)
    );

    // reference domain
    logic ref_reset;

    reset_sync ref_reset_sync (
        .clk      (ref_clk),
        .reset_in (!board_reset_n),
        .reset_out(ref_reset)
    );

    pll_lock_filter #(.SETTLE_CYCLES(LOCK_SETTLE_CYCLES)) core_lock_filter (
        .ref_clk  (ref_clk),
        .ref_reset(ref_reset),
        .lock     (core_pll_lock),
        .locked   (core_pll_locked)
    );

    pll_lock_filter #(.SETTLE_CYCLES(LOCK_SETTLE_CYCLES)) sram_lock_filter (
        .ref_clk  (ref_clk),
        .ref_reset(ref_reset),
        .lock     (sram_pll_lock),
        .locked   (sram_pll_locked)
    );

    // domain resets
    // the lane domain also waits for pll 1, because the clock monitor that
    // holds it while the lane clock is absent runs on acc_clk
    reset_sync lane_reset_sync (
        .clk      (lane_clk),
        .reset_in (!board_reset_n || soft_reset_lane || lane_hold || !core_pll_locked),
        .reset_out(lane_reset)
    );

    reset_sync acc_reset_sync (
        .clk      (acc_clk),
        .reset_in (!board_reset_n || soft_reset_acc || !core_pll_locked),
        .reset_out(acc_reset)
    );

    reset_sync core_reset_sync (
        .clk      (core_clk),
        .reset_in (!board_reset_n || soft_reset_core || !core_pll_locked),
        .reset_out(core_reset)
    );

    reset_sync sram_a_reset_sync (
        .clk      (sram_clk),
        .reset_in (!board_reset_n || soft_reset_sram_a || !sram_pll_locked),
        .reset_out(sram_a_reset)
    );

    reset_sync sram_b_reset_sync (
        .clk      (sram_clk),
        .reset_in (!board_reset_n || soft_reset_sram_b || !sram_pll_locked),
        .reset_out(sram_b_reset)
    );

    // quad-spi reset, released on ref_clk while cs# is high
    logic qspi_request;
    logic cs_high;

    reset_sync qspi_request_sync (
        .clk      (ref_clk),
        .reset_in (!board_reset_n || soft_reset_qspi),
        .reset_out(qspi_request)
    );

    sync_bits #(.WIDTH(1), .STAGES(2)) cs_sync (
        .clk     (ref_clk),
        .reset   (ref_reset),
        .data_in (qspi_cs_n),
        .data_out(cs_high)
    );

    always_ff @(posedge ref_clk or posedge qspi_request) begin
        if (qspi_request) qspi_reset <= 1'b1;
        else if (cs_high) qspi_reset <= 1'b0;
    end

    // cs_high lags the pin by up to three ref clocks, so the release can land
    // just after cs# has fallen. this flop takes the released state at the
    // falling edge, and a transaction that starts with it low is not admitted.
    always_ff @(negedge qspi_cs_n or posedge qspi_reset) begin
        if (qspi_reset) qspi_admit <= 1'b0;
        else            qspi_admit <= 1'b1;
    end

endmodule

// pll_lock_filter serves clock_reset alone, so it shares its file
/* verilator lint_off DECLFILENAME */
module pll_lock_filter #(
    parameter int SETTLE_CYCLES = 256
) (
    input  logic ref_clk,
    input  logic ref_reset,
    input  logic lock,
    output logic locked
);

    localparam int CountWidth = $clog2(SETTLE_CYCLES + 1);

    logic unlocked;
    logic [CountWidth-1:0] count;

    reset_sync lock_sync (
        .clk      (ref_clk),
        .reset_in (ref_reset || !lock),
        .reset_out(unlocked)
    );

    always_ff @(posedge ref_clk or posedge unlocked) begin
        if (unlocked) begin
            count  <= '0;
            locked <= 1'b0;
        end else if (!locked) begin
            count  <= count + 1'b1;
            locked <= (count == CountWidth'(SETTLE_CYCLES - 1));
        end
    end

endmodule

module io_shell #(
    parameter LANE_DELAY_MODE = "SCLK_CENTERED"
) (
    // lane pins
    input  logic             lane_clk_p,
    input  logic             lane_clk_n,
    input  logic [5:0]       lane_p,
    input  logic [5:0]       lane_n,

    // host pins
    input  logic             qspi_sck,
    input  logic             qspi_cs_n,
    inout  wire  [3:0]       qspi_io,
    output logic             irq_n,

    // sram a pins
    output logic             sram_a_clk,
    output logic             sram_a_cke_n,
    output logic             sram_a_ce_n,
    output logic             sram_a_we_n,
    output logic             sram_a_adv_ld_n,
    output logic             sram_a_oe_n,
    output logic             sram_a_zz,
    output logic [1:0]       sram_a_bw_n,
    output logic [20:0]      sram_a_addr,
    inout  wire  [17:0]      sram_a_dq,

    // sram b pins
    output logic             sram_b_clk,
    output logic             sram_b_cke_n,
    output logic             sram_b_ce_n,
    output logic             sram_b_we_n,
    output logic             sram_b_adv_ld_n,
    output logic             sram_b_oe_n,
    output logic             sram_b_zz,
    output logic [1:0]       sram_b_bw_n,
    output logic [20:0]      sram_b_addr,
    inout  wire  [17:0]      sram_b_dq,

    // lanes
    output logic             lane_clk,
    output logic [5:0][1:0]  lane_bits,

    // host port
    output logic             host_sck,
    output logic             host_cs_n,
    output logic [3:0]       host_io_in,
    input  logic [3:0]       host_io_out,
    input  logic             host_io_oe,
    input  logic             host_io_clear,
    input  logic             host_irq,

    // sram clocks
    input  logic             sram_clk,
    input  logic             sram_a_capture_clk,
    input  logic             sram_b_capture_clk,

    // sram a, sampled on sram_clk
    input  logic [20:0]      sram_a_out_addr,
    input  logic             sram_a_out_cke_n,
    input  logic             sram_a_out_ce_n,
    input  logic             sram_a_out_we_n,
    input  logic             sram_a_out_adv_ld_n,
    input  logic             sram_a_out_oe_n,
    input  logic             sram_a_out_zz,
    input  logic [1:0]       sram_a_out_bw_n,
    input  logic [17:0]      sram_a_out_dq,
    input  logic             sram_a_dq_oe,
    output logic [17:0]      sram_a_in_dq,

    // sram b, sampled on sram_clk
    input  logic [20:0]      sram_b_out_addr,
    input  logic             sram_b_out_cke_n,
    input  logic             sram_b_out_ce_n,
    input  logic             sram_b_out_we_n,
    input  logic             sram_b_out_adv_ld_n,
    input  logic             sram_b_out_oe_n,
    input  logic             sram_b_out_zz,
    input  logic [1:0]       sram_b_out_bw_n,
    input  logic [17:0]      sram_b_out_dq,
    input  logic             sram_b_dq_oe,
    output logic [17:0]      sram_b_in_dq
);

    // lane clock onto a primary clock
    DCCA lane_clock_buffer (
        .CLKI(lane_clk_p),
        .CE  (1'b1),
        .CLKO(lane_clk)
    );

    // Q0 is sampled on the rising edge and Q1 on the falling edge after it,
    // so Q0 holds the earlier line bit
    for (genvar lane = 0; lane < 6; lane++) begin : lanes
        logic delayed;

        DELAYG #(.DEL_MODE(LANE_DELAY_MODE)) data_delay (
            .A(lane_p[lane]),
            .Z(delayed)
        );

        IDDRX1F #(.GSR("DISABLED")) capture (
            .D   (delayed),
            .SCLK(lane_clk),
            .RST (1'b0),
            .Q0  (lane_bits[lane][1]),
            .Q1  (lane_bits[lane][0])
        );
    end

    // the complement pads belong to the lvds buffers of the positive ports,
    // so the negative ports are never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0] complement_pads;
    assign complement_pads = {lane_clk_n, lane_n};
    /* verilator lint_on UNUSEDSIGNAL */

    // host port
    assign host_sck  = qspi_sck;
    assign host_cs_n = qspi_cs_n;
    assign irq_n     = !host_irq;

    // data lines, registered in their i/o cells
    // an iologic has one clock and one set or reset input for its three
    // registers, but its output side can invert the clock. the lines are
    // sampled on the rising edge and driven on the falling edge of sck, and
    // host_io_clear clears the input and output registers and presets the
    // tristate registers.
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : host_io
        logic pad_in;
        (* syn_useioff *) logic pad_out;
        (* syn_useioff *) logic pad_tristate;

        always_ff @(negedge qspi_sck or posedge host_io_clear) begin
            if (host_io_clear) pad_out <= 1'b0;
            else               pad_out <= host_io_out[bit_index];
        end

        // keep stops the four identical enable flops being merged into one
        (* keep *) always_ff @(negedge qspi_sck or posedge host_io_clear) begin
            if (host_io_clear) pad_tristate <= 1'b1;
            else               pad_tristate <= !host_io_oe;
        end

        BB buffer (
            .I(pad_out),
            .T(pad_tristate),
            .O(pad_in),
            .B(qspi_io[bit_index])
        );

        IFS1P3DX capture (
            .SCLK(qspi_sck), .SP(1'b1), .CD(host_io_clear), .D(pad_in), .Q(host_io_in[bit_index])
        );
    end

    // srams
    sram_io sram_a (
        .sram_clk    (sram_clk),
        .capture_clk (sram_a_capture_clk),
        .out_addr    (sram_a_out_addr),
        .out_cke_n   (sram_a_out_cke_n),
        .out_ce_n    (sram_a_out_ce_n),
        .out_we_n    (sram_a_out_we_n),
        .out_adv_ld_n(sram_a_out_adv_ld_n),
        .out_oe_n    (sram_a_out_oe_n),
        .out_zz      (sram_a_out_zz),
        .out_bw_n    (sram_a_out_bw_n),
        .out_dq      (sram_a_out_dq),
        .dq_oe       (sram_a_dq_oe),
        .in_dq       (sram_a_in_dq),
        .pin_clk     (sram_a_clk),
        .pin_cke_n   (sram_a_cke_n),
        .pin_ce_n    (sram_a_ce_n),
        .pin_we_n    (sram_a_we_n),
        .pin_adv_ld_n(sram_a_adv_ld_n),
        .pin_oe_n    (sram_a_oe_n),
        .pin_zz      (sram_a_zz),
        .pin_bw_n    (sram_a_bw_n),
        .pin_addr    (sram_a_addr),
        .pin_dq      (sram_a_dq)
    );

    sram_io sram_b (
        .sram_clk    (sram_clk),
        .capture_clk (sram_b_capture_clk),
        .out_addr    (sram_b_out_addr),
        .out_cke_n   (sram_b_out_cke_n),
        .out_ce_n    (sram_b_out_ce_n),
        .out_we_n    (sram_b_out_we_n),
        .out_adv_ld_n(sram_b_out_adv_ld_n),
        .out_oe_n    (sram_b_out_oe_n),
        .out_zz      (sram_b_out_zz),
        .out_bw_n    (sram_b_out_bw_n),
        .out_dq      (sram_b_out_dq),
        .dq_oe       (sram_b_dq_oe),
        .in_dq       (sram_b_in_dq),
        .pin_clk     (sram_b_clk),
        .pin_cke_n   (sram_b_cke_n),
        .pin_ce_n    (sram_b_ce_n),
        .pin_we_n    (sram_b_we_n),
        .pin_adv_ld_n(sram_b_adv_ld_n),
        .pin_oe_n    (sram_b_oe_n),
        .pin_zz      (sram_b_zz),
        .pin_bw_n    (sram_b_bw_n),
        .pin_addr    (sram_b_addr),
        .pin_dq      (sram_b_dq)
    );

endmodule

// sram_io serves io_shell alone, so it shares its file
/* verilator lint_off DECLFILENAME */
module sram_io (
    input  logic        sram_clk,
    input  logic        capture_clk,

    input  logic [20:0] out_addr,
    input  logic        out_cke_n,
    input  logic        out_ce_n,
    input  logic        out_we_n,
    input  logic        out_adv_ld_n,
    input  logic        out_oe_n,
    input  logic        out_zz,
    input  logic [1:0]  out_bw_n,
    input  logic [17:0] out_dq,
    input  logic        dq_oe,
    output logic [17:0] in_dq,

    output logic        pin_clk,
    output logic        pin_cke_n,
    output logic        pin_ce_n,
    output logic        pin_we_n,
    output logic        pin_adv_ld_n,
    output logic        pin_oe_n,
    output logic        pin_zz,
    output logic [1:0]  pin_bw_n,
    output logic [20:0] pin_addr,
    inout  wire  [17:0] pin_dq
);

    // forwarded clock, inverted to centre its rising edge on the address
    ODDRX1F #(.GSR("DISABLED")) clock_forward (
        .SCLK(sram_clk),
        .RST (1'b0),
        .D0  (1'b0),
        .D1  (1'b1),
        .Q   (pin_clk)
    );

    // output registers in the pio
    // they take no reset, because a reset net to 48 pads per bus costs most of
    // a clock period in routing. the controller drives a deselect cycle while
    // it is in reset, and the preset flops start at one after configuration.
    for (genvar bit_index = 0; bit_index < 21; bit_index++) begin : address
        OFS1P3DX register (
            .SCLK(sram_clk), .SP(1'b1), .CD(1'b0), .D(out_addr[bit_index]), .Q(pin_addr[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : byte_write
        OFS1P3BX register (
            .SCLK(sram_clk), .SP(1'b1), .PD(1'b0), .D(out_bw_n[bit_index]), .Q(pin_bw_n[bit_index])
        );
    end

    OFS1P3DX cke_register (
        .SCLK(sram_clk), .SP(1'b1), .CD(1'b0), .D(out_cke_n), .Q(pin_cke_n)
    );

    OFS1P3DX zz_register (
        .SCLK(sram_clk), .SP(1'b1), .CD(1'b0), .D(out_zz), .Q(pin_zz)
    );

    OFS1P3DX adv_ld_register (
        .SCLK(sram_clk), .SP(1'b1), .CD(1'b0), .D(out_adv_ld_n), .Q(pin_adv_ld_n)
    );

    OFS1P3BX ce_register (
        .SCLK(sram_clk), .SP(1'b1), .PD(1'b0), .D(out_ce_n), .Q(pin_ce_n)
    );

    OFS1P3BX we_register (
        .SCLK(sram_clk), .SP(1'b1), .PD(1'b0), .D(out_we_n), .Q(pin_we_n)
    );

    OFS1P3BX oe_register (
        .SCLK(sram_clk), .SP(1'b1), .PD(1'b0), .D(out_oe_n), .Q(pin_oe_n)
    );

    // data pins
    // an iologic has one clock for its input, output and tristate registers.
    // the read data need the capture clock, so the write data and the drive
    // enable of a data pin are registered on capture_clk as well. they cross
    // from sram_clk with the capture phase as their budget.
    logic [17:0] dq_out;
    logic [17:0] dq_tristate;
    logic [17:0] dq_pad;

    for (genvar bit_index = 0; bit_index < 18; bit_index++) begin : data
        OFS1P3DX write_register (
            .SCLK(capture_clk), .SP(1'b1), .CD(1'b0), .D(out_dq[bit_index]), .Q(dq_out[bit_index])
        );

        // keep stops the 18 identical enable flops being merged into one
        (* keep *) OFS1P3BX tristate_register (
            .SCLK(capture_clk), .SP(1'b1), .PD(1'b0), .D(!dq_oe), .Q(dq_tristate[bit_index])
        );

        BB buffer (
            .I(dq_out[bit_index]),
            .T(dq_tristate[bit_index]),
            .O(dq_pad[bit_index]),
            .B(pin_dq[bit_index])
        );

        IFS1P3DX capture (
            .SCLK(capture_clk), .SP(1'b1), .CD(1'b0), .D(dq_pad[bit_index]), .Q(in_dq[bit_index])
        );
    end

endmodule

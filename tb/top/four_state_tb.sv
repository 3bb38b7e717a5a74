`timescale 1ns / 1ps

module four_state_tb;

    // board
    logic        ref_clk = 1'b0;
    logic        board_reset_n = 1'b0;
    logic        lane_clk = 1'b0;
    logic [5:0]  lane_data = '0;
    logic        qspi_sck = 1'b0;
    logic        qspi_cs_n = 1'b1;
    logic [3:0]  host_drive = '0;
    logic        host_enable = 1'b0;
    wire  [3:0]  qspi_io;
    wire         irq_n;

    wire sram_a_clk, sram_a_cke_n, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_zz;
    wire sram_b_clk, sram_b_cke_n, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_zz;
    wire [1:0]  sram_a_bw_n, sram_b_bw_n;
    wire [20:0] sram_a_addr, sram_b_addr;
    wire [17:0] sram_a_dq, sram_b_dq;

    assign qspi_io = host_enable ? host_drive : 4'bz;
    pullup qspi_pull[3:0] (qspi_io);

    paita_top dut (
        .ref_clk, .board_reset_n,
        .lane_clk_p(lane_clk), .lane_clk_n(!lane_clk), .lane_p(lane_data), .lane_n(~lane_data),
        .qspi_sck, .qspi_cs_n, .qspi_io, .irq_n,
        .sram_a_clk, .sram_a_cke_n, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv_ld_n, .sram_a_oe_n, .sram_a_zz,
        .sram_a_bw_n, .sram_a_addr, .sram_a_dq,
        .sram_b_clk, .sram_b_cke_n, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv_ld_n, .sram_b_oe_n, .sram_b_zz,
        .sram_b_bw_n, .sram_b_addr, .sram_b_dq
    );

    four_state_sram sram_a (.clk(sram_a_clk), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .adv_ld_n(sram_a_adv_ld_n),
                            .oe_n(sram_a_oe_n), .addr(sram_a_addr), .dq(sram_a_dq));
    four_state_sram sram_b (.clk(sram_b_clk), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .adv_ld_n(sram_b_adv_ld_n),
                            .oe_n(sram_b_oe_n), .addr(sram_b_addr), .dq(sram_b_dq));

    // clocks
    always #20 ref_clk = !ref_clk;

    // idle K28.5 on every lane, bit a first, with a centre-aligned clock
    localparam logic [19:0] Idle = 20'b0011111010_1100000101;
    int line_bit = 0;
    initial begin
        #1000;
        forever begin
            lane_data = {6{Idle[19 - line_bit]}};
            line_bit = (line_bit + 1) % 20;
            #1.5625 lane_clk = !lane_clk;
            #1.5625;
        end
    end

    // outputs that must never be unknown once the engine is out of reset
    logic checking = 1'b0;
    int unknown_count = 0;
    wire [60:0] control_pins = {irq_n,
        sram_a_clk, sram_a_cke_n, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_zz, sram_a_bw_n, sram_a_addr,
        sram_b_clk, sram_b_cke_n, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_zz, sram_b_bw_n, sram_b_addr};

    // a data pin may float (z) while nobody drives it, but never be x
    function automatic logic has_x(input logic [17:0] value);
        for (int n = 0; n < 18; n++)
            if (value[n] === 1'bx) return 1'b1;
        return 1'b0;
    endfunction

    // a reduction xor is unknown when any bit is x or z
    function automatic logic unknown(input logic [63:0] value);
        return (^value) === 1'bx;
    endfunction

    function automatic string unknown_pins();
        string names = "";
        if (unknown(irq_n)) names = {names, " irq_n"};
        if (unknown({sram_a_clk, sram_a_cke_n, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_zz}))
            names = {names, $sformatf(" sram_a clk cke_n ce_n we_n adv_ld_n oe_n zz %b",
                                      {sram_a_clk, sram_a_cke_n, sram_a_ce_n, sram_a_we_n, sram_a_adv_ld_n, sram_a_oe_n, sram_a_zz})};
        if (unknown(sram_a_bw_n)) names = {names, " sram_a_bw_n"};
        if (unknown(sram_a_addr)) names = {names, " sram_a_addr"};
        if (unknown({sram_b_clk, sram_b_cke_n, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_zz}))
            names = {names, $sformatf(" sram_b clk cke_n ce_n we_n adv_ld_n oe_n zz %b",
                                      {sram_b_clk, sram_b_cke_n, sram_b_ce_n, sram_b_we_n, sram_b_adv_ld_n, sram_b_oe_n, sram_b_zz})};
        if (unknown(sram_b_bw_n)) names = {names, " sram_b_bw_n"};
        if (unknown(sram_b_addr)) names = {names, " sram_b_addr"};
        return names;
    endfunction

    always @(control_pins or checking)
        if (checking && unknown(control_pins)) begin
            unknown_count++;
            if (unknown_count <= 8) $display("%t control output unknown:%s", $realtime, unknown_pins());
        end

    always @(qspi_io or sram_a_dq or sram_b_dq or checking)
        if (checking && (unknown(qspi_io) || has_x(sram_a_dq) || has_x(sram_b_dq))) begin
            unknown_count++;
            if (unknown_count <= 8) $display("%t data pin x: qspi %b sram a %b sram b %b", $realtime, qspi_io, sram_a_dq, sram_b_dq);
        end

    // quad-SPI host, mode 0 at 50 MHz
    logic [7:0] received [0:15];

    task automatic transfer(input logic [7:0] command, input int address_nibbles, input logic [23:0] address,
                            input int dummy, input int write_nibbles, input logic [31:0] write_data,
                            input int read_bytes);
        logic [63:0] nibbles;
        int count;
        count = 0;
        nibbles = {command, 56'b0};
        qspi_cs_n = 1'b0;
        host_enable = 1'b1;
        for (int n = 0; n < 2 + address_nibbles + write_nibbles; n++) begin
            if (n < 2) host_drive = command[7 - 4 * n -: 4];
            else if (n < 2 + address_nibbles) host_drive = address[23 - 4 * (n - 2) -: 4];
            else host_drive = write_data[31 - 4 * (n - 2 - address_nibbles) -: 4];
            #10 qspi_sck = 1'b1;
            #10 qspi_sck = 1'b0;
        end
        host_enable = 1'b0;
        repeat (dummy) begin
            #10 qspi_sck = 1'b1;
            #10 qspi_sck = 1'b0;
        end
        for (int n = 0; n < 2 * read_bytes; n++) begin
            #10 received[n / 2][7 - 4 * (n % 2) -: 4] = qspi_io;
            qspi_sck = 1'b1;
            #10 qspi_sck = 1'b0;
        end
        #10 qspi_cs_n = 1'b1;
        #100;
    endtask

    int failures = 0;

    task automatic expect_byte(input int index, input logic [7:0] value, input string what);
        if (received[index] !== value) begin
            failures++;
            $display("%t %s: byte %0d reads %b, expected %h", $realtime, what, index, received[index], value);
        end
    endtask

    initial begin
        #5 board_reset_n = 1'b0;
        #2000 board_reset_n = 1'b1;

        // wait for the status byte to show every domain out of reset
        for (int attempt = 0; attempt < 200; attempt++) begin
            transfer(8'h05, 0, 24'h0, 2, 0, 32'h0, 1);
            if (received[0][0] === 1'b1 && received[0][7:6] === 2'b00 && received[0][4:3] === 2'b00) break;
            #1000;
        end
        checking = 1'b1;
        if (unknown(control_pins)) begin
            unknown_count++;
            $display("%t control output unknown when checking starts:%s", $realtime, unknown_pins());
        end

        transfer(8'h0B, 6, 24'h000000, 8, 0, 32'h0, 5);
        if (received[0][0] !== 1'b1 || unknown(received[0])) begin
            failures++;
            $display("%t ID read status byte %b", $realtime, received[0]);
        end
        expect_byte(1, 8'h50, "ID");
        expect_byte(2, 8'h54, "ID");
        expect_byte(3, 8'h52, "ID");
        expect_byte(4, 8'h4E, "ID");
        transfer(8'h02, 6, 24'h00000F, 2, 8, 32'h1, 0);
        transfer(8'h0B, 6, 24'h00000F, 8, 0, 32'h0, 5);
        expect_byte(4, 8'h01, "IRQ_ENABLE");
        transfer(8'h32, 6, 24'h100010, 2, 4, 32'h1234_0000, 0);
        transfer(8'hEB, 6, 24'h100010, 16, 0, 32'h0, 4);
        if ((^received[1] === 1'bx) || (^received[2] === 1'bx) || (^received[3] === 1'bx)) begin
            failures++;
            $display("%t MEM_READ returned unknown data: status %b data %b %b %b", $realtime, received[0], received[1],
                     received[2], received[3]);
        end
        transfer(8'hEB, 6, 24'h800000, 16, 0, 32'h0, 4);
        #50000;

        if (failures == 0 && unknown_count == 0) begin
            $display("PASS four_state");
            $display("1 passed, 0 failed");
        end else begin
            $display("FAIL four_state: %0d unknown outputs, %0d wrong answers", unknown_count, failures);
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL four_state: time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule

// pipelined SRAM with defined contents, so that read data are never unknown
module four_state_sram (
    input  wire        clk,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire        oe_n,
    input  wire [20:0] addr,
    inout  wire [17:0] dq
);
    logic [2:0] read_pipe = '0;
    logic [20:0] address_pipe [3];
    logic drive = 1'b0;
    logic [17:0] data = '0;

    assign dq = (drive && oe_n === 1'b0) ? data : 18'bz;

    always @(posedge clk) begin
        read_pipe <= {read_pipe[1:0], ce_n === 1'b0 && adv_ld_n === 1'b0 && we_n === 1'b1};
        address_pipe[0] <= addr;
        address_pipe[1] <= address_pipe[0];
        drive <= #7.3 read_pipe[0];
        data <= #7.3 {address_pipe[0][17:0] ^ 18'h2A5A5};
    end
endmodule

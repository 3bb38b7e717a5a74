`timescale 1ns/1ps

// Four-state run in Icarus Verilog: both client sets with every input held
// at a known value, and no control output may be unknown after the resets.
module sram_four_state_tb;

    logic sram_clk = 1'b0, core_clk = 1'b0;
    always #4.0   sram_clk = !sram_clk;
    always #4.444 core_clk = !core_clk;

    // the reset rises at 1 ns, so that asynchronous resets see an edge
    logic reset = 1'b0;
    initial #1 reset = 1'b1;

    int errors = 0;

    for (genvar set = 0; set < 2; set++) begin : controllers
        logic        host_request_ready, host_read_flush, host_read_valid, host_refused;
        logic [17:0] host_read_data;
        logic        client_request_ready, client_read_valid, client_write_acknowledge, client_in_reset;
        logic [17:0] client_read_data;
        logic [20:0] out_addr;
        logic        out_cke_n, out_ce_n, out_we_n, out_adv_ld_n, out_oe_n, out_zz, dq_oe;
        logic [1:0]  out_bw_n;
        logic [17:0] out_dq;

        sram_controller #(.CLIENT_SET(set)) controller (
            .sram_clk, .sram_reset(reset), .core_clk, .core_reset(reset),
            .host_request_valid(1'b0), .host_request_ready, .host_request_read(1'b0),
            .host_request_address(21'd0), .host_request_data(18'd0), .host_read_flush,
            .host_read_valid, .host_read_ready(1'b1), .host_read_data, .host_refused,
            .client_request_valid(1'b0), .client_request_ready, .client_request_address(21'd0),
            .client_request_length(5'd16), .client_request_fix_begin(1'b0), .client_request_fix_end(1'b0),
            .client_request_data(18'd0), .client_request_fence(1'b0),
            .client_read_valid, .client_read_data, .client_write_acknowledge, .client_in_reset,
            .out_addr, .out_cke_n, .out_ce_n, .out_we_n, .out_adv_ld_n, .out_oe_n, .out_zz, .out_bw_n,
            .out_dq, .dq_oe, .in_dq(18'd0)
        );

        task automatic expect_known(input string name, input logic [31:0] value);
            if ($isunknown(value)) begin
                errors++;
                $display("ERROR client set %0d: %s is unknown: %b", set, name, value);
            end
        endtask

        initial begin
            #2300;
            expect_known("host_request_ready", host_request_ready);
            expect_known("host_read_flush", host_read_flush);
            expect_known("host_read_valid", host_read_valid);
            expect_known("host_refused", host_refused);
            expect_known("client_request_ready", client_request_ready);
            expect_known("client_read_valid", client_read_valid);
            expect_known("client_write_acknowledge", client_write_acknowledge);
            expect_known("client_in_reset", client_in_reset);
            expect_known("sram controls", {out_cke_n, out_ce_n, out_we_n, out_adv_ld_n, out_oe_n, out_zz, out_bw_n, dq_oe});
            expect_known("sram address", 32'(out_addr));
        end
    end

    initial begin
        #200 reset = 1'b0;
        #2200;
        $display("sram_four_state_tb: %0d errors", errors);
        if (errors != 0) $fatal(1, "sram_four_state_tb failed");
        $finish;
    end

endmodule

// quad-spi host model, mode 0 at 50 MHz, included inside a testbench module
// that declares qspi_sck, qspi_cs_n, host_out, host_oe, io_bus and dut_io_oe

localparam realtime SckHalf = 10.0;
localparam realtime CsSetup = 10.0;
localparam realtime CsHold  = 40.0;

// clocks after the data of a write, the first of which takes its last nibble
localparam int WriteTrail = 2;

bit dut_drove;

always @(posedge dut_io_oe) dut_drove = 1'b1;

// One transaction. The host sends out_nibbles, then clocks dummy and receive
// cycles, reading a nibble on each rising edge of the receive phase. A
// transaction is cut by raising CS# after cut_cycles cycles when that is
// not negative.
task automatic qspi_cycle_transaction(input logic [3:0] out_nibbles[$], input int dummy, input int receive,
                                      output logic [3:0] received[$], input int cut_cycles = -1);
    int total;
    received = {};
    total = out_nibbles.size() + dummy + receive;
    if (cut_cycles >= 0 && cut_cycles < total) total = cut_cycles;
    dut_drove = 1'b0;
    qspi_cs_n = 1'b0;
    #(CsSetup);
    for (int cycle = 0; cycle < total; cycle++) begin
        if (cycle < out_nibbles.size()) begin
            host_oe  = 1'b1;
            host_out = out_nibbles[cycle];
        end else begin
            host_oe = 1'b0;
        end
        #(SckHalf - 2.0);
        qspi_sck = 1'b1;
        if (cycle >= out_nibbles.size() + dummy) received.push_back(io_bus);
        #(SckHalf);
        qspi_sck = 1'b0;
        #2.0;
    end
    host_oe = 1'b0;
    #(SckHalf);
    qspi_cs_n = 1'b1;
    #(CsHold);
endtask

function automatic void push_byte(ref logic [3:0] nibbles[$], input logic [7:0] value);
    nibbles.push_back(value[7:4]);
    nibbles.push_back(value[3:0]);
endfunction

function automatic void push_address(ref logic [3:0] nibbles[$], input logic [23:0] address);
    for (int i = 5; i >= 0; i--) nibbles.push_back(address[4*i +: 4]);
endfunction

function automatic logic [31:0] take_bits(ref logic [3:0] nibbles[$], input int count);
    logic [31:0] value = '0;
    for (int i = 0; i < count; i++) value = {value[27:0], nibbles.pop_front()};
    return value;
endfunction

task automatic qspi_read_status(output logic [7:0] status, input int repeats = 1);
    logic [3:0] out[$];
    logic [3:0] in[$];
    push_byte(out, 8'h05);
    qspi_cycle_transaction(out, 2, 2 * repeats, in);
    status = 8'(take_bits(in, 2));
endtask

task automatic qspi_register_read(input logic [23:0] address, input int count, output logic [31:0] words[$],
                                  output logic [7:0] status);
    logic [3:0] out[$];
    logic [3:0] in[$];
    push_byte(out, 8'h0B);
    push_address(out, address);
    qspi_cycle_transaction(out, 8, 2 + 8 * count, in);
    status = 8'(take_bits(in, 2));
    words = {};
    for (int i = 0; i < count; i++) words.push_back(take_bits(in, 8));
endtask

task automatic qspi_register_write(input logic [23:0] address, input logic [31:0] words[$]);
    logic [3:0] out[$];
    logic [3:0] in[$];
    push_byte(out, 8'h02);
    push_address(out, address);
    foreach (words[i]) for (int n = 7; n >= 0; n--) out.push_back(words[i][4*n +: 4]);
    qspi_cycle_transaction(out, WriteTrail, 0, in);
endtask

task automatic qspi_memory_write(input logic [23:0] address, input logic [15:0] words[$]);
    logic [3:0] out[$];
    logic [3:0] in[$];
    push_byte(out, 8'h32);
    push_address(out, address);
    foreach (words[i]) for (int n = 3; n >= 0; n--) out.push_back(words[i][4*n +: 4]);
    qspi_cycle_transaction(out, WriteTrail, 0, in);
endtask

task automatic qspi_memory_read(input logic [23:0] address, input int count, output logic [23:0] words[$],
                                output logic [7:0] status);
    logic [3:0] out[$];
    logic [3:0] in[$];
    push_byte(out, 8'hEB);
    push_address(out, address);
    qspi_cycle_transaction(out, 16, 2 + 6 * count, in);
    status = 8'(take_bits(in, 2));
    words = {};
    for (int i = 0; i < count; i++) words.push_back(24'(take_bits(in, 6)));
endtask

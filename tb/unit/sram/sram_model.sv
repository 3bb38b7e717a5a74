// Pipelined no-bus-latency synchronous SRAM, 2M x 18. An access is taken on
// a rising clock with CE# and ADV/LD# low. Read data are driven from
// CLOCK_TO_OUTPUT after the next rising edge until OUTPUT_HOLD after the one
// after it, and write data are taken on the second rising edge after the
// address, with the byte writes given with the address. A read one clock
// after a write of the same word returns the new data, as the part forwards
// its write data register. Between OUTPUT_HOLD and CLOCK_TO_OUTPUT the model
// drives the complement of the next word, so a capture outside the valid
// window reads wrong data.
//
// The FPGA's I/O primitives are simulated without delay, so the board is
// folded in here. Every input is seen INPUT_DELAY late (FPGA output and
// flight), and dq is driven OUTPUT_DELAY late (flight and FPGA input), so
// that dq is the bus as the FPGA pads see it. driving is high while the
// part drives dq, from OUTPUT_ON after an edge to OUTPUT_OFF after the
// edge that ends the data. dq_driven tells the model whether the FPGA drives
// dq, because a two-state simulator reads an undriven bus as a value. Burst
// advance, sleep and clock enable are not modelled and are reported when used.
module sram_model #(
    parameter realtime CLOCK_TO_OUTPUT = 2.6,
    parameter realtime OUTPUT_HOLD     = 1.0,
    parameter realtime OUTPUT_ON       = 1.0,
    parameter realtime OUTPUT_OFF      = 2.6,
    parameter realtime SETUP           = 1.2,
    parameter realtime HOLD            = 0.3,
    parameter realtime INPUT_DELAY     = 0.0,
    parameter realtime OUTPUT_DELAY    = 0.0
) (
    input  logic        clk,
    input  logic        cke_n,
    input  logic        ce_n,
    input  logic        we_n,
    input  logic        adv_ld_n,
    input  logic        oe_n,
    input  logic        zz,
    input  logic [1:0]  bw_n,
    input  logic [20:0] addr,
    inout  wire  [17:0] dq,
    input  logic        dq_driven,
    output logic        driving
);

    logic [17:0] storage [1 << 21];

    int unsigned reads = 0;
    int unsigned writes = 0;
    int unsigned violations = 0;

    function automatic void poke(input int unsigned address, input logic [17:0] value);
        storage[address[20:0]] = value;
    endfunction

    function automatic logic [17:0] peek(input int unsigned address);
        return storage[address[20:0]];
    endfunction

    // inputs as the part's pins see them
    logic        cke_n_pin, ce_n_pin, we_n_pin, adv_ld_n_pin, oe_n_pin, zz_pin;
    logic [1:0]  bw_n_pin;
    logic [20:0] addr_pin;
    logic [17:0] dq_pin;

    assign #(INPUT_DELAY) {cke_n_pin, ce_n_pin, we_n_pin, adv_ld_n_pin, zz_pin, bw_n_pin, addr_pin} =
                          {cke_n, ce_n, we_n, adv_ld_n, zz, bw_n, addr};
    assign #(INPUT_DELAY) oe_n_pin = oe_n;
    assign #(INPUT_DELAY) dq_pin = dq;

    // pipeline, one entry per rising edge
    typedef struct packed {
        logic        valid;
        logic        write;
        logic [1:0]  byte_write;
        logic [20:0] address;
    } access_t;

    access_t taken, previous;
    logic        data_on = 1'b0;
    logic [17:0] drive_data = '0;
    logic        enabled;
    logic [17:0] data_at_pad;

    assign #(OUTPUT_DELAY) enabled = data_on && !oe_n_pin;
    assign #(OUTPUT_DELAY) data_at_pad = drive_data;
    assign driving = enabled;
    assign dq = enabled ? data_at_pad : 18'bz;

    // input timing
    realtime control_changed = 0.0;
    realtime data_changed = 0.0;
    realtime last_edge = -100.0;
    realtime write_taken = -100.0;

    always @(addr_pin or ce_n_pin or we_n_pin or adv_ld_n_pin or bw_n_pin or cke_n_pin) begin
        control_changed = $realtime;
        if ($realtime - last_edge < HOLD) begin
            violations++;
            $display("%0t sram_model: control hold violated", $realtime);
        end
    end

    always @(dq_pin) begin
        data_changed = $realtime;
        if ($realtime > write_taken && $realtime - write_taken < HOLD) begin
            violations++;
            $display("%0t sram_model: write data hold violated", $realtime);
        end
    end

    always @(posedge clk) begin
        access_t     now;
        logic [17:0] next_data;
        logic        next_drive;

        last_edge = $realtime;
        if ($realtime - control_changed < SETUP) begin
            violations++;
            $display("%0t sram_model: control setup violated", $realtime);
        end
        if (cke_n_pin || zz_pin || (!ce_n_pin && adv_ld_n_pin)) begin
            violations++;
            $display("%0t sram_model: unsupported mode cke_n %b zz %b adv_ld_n %b", $realtime,
                     cke_n_pin, zz_pin, adv_ld_n_pin);
        end

        // write data of the access two edges back
        if (previous.valid && previous.write) begin
            if ($realtime - data_changed < SETUP) begin
                violations++;
                $display("%0t sram_model: write data setup violated at %06x", $realtime, previous.address);
            end
            if (!dq_driven) begin
                violations++;
                $display("%0t sram_model: write data to %06x not driven", $realtime, previous.address);
            end
            write_taken = $realtime;
            if (!previous.byte_write[0]) storage[previous.address][8:0]  = dq_pin[8:0];
            if (!previous.byte_write[1]) storage[previous.address][17:9] = dq_pin[17:9];
            writes++;
        end

        // read data of the access one edge back
        next_drive = taken.valid && !taken.write;
        next_data  = storage[taken.address];
        if (next_drive) reads++;

        now.valid      = !ce_n_pin && !adv_ld_n_pin;
        now.write      = !we_n_pin;
        now.byte_write = bw_n_pin;
        now.address    = addr_pin;
        previous = taken;
        taken    = now;

        fork
            begin
                if (next_drive && !data_on) begin
                    #(OUTPUT_ON);
                    drive_data = ~next_data;
                    data_on    = 1'b1;
                    #(CLOCK_TO_OUTPUT - OUTPUT_ON);
                end else begin
                    #(OUTPUT_HOLD);
                    if (data_on) drive_data = ~next_data;
                    #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
                end
                drive_data = next_data;
                if (!next_drive) begin
                    #(OUTPUT_OFF - CLOCK_TO_OUTPUT);
                    data_on = 1'b0;
                end
            end
        join_none
    end

    initial begin
        taken    = '0;
        previous = '0;
    end

endmodule

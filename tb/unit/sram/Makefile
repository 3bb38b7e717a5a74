ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/host/tb
RTL   := $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/pulse_sync.sv \
         $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/host/qspi_target.sv \
         $(ROOT)/rtl/sram/return_buffer.sv $(ROOT)/rtl/sram/head_buffer.sv $(ROOT)/rtl/sram/sram_controller.sv
SHELL_SIM := $(ROOT)/rtl/top/io_shell.sv $(ROOT)/rtl/top/sim/ecp5_io_sim.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTITOP --assert -O2 -j 2 \
                   -I$(CURDIR) -I$(CURDIR)/../host

.PHONY: test clean sram_controller_tb sram_four_state_tb

test: sram_controller_tb sram_four_state_tb

sram_controller_tb: $(BUILD)/sram_controller_tb/Vsram_controller_tb
	$<

$(BUILD)/sram_controller_tb/Vsram_controller_tb: sram_controller_tb.sv sram_model.sv ../host/qspi_host.svh $(RTL) $(SHELL_SIM)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/sram_controller_tb --top-module sram_controller_tb \
	    $(RTL) $(SHELL_SIM) sram_model.sv sram_controller_tb.sv > $(BUILD)/sram_controller_tb.build.log

sram_four_state_tb: sram_four_state_tb.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/sram_four_state_tb.vvp -s sram_four_state_tb \
	    $(RTL) sram_four_state_tb.sv 2> $(BUILD)/sram_four_state_tb.build.log || \
	    { cat $(BUILD)/sram_four_state_tb.build.log; exit 1; }
	vvp -N $(BUILD)/sram_four_state_tb.vvp

clean:
	rm -rf $(BUILD)/sram_controller_tb $(BUILD)/sram_four_state_tb.vvp

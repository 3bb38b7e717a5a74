ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/host/tb
RTL   := $(ROOT)/rtl/common/reset_copy.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/pulse_sync.sv \
         $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/host/qspi_target.sv \
         $(ROOT)/rtl/sram/return_buffer.sv $(ROOT)/rtl/sram/head_buffer.sv $(ROOT)/rtl/sram/sram_controller.sv
SHELL_SIM := $(ROOT)/rtl/top/io_shell.sv $(ROOT)/rtl/top/sim/ecp5_io_sim.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTITOP --assert -O2 -j 2 \
                   -I$(CURDIR) -I$(CURDIR)/../host

.PHONY: test clean sram_controller_tb sram_four_state_tb ooc ooc-netlist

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

# out-of-context place and route of both client sets, a third above the sram
# and core clocks. synthesis is shared and each seed places in a folder of its
# own, so seeds can run side by side once the netlists exist (make ooc-netlist,
# then make ooc OOC_SEED=1 and make ooc OOC_SEED=2)
OOC_SEED  ?= 1
OOC_BUILD := $(ROOT)/build/sram/ooc
SYNTH_RTL := $(filter-out %/qspi_target.sv,$(RTL))

$(OOC_BUILD)/set%/sram_controller.json: $(SYNTH_RTL)
	mkdir -p $(@D)
	yosys -l $(@D)/yosys.log -p "read_slang -DSYNTHESIS -G CLIENT_SET=$* $(SYNTH_RTL) --top sram_controller; \
	    synth_ecp5 -nowidelut -top sram_controller -json $@; tee -o $(@D)/stat.txt stat" > /dev/null

$(OOC_BUILD)/set%/seed$(OOC_SEED)/report.json: $(OOC_BUILD)/set%/sram_controller.json
	mkdir -p $(@D)
	printf 'ctx.addClock("sram_clk", 167)\nctx.addClock("core_clk", 150)\n' > $(@D)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context --placer heap --seed $(OOC_SEED) \
	    --pre-pack $(@D)/clocks.py --report $@ --timing-allow-fail --detailed-timing-report \
	    -l $(@D)/nextpnr.log > /dev/null 2>&1

ooc-netlist: $(OOC_BUILD)/set0/sram_controller.json $(OOC_BUILD)/set1/sram_controller.json

ooc: $(OOC_BUILD)/set0/seed$(OOC_SEED)/report.json $(OOC_BUILD)/set1/seed$(OOC_SEED)/report.json
	python3 -c "import json, sys; \
	    reports = [(name, json.load(open(path))['fmax']) for name, path in zip('AB', sys.argv[1:])]; \
	    [print(f'SRAM {name} {clock} {fmax[clock][\"achieved\"]:.2f} MHz, target {fmax[clock][\"constraint\"]:.2f} MHz, seed $(OOC_SEED)') \
	     for name, fmax in reports for clock in ('sram_clk', 'core_clk')]; \
	    sys.exit(any(fmax[c]['achieved'] < fmax[c]['constraint'] for _, fmax in reports for c in ('sram_clk', 'core_clk')))" $^

clean:
	rm -rf $(BUILD)/sram_controller_tb $(BUILD)/sram_four_state_tb.vvp

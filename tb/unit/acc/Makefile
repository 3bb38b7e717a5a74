ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/acc/tb
RTL := $(ROOT)/rtl
TB := $(ROOT)/tb/unit/acc

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-WIDTH

COMMON := $(RTL)/common/sync_bits.sv $(RTL)/common/reset_sync.sv $(RTL)/common/pulse_sync.sv $(RTL)/common/hold_buffer.sv \
          $(RTL)/common/async_fifo.sv

.PHONY: all lint geometry gate grid chain clean

all: lint geometry gate grid chain

lint:
	verilator --lint-only -Wall $(COMMON) $(RTL)/acc/frame_gate.sv --top-module frame_gate
	verilator --lint-only -Wall $(RTL)/acc/return_geometry.sv --top-module return_geometry
	verilator --lint-only -Wall $(COMMON) $(RTL)/acc/grid_accumulator.sv --top-module grid_accumulator
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/slang.log -p "read_slang $(RTL)/top/ecp5_blackbox.sv $(COMMON) $(RTL)/acc/frame_gate.sv $(RTL)/acc/return_geometry.sv \
		$(RTL)/acc/grid_accumulator.sv --top frame_gate --top return_geometry --top grid_accumulator"
	! grep -i "warning:" $(BUILD)/slang.log

$(BUILD)/%/Vtb: $(TB)/%_tb.sv
	rm -rf $(BUILD)/$*
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module $*_tb -Mdir $(BUILD)/$* -o Vtb $(SOURCES_$*) $<

SOURCES_geometry := $(RTL)/acc/return_geometry.sv
SOURCES_gate := $(COMMON) $(RTL)/acc/frame_gate.sv
SOURCES_grid := $(COMMON) $(RTL)/acc/grid_accumulator.sv
SOURCES_chain := $(COMMON) $(RTL)/acc/frame_gate.sv $(RTL)/acc/return_geometry.sv $(RTL)/acc/grid_accumulator.sv

$(BUILD)/geometry/Vtb: $(SOURCES_geometry)
$(BUILD)/gate/Vtb: $(SOURCES_gate)
$(BUILD)/grid/Vtb: $(SOURCES_grid)
$(BUILD)/chain/Vtb: $(SOURCES_chain)

VECTORS = $(BUILD)/vectors/seed$(SEED)
SEED ?= 1

$(VECTORS)/%.txt: $(TB)/make_vectors.py $(wildcard $(ROOT)/model/paita_model/*.py)
	python3 $(TB)/make_vectors.py $* --out $(VECTORS) --seed $(SEED)

geometry: $(BUILD)/geometry/Vtb $(VECTORS)/geometry.txt
	$< +verilator+seed+$(SEED) +vectors=$(VECTORS)/geometry.txt

gate: $(BUILD)/gate/Vtb $(VECTORS)/gate.txt
	$< +verilator+seed+$(SEED) +vectors=$(VECTORS)/gate.txt

grid: $(BUILD)/grid/Vtb $(VECTORS)/grid.txt
	$< +verilator+seed+$(SEED) +vectors=$(VECTORS)/grid.txt

chain: $(BUILD)/chain/Vtb $(VECTORS)/chain.txt
	$< +verilator+seed+$(SEED) +vectors=$(VECTORS)/chain.txt

clean:
	rm -rf $(BUILD)

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  := $(ROOT)/build/hazard
RTL    := $(ROOT)/rtl/hazard
TB     := $(ROOT)/tb/unit/hazard
SEED   ?= 1

SOURCES := $(ROOT)/rtl/common/reset_copy.sv $(RTL)/hazard_pkg.sv $(RTL)/hazard_delay.sv $(RTL)/hazard_sum.sv $(RTL)/hazard_operand.sv \
           $(RTL)/hazard_product.sv $(RTL)/hazard_multiply.sv $(RTL)/hazard_divide.sv $(RTL)/hazard_root.sv \
           $(RTL)/hazard_moment.sv $(RTL)/hazard_window.sv $(RTL)/hazard_fit.sv $(RTL)/hazard_unit.sv

VERILATOR_TB := verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH

.PHONY: all test lint footprint9 footprint5 footprint13 negative fourstate ooc ooc-netlist clean

all: lint test

test: footprint9 footprint5 footprint13 negative

lint:
	for footprint in 9 5 13 3 15; do \
	    verilator --lint-only -Wall -GFOOTPRINT=$$footprint $(SOURCES) --top-module hazard_unit || exit 1; \
	done
	yosys -q -p "read_slang $(ROOT)/rtl/correlator/correlator_blackbox.sv $(SOURCES) --top hazard_unit; hierarchy -check -top hazard_unit"

# every map word of 25 frames at F = 9, and six frames at F = 5 and 13,
# whose widths take the other chunk shapes of the multipliers
vectors = $(BUILD)/tb/vectors$(1)-seed$(SEED)

$(BUILD)/tb/vectors%-seed$(SEED)/frames.txt: $(TB)/make_vectors.py
	PYTHONPATH=$(ROOT)/model python3 $(TB)/make_vectors.py --footprint $* --seed $(SEED) --out $(dir $@)

$(BUILD)/tb/obj%/Vhazard_tb: $(TB)/hazard_tb.sv $(SOURCES)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(VERILATOR_TB) -GFOOTPRINT=$* --top-module hazard_tb -Mdir $(dir $@) -o Vhazard_tb $(SOURCES) $< >/dev/null

footprint9 footprint5 footprint13: footprint%: $(BUILD)/tb/obj%/Vhazard_tb $(BUILD)/tb/vectors%-seed$(SEED)/frames.txt
	$< +vectors=$(call vectors,$*) +seed=$(SEED)

# the checker must reject a map with one bit changed
negative: $(BUILD)/tb/obj5/Vhazard_tb $(BUILD)/tb/vectors5-seed$(SEED)/frames.txt
	if $< +vectors=$(call vectors,5) +seed=$(SEED) +corrupt=12345 > $(BUILD)/tb/negative.log 2>&1; then \
	    echo "negative: a corrupted map word passed"; exit 1; \
	fi
	grep -q "footprint 6172 word 1" $(BUILD)/tb/negative.log
	@echo "negative: corrupted map word reported"

# one frame in a four-state simulator, which sees any unknown control output
fourstate: $(BUILD)/tb/vectors9-seed$(SEED)/frames.txt
	mkdir -p $(BUILD)/tb/icarus
	iverilog -g2012 -PFOOTPRINT=9 -s hazard_tb -o $(BUILD)/tb/icarus/hazard_tb.vvp $(SOURCES) $(TB)/hazard_tb.sv
	vvp -n $(BUILD)/tb/icarus/hazard_tb.vvp +vectors=$(call vectors,9) +seed=$(SEED) +frames=1 \
	    | tee $(BUILD)/tb/icarus/run.log
	grep -q "hazard_tb: PASS" $(BUILD)/tb/icarus/run.log

# out-of-context place and route at 150 MHz, a third above the core clock.
# synthesis is shared and each seed places in a folder of its own, so seeds
# can run side by side once the netlist exists (make ooc-netlist, then
# make ooc OOC_SEED=1 and make ooc OOC_SEED=2)
OOC_SEED ?= 1
OOC      := $(BUILD)/ooc-seed$(OOC_SEED)

$(BUILD)/ooc/hazard_unit.json: $(SOURCES)
	mkdir -p $(BUILD)/ooc
	yosys -l $(BUILD)/ooc/yosys.log -p "read_slang -DSYNTHESIS $(ROOT)/rtl/correlator/correlator_blackbox.sv $(SOURCES) \
	    --top hazard_unit; synth_ecp5 -nowidelut -top hazard_unit -json $@; tee -o $(BUILD)/ooc/stat.txt stat" > /dev/null

ooc-netlist: $(BUILD)/ooc/hazard_unit.json

ooc: $(BUILD)/ooc/hazard_unit.json
	mkdir -p $(OOC)
	echo 'ctx.addClock("core_clk", 150)' > $(OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context --placer heap --seed $(OOC_SEED) \
	    --pre-pack $(OOC)/clocks.py --report $(OOC)/report.json --timing-allow-fail --detailed-timing-report \
	    -l $(OOC)/nextpnr.log > /dev/null 2>&1
	python3 $(ROOT)/flow/utilization.py $(BUILD)/ooc/stat.txt
	python3 -c "import json, sys; fmax = json.load(open('$(OOC)/report.json'))['fmax']['core_clk']; \
	    print(f\"core_clk {fmax['achieved']:.2f} MHz, target {fmax['constraint']:.2f} MHz, seed $(OOC_SEED)\"); \
	    sys.exit(fmax['achieved'] < fmax['constraint'])"

clean:
	rm -rf $(BUILD)/tb $(BUILD)/ooc

ROOT := $(abspath ..)
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/build/cases
PYTHON ?= python3
JOBS ?= 6
BUILD_JOBS ?= 4
TIMEOUT ?= 1500

export PYTHONPATH := $(ROOT)/model

SCENES := clean hover slow overlap pose_commits kflip shadows marker_faults silent_lane clock_loss head_restart \
          full_extent saturation corrupt_timestamp first_marker_fails
DIRECTED := reset_lane reset_acc reset_core reset_sram_a reset_sram_b reset_qspi reset_board burst_cut
DIRECTED_SCENE := overlap
# directed tests that need a scene of their own, as test:scene
DIRECTED_ON := tile_write_refused:overlap reset_acc_pass:overlap reset_acc_tail:overlap reset_acc_busy:busy_pass \
               run_stop:overlap extent_zero:extent_one qspi_reset_handshake:overlap core_reset_handshake:overlap \
               staging_after_commit:commit_pair commit_pair:commit_pair
DIRECTED_PLANS := $(sort $(foreach pair,$(DIRECTED_ON),$(BUILD)/plans/$(word 2,$(subst :, ,$(pair))).plan))
SMOKE_SCENE := accuracy_base

YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

# the simulation models replace the PLLs and the I/O primitives
RTL_LIST := $(ROOT)/flow/rtl_files.txt
SIM_MODELS := $(ROOT)/rtl/top/sim/pll_sim.sv $(ROOT)/rtl/top/sim/ecp5_io_sim.sv
DUT_FILES ?= $(addprefix $(ROOT)/,$(filter-out rtl/top/pll.sv rtl/top/ecp5_blackbox.sv rtl/correlator/correlator_blackbox.sv, \
                 $(shell grep -v '^\s*\#' $(RTL_LIST) 2>/dev/null)))

HARNESS := $(addprefix top/,main.cpp bench.cpp scenario.cpp directed.cpp plan.cpp lane_driver.cpp \
                             qspi_host.cpp sram_device.cpp)
HEADERS := $(wildcard top/*.h)

VERILATOR_FLAGS := --cc --exe --build --timing -O2 --x-assign unique --x-initial unique --x-initial-edge \
                   --pins-inout-enables --top-module paita_top --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
                   -I$(ROOT)/rtl/common -CFLAGS "-O2 -std=c++20 -I$(CURDIR)/top" \
                   -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
                   --build-jobs $(BUILD_JOBS) top/public.vlt

.DELETE_ON_ERROR:

.PHONY: all ci build trace probe plans release coverage netlist icarus clean

all: ci

# scene files and model results

$(CASES)/%/expected.json: $(ROOT)/tests/cases/%.json $(wildcard $(ROOT)/model/paita_model/*.py)
	$(PYTHON) -m paita_model.scene $< --out $(CASES)/$*
	$(PYTHON) -m paita_model.chain $(CASES)/$*

$(BUILD)/plans/%.plan: $(CASES)/%/expected.json top/case_plan.py
	$(PYTHON) top/case_plan.py $(CASES)/$* --out $@

plans: $(foreach scene,$(SCENES),$(BUILD)/plans/$(scene).plan)

# testbench binaries

$(BUILD)/obj/paita_tb: Makefile $(HARNESS) $(HEADERS) top/public.vlt $(DUT_FILES) $(SIM_MODELS) $(wildcard $(RTL_LIST))
	rm -f $@
	@test -n "$(strip $(DUT_FILES))" || { echo "tb: no design files, flow/rtl_files.txt missing or empty"; exit 1; }
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o paita_tb \
	    $(SIM_MODELS) $(DUT_FILES) $(abspath $(HARNESS))

$(BUILD)/coverage/paita_tb: Makefile $(HARNESS) $(HEADERS) top/public.vlt $(DUT_FILES) $(SIM_MODELS) $(wildcard $(RTL_LIST))
	rm -f $@
	mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/coverage -o paita_tb \
	    $(SIM_MODELS) $(DUT_FILES) $(abspath $(HARNESS))

build: $(BUILD)/obj/paita_tb

# waveform build for debugging, --trace FILE on the command line
$(BUILD)/trace/paita_tb: Makefile $(HARNESS) $(HEADERS) top/public.vlt $(DUT_FILES) $(SIM_MODELS) $(wildcard $(RTL_LIST))
	mkdir -p $(BUILD)/trace
	verilator $(VERILATOR_FLAGS) --trace-fst --Mdir $(BUILD)/trace -o paita_tb \
	    $(SIM_MODELS) $(DUT_FILES) $(abspath $(HARNESS))

trace: $(BUILD)/trace/paita_tb

# debug build whose PROBE_MODULES keep every variable readable, for --probe
PROBE_MODULES ?= result_writer grid_accumulator ssd_correlator
$(BUILD)/probe/public.vlt: Makefile
	mkdir -p $(BUILD)/probe
	printf '`verilator_config\n' > $@
	for module in $(PROBE_MODULES); do printf 'public_flat_rd -module "%s" -var "*"\n' $$module >> $@; done

$(BUILD)/probe/paita_tb: $(BUILD)/probe/public.vlt $(HARNESS) $(HEADERS) top/public.vlt $(DUT_FILES) $(SIM_MODELS)
	mkdir -p $(BUILD)/probe
	verilator $(VERILATOR_FLAGS) $(BUILD)/probe/public.vlt --Mdir $(BUILD)/probe -o paita_tb \
	    $(SIM_MODELS) $(DUT_FILES) $(abspath $(HARNESS))

probe: $(BUILD)/probe/paita_tb

# ci set: the scenes, then the directed tests on their background scene

CI_TESTS := $(foreach scene,$(SCENES),$(scene):$(BUILD)/plans/$(scene).plan) \
            $(foreach test,$(DIRECTED),$(test):$(BUILD)/plans/$(DIRECTED_SCENE).plan:--directed:$(test)) \
            $(foreach pair,$(DIRECTED_ON),$(word 1,$(subst :, ,$(pair))):$(BUILD)/plans/$(word 2,$(subst :, ,$(pair))).plan:--directed:$(word 1,$(subst :, ,$(pair))))

ci:
	-$(MAKE) --no-print-directory -k -j$(JOBS) build plans $(BUILD)/plans/$(DIRECTED_SCENE).plan $(DIRECTED_PLANS)
	$(PYTHON) top/run_tests.py --binary $(BUILD)/obj/paita_tb --logs $(BUILD)/logs --jobs $(JOBS) \
	    --timeout $(TIMEOUT) --known-misses known_misses.txt $(CI_TESTS)

# release: line coverage of the ci set, then the full-length scene

release: $(BUILD)/obj/paita_tb $(BUILD)/plans/full_length.plan coverage
	$(PYTHON) top/run_tests.py --binary $(BUILD)/obj/paita_tb --logs $(BUILD)/release --jobs 1 \
	    --timeout 36000 full_length:$(BUILD)/plans/full_length.plan

coverage: $(BUILD)/coverage/paita_tb plans $(BUILD)/plans/$(DIRECTED_SCENE).plan $(DIRECTED_PLANS)
	rm -rf $(BUILD)/coverage/data && mkdir -p $(BUILD)/coverage/data
	-$(PYTHON) top/run_tests.py --binary $(BUILD)/coverage/paita_tb --logs $(BUILD)/coverage/logs \
	    --jobs $(JOBS) --timeout 36000 $(foreach test,$(CI_TESTS),$(test):--coverage:$(BUILD)/coverage/data/$(firstword $(subst :, ,$(test))).dat)
	verilator_coverage --write-info $(BUILD)/coverage/lines.info $(BUILD)/coverage/data/*.dat
	verilator_coverage --annotate $(BUILD)/coverage/annotated --annotate-min 1 $(BUILD)/coverage/data/*.dat \
	    | tee $(BUILD)/coverage/summary.txt
	$(PYTHON) top/coverage_summary.py $(BUILD)/coverage/lines.info --root $(ROOT)/rtl --minimum 90

# synthesized netlist, smoke scene

NETLIST_JSON := $(ROOT)/build/synth/paita_top.json

# the synthesis stage keeps an unchanged netlist, so the smoke scene never
# runs on the netlist of older sources
$(NETLIST_JSON): FORCE
	$(ROOT)/flow/synth.sh

FORCE:

$(BUILD)/netlist/paita_top.v: $(NETLIST_JSON)
	mkdir -p $(BUILD)/netlist
	yosys -q -l $(BUILD)/netlist/yosys.log -p "read_json $<; write_verilog -noattr -norename $@"

# the netlist keeps only the lane and clock primitives of the I/O models
$(BUILD)/netlist/io_models.sv: $(ROOT)/rtl/top/sim/ecp5_io_sim.sv
	mkdir -p $(BUILD)/netlist
	awk '/^module (DCCA|DELAYG|IDDRX1F|ODDRX1F)[ (#]/,/^endmodule/' $< > $@
	test $$(grep -c '^module' $@) -eq 4

$(BUILD)/netlist/common_sim.vh: $(YOSYS_SHARE)/ecp5/common_sim.vh
	mkdir -p $(BUILD)/netlist
	awk '/^module TRELLIS_IO/,/^endmodule/ {next} {print}' $< > $@
	! grep -q 'module TRELLIS_IO' $@

NETLIST_MODELS := primitives/yosys_cells.sv primitives/ecp5_netlist_cells.sv $(BUILD)/netlist/io_models.sv

$(BUILD)/netlist/obj/paita_tb: Makefile $(BUILD)/netlist/paita_top.v $(HARNESS) $(HEADERS) $(NETLIST_MODELS) \
                               $(BUILD)/netlist/common_sim.vh
	rm -f $@
	mkdir -p $(BUILD)/netlist/obj
	verilator $(filter-out top/public.vlt,$(VERILATOR_FLAGS)) -CFLAGS -DNETLIST -I$(BUILD)/netlist -I$(YOSYS_SHARE)/ecp5 \
	    -Wno-PINMISSING -Wno-IMPLICIT -Wno-MODDUP --flatten --output-split 4000 --output-split-cfuncs 400 \
	    --Mdir $(BUILD)/netlist/obj -o paita_tb \
	    $(NETLIST_MODELS) $(BUILD)/netlist/paita_top.v $(abspath $(HARNESS))

netlist: $(BUILD)/netlist/obj/paita_tb $(BUILD)/plans/$(SMOKE_SCENE).plan
	$(PYTHON) top/run_tests.py --binary $(BUILD)/netlist/obj/paita_tb --logs $(BUILD)/netlist/logs --jobs 1 \
	    --timeout 36000 netlist_$(SMOKE_SCENE):$(BUILD)/plans/$(SMOKE_SCENE).plan:--no-readout

# four-state run
# Icarus does not take the RTL's named struct patterns, so yosys elaborates the
# RTL without synthesis and writes it out as plain Verilog, with the PLLs and
# the I/O primitives left as black boxes for the simulation models.
FOUR_STATE_RTL := $(filter-out $(ROOT)/rtl/top/ecp5_blackbox.sv,$(DUT_FILES))

$(BUILD)/icarus/paita_top_rtl.v: $(DUT_FILES) primitives/pll_ports.sv $(wildcard $(RTL_LIST))
	mkdir -p $(BUILD)/icarus
	yosys -q -l $(BUILD)/icarus/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; \
	    read_slang -U SYNTHESIS --empty-blackboxes primitives/pll_ports.sv $(ROOT)/rtl/top/ecp5_blackbox.sv \
	        $(FOUR_STATE_RTL) --top paita_top; \
	    hierarchy -top paita_top; proc; opt_clean; write_verilog -noattr $@"

icarus: $(BUILD)/icarus/paita_top_rtl.v $(SIM_MODELS) top/four_state_tb.sv
	iverilog -g2012 -o $(BUILD)/icarus/four_state -s four_state_tb top/four_state_tb.sv $(SIM_MODELS) \
	    $(BUILD)/icarus/paita_top_rtl.v $(YOSYS_SHARE)/simlib.v
	cd $(BUILD)/icarus && vvp -n four_state | tee run.log
	grep -qx "1 passed, 0 failed" $(BUILD)/icarus/run.log

clean:
	rm -rf $(BUILD)

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD := $(ROOT)/build/correlator
RTL   := $(ROOT)/rtl/correlator
TB    := $(ROOT)/tb/unit/correlator
SEED  ?= 1

SOURCES := $(ROOT)/rtl/common/reset_copy.sv $(ROOT)/rtl/common/hold_buffer.sv $(RTL)/product_multiplier.sv $(RTL)/delay_line.sv $(RTL)/template_capture.sv \
           $(RTL)/strip_fetch.sv $(RTL)/strip_buffer.sv $(RTL)/pass_sequencer.sv \
           $(RTL)/product_array.sv $(RTL)/offset_accumulator.sv $(RTL)/score_unit.sv \
           $(RTL)/minimum_search.sv $(RTL)/peak_fit.sv $(RTL)/ssd_correlator.sv

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -O3 -j 4 -Wno-fatal -Wno-WIDTH
MODEL     := PYTHONPATH=$(ROOT)/model
REFERENCE := $(TB)/make_cases.py $(ROOT)/model/paita_model/correlator.py $(ROOT)/model/paita_model/chain.py

.PHONY: all test full sequence lint peak_fit correlator negative ooc ooc-netlist clean

# sequence comes last, so that a miss there leaves the other checks run
all: lint peak_fit correlator full negative sequence

test: all

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall $(SOURCES) --top-module ssd_correlator
	yosys -p "read_slang $(ROOT)/rtl/top/ecp5_blackbox.sv $(RTL)/correlator_blackbox.sv $(SOURCES) --top ssd_correlator" > $(BUILD)/slang.log
	grep -q "Build succeeded: 0 errors, 0 warnings" $(BUILD)/slang.log

$(BUILD)/correlator_tb/Vtb: $(SOURCES) $(TB)/correlator_tb.sv
	rm -rf $(BUILD)/correlator_tb
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module correlator_tb -Mdir $(BUILD)/correlator_tb -o Vtb $(SOURCES) $(TB)/correlator_tb.sv

$(BUILD)/peak_fit_tb/Vtb: $(RTL)/peak_fit.sv $(TB)/peak_fit_tb.sv
	rm -rf $(BUILD)/peak_fit_tb
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module peak_fit_tb -Mdir $(BUILD)/peak_fit_tb -o Vtb $^

$(BUILD)/cases_%/script.txt: $(REFERENCE)
	$(MODEL) python3 $< $* --out $(BUILD)/cases_$* --seed $(SEED)

$(BUILD)/cases_peak/peak_fit.txt: $(REFERENCE)
	$(MODEL) python3 $< peak_fit --out $(BUILD)/cases_peak --seed $(SEED)

peak_fit: $(BUILD)/peak_fit_tb/Vtb $(BUILD)/cases_peak/peak_fit.txt
	$< +verilator+seed+$(SEED) +cases=$(BUILD)/cases_peak

correlator: $(BUILD)/correlator_tb/Vtb $(BUILD)/cases_short/script.txt
	$< +verilator+seed+$(SEED) +cases=$(BUILD)/cases_short

full: $(BUILD)/correlator_tb/Vtb $(BUILD)/cases_full/script.txt
	$< +verilator+seed+$(SEED) +cases=$(BUILD)/cases_full

sequence: $(BUILD)/correlator_tb/Vtb $(BUILD)/cases_sequence/script.txt
	$< +verilator+seed+$(SEED) +cases=$(BUILD)/cases_sequence

# each check must fail on a corrupted expectation
FLIP := python3 $(TB)/flip_expectation.py

negative: $(BUILD)/correlator_tb/Vtb $(BUILD)/peak_fit_tb/Vtb $(BUILD)/cases_short/script.txt \
          $(BUILD)/cases_peak/peak_fit.txt $(BUILD)/cases_sequence/script.txt
	rm -rf $(BUILD)/cases_bad_score $(BUILD)/cases_bad_record $(BUILD)/cases_bad_fit $(BUILD)/cases_bad_sequence
	cp -r $(BUILD)/cases_short $(BUILD)/cases_bad_score
	cp -r $(BUILD)/cases_short $(BUILD)/cases_bad_record
	cp -r $(BUILD)/cases_peak $(BUILD)/cases_bad_fit
	$(FLIP) score $(BUILD)/cases_bad_score/scores_1.hex 400
	$(FLIP) record $(BUILD)/cases_bad_record/script.txt 3
	$(FLIP) fit $(BUILD)/cases_bad_fit/peak_fit.txt 1
	! $(BUILD)/correlator_tb/Vtb +verilator+seed+$(SEED) +cases=$(BUILD)/cases_bad_score > $(BUILD)/bad_score.log 2>&1
	grep -q "frame 1 score" $(BUILD)/bad_score.log
	! $(BUILD)/correlator_tb/Vtb +verilator+seed+$(SEED) +cases=$(BUILD)/cases_bad_record > $(BUILD)/bad_record.log 2>&1
	grep -q "frame 3 record word" $(BUILD)/bad_record.log
	! $(BUILD)/peak_fit_tb/Vtb +verilator+seed+$(SEED) +cases=$(BUILD)/cases_bad_fit > $(BUILD)/bad_fit.log 2>&1
	grep -q "case 1 word" $(BUILD)/bad_fit.log
	cp -r $(BUILD)/cases_sequence $(BUILD)/cases_bad_sequence
	sed -i '1s/.*/frames 1/' $(BUILD)/cases_bad_sequence/script.txt
	$(FLIP) record $(BUILD)/cases_bad_sequence/script.txt 0
	! $(BUILD)/correlator_tb/Vtb +verilator+seed+$(SEED) +cases=$(BUILD)/cases_bad_sequence > $(BUILD)/bad_sequence.log 2>&1
	grep -q "frame 0 record word 12 (fix_x)" $(BUILD)/bad_sequence.log
	@echo "negative checks: every corrupted expectation was caught"

# out-of-context place and route, with the recorded figures taken from report.json.
# synthesis is shared and each seed places in a folder of its own, so seeds
# can run side by side once the netlists exist (make ooc-netlist, then
# make ooc OOC_SEED=1 and make ooc OOC_SEED=2)
OOC_SEED  ?= 1
OOC_FLAGS := --85k --package CABGA381 --speed 8 --out-of-context --placer heap --timing-allow-fail \
             --detailed-timing-report --seed $(OOC_SEED)
OOC       := $(BUILD)/ooc-seed$(OOC_SEED)

ooc-netlist: $(BUILD)/ssd_correlator/ssd_correlator.json $(BUILD)/peak_fit/peak_fit.json

ooc: $(OOC)/ssd_correlator/report.json $(OOC)/peak_fit/report.json
	python3 $(TB)/ooc_figures.py $^

$(BUILD)/ssd_correlator/ssd_correlator.json: $(SOURCES) $(RTL)/correlator_blackbox.sv
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(ROOT)/rtl/top/ecp5_blackbox.sv $(RTL)/correlator_blackbox.sv $(SOURCES) --top ssd_correlator; \
	    synth_ecp5 -nowidelut -top ssd_correlator -json $@" > /dev/null

$(BUILD)/peak_fit/peak_fit.json: $(RTL)/peak_fit.sv
	mkdir -p $(@D)
	yosys -l $(@D)/synth.log -p "read_slang $(RTL)/peak_fit.sv --top peak_fit; \
	    synth_ecp5 -nowidelut -top peak_fit -json $@" > /dev/null

$(OOC)/ssd_correlator/report.json: $(BUILD)/ssd_correlator/ssd_correlator.json
$(OOC)/peak_fit/report.json: $(BUILD)/peak_fit/peak_fit.json

$(OOC)/%/report.json:
	mkdir -p $(@D)
	cp $(BUILD)/$*/synth.log $(@D)/synth.log
	echo 'ctx.addClock("$(if $(filter peak_fit,$*),clk,core_clk)", 150)' > $(@D)/clocks.py
	nextpnr-ecp5 $(OOC_FLAGS) --json $< --pre-pack $(@D)/clocks.py \
	    --report $@ -l $(@D)/pnr.log > /dev/null 2>&1

clean:
	rm -rf $(BUILD)/correlator_tb $(BUILD)/peak_fit_tb $(BUILD)/cases_*

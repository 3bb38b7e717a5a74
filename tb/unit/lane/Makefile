ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/lane
RTL     := $(ROOT)/rtl
CASES   := $(BUILD)/cases
SEED    ?= 1

COMMON  := $(RTL)/common/sync_bits.sv $(RTL)/common/reset_sync.sv $(RTL)/common/pulse_sync.sv \
           $(RTL)/common/async_fifo.sv
LANE    := $(RTL)/lane/decoder_8b10b.sv $(RTL)/lane/lane_receiver.sv $(RTL)/lane/lane_merge.sv \
           $(RTL)/lane/clock_monitor.sv

VERILATOR_TB := verilator --binary --timing --timescale 1ps/1ps -Wno-INITIALDLY -Wno-ZERODLY -Wno-WIDTH

RECEIVER_CASES := basic faults silent realign

# scenes whose lane streams are compared with the model's lane events, and
# the lane clocks from the last bit pair of a slot to its event
SCENES  := kflip marker_faults silent_lane head_restart
LATENCY := 22

.PHONY: all test lint decoder receiver merge monitor unknown model clean

all: lint test

test: decoder receiver merge monitor unknown

lint:
	verilator --lint-only -Wall $(RTL)/lane/decoder_8b10b.sv --top-module decoder_8b10b
	verilator --lint-only -Wall $(COMMON) $(RTL)/lane/decoder_8b10b.sv $(RTL)/lane/lane_receiver.sv --top-module lane_receiver
	verilator --lint-only -Wall $(COMMON) $(RTL)/lane/lane_merge.sv --top-module lane_merge
	verilator --lint-only -Wall $(COMMON) $(RTL)/lane/clock_monitor.sv --top-module clock_monitor
	for top in decoder_8b10b lane_receiver lane_merge clock_monitor; do \
	    yosys -q -p "read_slang $(COMMON) $(LANE) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done

$(CASES)/stamp: make_cases.py $(ROOT)/model/paita_model/line.py $(ROOT)/model/paita_model/lanes.py
	PYTHONPATH=$(ROOT)/model python3 make_cases.py --out $(CASES) --seed $(SEED) --latency $(LATENCY)
	touch $@

$(BUILD)/obj_decoder/decoder_tb: decoder_tb.sv $(RTL)/lane/decoder_8b10b.sv
	mkdir -p $(BUILD)
	$(VERILATOR_TB) $^ --top-module decoder_tb -Mdir $(BUILD)/obj_decoder -o decoder_tb >/dev/null

$(BUILD)/obj_receiver/receiver_tb: receiver_tb.sv $(RTL)/lane/decoder_8b10b.sv $(RTL)/lane/lane_receiver.sv
	mkdir -p $(BUILD)
	$(VERILATOR_TB) $^ --top-module receiver_tb -Mdir $(BUILD)/obj_receiver -o receiver_tb >/dev/null

$(BUILD)/obj_merge/merge_tb: merge_tb.sv $(COMMON) $(RTL)/lane/lane_merge.sv
	mkdir -p $(BUILD)
	$(VERILATOR_TB) $^ --top-module merge_tb -Mdir $(BUILD)/obj_merge -o merge_tb >/dev/null

$(BUILD)/obj_monitor/clock_monitor_tb: clock_monitor_tb.sv $(COMMON) $(RTL)/lane/clock_monitor.sv
	mkdir -p $(BUILD)
	$(VERILATOR_TB) $^ --top-module clock_monitor_tb -Mdir $(BUILD)/obj_monitor -o clock_monitor_tb >/dev/null

decoder: $(BUILD)/obj_decoder/decoder_tb $(CASES)/stamp
	$< +table=$(CASES)/decoder_table.hex

receiver: $(BUILD)/obj_receiver/receiver_tb $(CASES)/stamp
	for name in $(RECEIVER_CASES); do $< +case=$(CASES)/$$name || exit 1; done

merge: $(BUILD)/obj_merge/merge_tb
	$<

monitor: $(BUILD)/obj_monitor/clock_monitor_tb
	$<

# four-state run under Icarus
$(BUILD)/unknown_tb: unknown_tb.sv $(COMMON) $(LANE)
	iverilog -g2012 -o $@ $^ 2> $(BUILD)/unknown_build.log || { cat $(BUILD)/unknown_build.log; exit 1; }

unknown: $(BUILD)/unknown_tb $(CASES)/stamp
	vvp -n $< +bits=$(CASES)/faults/bits.hex > $(BUILD)/unknown.log; status=$$?; \
	    grep -v WARNING $(BUILD)/unknown.log; test $$status -eq 0 && grep -q ", 0 errors$$" $(BUILD)/unknown.log

model: $(BUILD)/obj_receiver/receiver_tb
	for scene in $(SCENES); do \
	    (cd $(ROOT)/model && python3 -m paita_model.scene $(ROOT)/tests/cases/$$scene.json \
	        --out $(BUILD)/scenes/$$scene) || exit 1; \
	    PYTHONPATH=$(ROOT)/model python3 model_cases.py --scene $(BUILD)/scenes/$$scene \
	        --out $(BUILD)/model/$$scene --latency $(LATENCY) || exit 1; \
	    for lane in 0 1 2 3 4 5; do $< +case=$(BUILD)/model/$$scene/lane$$lane || exit 1; done; \
	done
	PYTHONPATH=$(ROOT)/model python3 model_cases.py --scene $(BUILD)/scenes/kflip --out $(BUILD)/model/kflip_reset \
	    --latency $(LATENCY) --lead 2 --lanes 1,2 --reset 100003 --release 21
	for lane in 1 2; do $< +case=$(BUILD)/model/kflip_reset/lane$$lane || exit 1; done

clean:
	rm -rf $(BUILD)/obj_* $(CASES) $(BUILD)/scenes $(BUILD)/model

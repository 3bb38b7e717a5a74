BUILD := build
PYTHON ?= python3
SEED ?= $(shell cat flow/seed)
export PYTHONPATH := $(CURDIR)/model

RTL_FILES := $(shell grep -v '^\s*\#' flow/rtl_files.txt)

.PHONY: all ci lint test-model test-pins test-units tb synth pack pnr seeds model accuracy release clean

all: ci

ci: lint test-model tb synth pack

lint:
	flow/lint.sh

test-model:
	$(PYTHON) -m pytest -q tests/model tests/pins

test-units:
	flow/unit_tests.sh

tb:
	$(MAKE) -C tb

synth: $(BUILD)/synth/paita_top.json

$(BUILD)/synth/paita_top.json: $(RTL_FILES) flow/synth.ys flow/rtl_files.txt
	flow/synth.sh

pack: $(BUILD)/synth/paita_top.json constraints/paita.lpf
	flow/pack.sh

pnr: $(BUILD)/synth/paita_top.json constraints/paita.lpf
	flow/pnr.sh $(SEED)

seeds: $(BUILD)/synth/paita_top.json constraints/paita.lpf
	flow/seeds.sh

model:
	protocol/run.sh
	$(PYTHON) -m pytest -q tests/protocol

accuracy:
	$(PYTHON) -m paita_model.accuracy --scenes 200 --out runs/accuracy

release: ci seeds model accuracy
	$(MAKE) -C tb release

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb

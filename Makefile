BUILD := build
PYTHON ?= python3
SEED ?= $(shell cat flow/seed)
export PYTHONPATH := $(CURDIR)/model

.PHONY: all ci lint test-model test-pins test-units tb mutants synth pack pnr seeds model accuracy release clean

all: ci

ci:
	flow/ci.sh

lint:
	flow/lint.sh

test-model:
	$(PYTHON) -m pytest -q tests/model tests/pins tests/flow

test-units:
	flow/unit_tests.sh

tb:
	$(MAKE) -C tb

mutants:
	$(PYTHON) flow/mutants.py run

# each stage compares the content of its inputs with its last run itself
synth:
	flow/synth.sh

pack: synth
	flow/pack.sh

pnr: synth
	flow/pnr.sh $(SEED)

seeds: synth
	flow/seeds.sh

# every unit placed alone on two seeds, a third above its device clocks
ooc:
	flow/ooc.sh

model:
	protocol/run.sh
	$(PYTHON) -m pytest -q tests/protocol

accuracy:
	$(PYTHON) -m paita_model.accuracy --scenes 200 --out runs/accuracy

release: ci seeds model accuracy
	$(MAKE) -C tb release

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb

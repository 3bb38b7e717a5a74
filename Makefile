BUILD := build
PYTHON ?= python3
SEED ?= $(shell cat flow/seed)
export PYTHONPATH := $(CURDIR)/model

.PHONY: all ci lint test-model test-pins test-units tb mutants synth pack pnr seeds model accuracy bitstream ooc release clean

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

# a yosys or nextpnr run is kept while the content of its own inputs is
# unchanged, and the checks on its result run on every call
synth:
	flow/synth.sh

pack: synth
	flow/pack.sh

pnr: synth
	flow/pnr.sh $(SEED)

seeds: synth
	flow/seeds.sh

# bitstream of the committed seed's routed design, never committed
bitstream: synth
	flow/bitstream.sh $(SEED)

# every unit placed alone on two seeds, a third above its device clocks
ooc:
	flow/ooc.sh

model:
	protocol/run.sh
	$(PYTHON) -m pytest -q tests/protocol

accuracy:
	$(PYTHON) -m paita_model.accuracy --scenes 200 --out runs/accuracy

release:
	flow/release.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb

# Capim-SRHV build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test model-test bench ci signoff clean

all: test

# Simulation
test: model-test bench

model-test:
	bash model/run_selftest.sh

bench:
	bash tb/run.sh

# Physical flow, one level at a time
include flow/lane.mk
include flow/top.mk
include flow/signoff.mk
include flow/views.mk
include flow/analysis.mk
include flow/capture.mk

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

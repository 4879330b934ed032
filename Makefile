# Ntcheu-RFE build and checks

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

.PHONY: test ci-steps model model-check queues \
        bench-slice bench-top mutants-slice mutants-top \
        slice-place top-synth top-place early-slice early-top \
        floorplan-check-slice floorplan-check-top signoff clean

# Continuous integration: every step of ci-steps, with a closing count
test:
	bash scripts/ci.sh

ci-steps:
	@echo model-check bench-slice bench-top slice-place early-slice floorplan-check-slice top-synth early-top

# Protocol models (outside CI: needs the rumur package)
model:
	$(MAKE) -C model/murphi

# Reference model on the shared directed cases
model-check:
	$(PYTHON) -m model.ref.run_cases tests/cases/*.case

queues:
	$(PYTHON) -m model.ref.queues

# Function checks of each level
bench-slice:
	$(SIGNOFF) run signoff/rfe_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/rfe_slice.bench

bench-top:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/rfe_top.bench

mutants-slice:
	$(SIGNOFF) run signoff/rfe_slice.toml --only mutants -j $(JOBS) --out build/signoff/rfe_slice.mutants

mutants-top:
	$(SIGNOFF) run signoff/rfe_top.toml --only mutants -j $(JOBS) --out build/signoff/rfe_top.mutants

clean:
	rm -rf build/*

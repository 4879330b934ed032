# Ntcheu-RFE build and checks

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

.PHONY: test ci-steps model model-check tiling queues \
        bench-slice bench-top mutants-slice mutants-top \
        slice-place slice-views synth-window128 top-synth top-floorplan top-place early-slice early-top \
        floorplan-check-slice floorplan-check-top slice-final top-final slice-eco-900 top-eco-900 handoff signoff clean

# Continuous integration: every step of ci-steps, with a closing count
test:
	bash scripts/ci.sh

ci-steps:
	@echo "function: model-check bench-slice bench-top coverage-slice coverage-top mutants-slice mutants-top"
	@echo "flow: slice-place floorplan-check-slice early-slice slice-views top-synth early-top top-floorplan floorplan-check-top"

# Protocol models (outside CI: needs the rumur package)
model:
	$(MAKE) -C model/murphi

# Reference model on the shared directed cases
model-check:
	$(PYTHON) -m model.ref.run_cases tests/cases/*.case

tiling:
	$(PYTHON) -m model.ref.tiling_escape

queues:
	mkdir -p build/model_ref
	$(PYTHON) -m model.ref.queues | tee build/model_ref/queues.txt

# Function checks of each level
bench-slice:
	$(SIGNOFF) run signoff/rfe_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/rfe_slice.bench

bench-top:
	$(SIGNOFF) run signoff/rfe_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/rfe_top.bench

mutants-slice:
	$(SIGNOFF) run signoff/rfe_slice.toml --only mutants -j $(JOBS) --out build/signoff/rfe_slice.mutants

mutants-top:
	$(SIGNOFF) run signoff/rfe_top.toml --only mutants -j $(JOBS) --out build/signoff/rfe_top.mutants

# Physical flow of the slice through detailed placement, with its checks
slice-place:
	$(MAKE) -C flow/slice place measure

floorplan-check-slice:
	$(MAKE) -C flow/slice check

early-slice:
	$(SIGNOFF) run signoff/rfe_slice.toml --early build/rfe_slice/3_2_placed.odb -j $(JOBS) --out build/signoff/rfe_slice.early

# Slice abstract and Liberty from the placed slice, one session per corner
slice-views:
	$(MAKE) -C flow/top slice-abstract OWN_SLICE_VIEWS=$(CURDIR)/build/rfe_slice/views

# Top synthesis with the slice as a macro, and its floorplan and power grid
top-synth:
	$(MAKE) -C flow/top synth

early-top:
	$(SIGNOFF) run signoff/rfe_top.toml --early build/rfe_top/synth/rfe_top.v -j $(JOBS) --out build/signoff/rfe_top.early

top-floorplan:
	$(MAKE) -C flow/top floorplan

floorplan-check-top:
	PLACED_DB=$(CURDIR)/build/rfe_top/pnr/2_2_pdn.odb openroad -no_init -exit scripts/top/check_floorplan.tcl

# The slice synthesized with a 128-bit replay window, for its cell count only (outside CI)
synth-window128:
	$(MAKE) -C flow/slice synth BUILD=$(CURDIR)/build/rfe_slice_w128 VERILOG_TOP_PARAMS="WINDOW_BITS 128"
	grep FIGURE build/rfe_slice_w128/logs/1_cells.log

# Top placement with the slice abstract (outside CI: about half an hour)
top-place:
	$(MAKE) -C flow/top place check

# Slice to GDS, with its parasitics and hand-off views from the routed database
slice-final:
	$(MAKE) -C flow/slice final views

# Slice at 900 MHz: ECO round 1 on the signed-off base, to GDS, parasitics and views in
# build/rfe_slice_900 (outside CI)
slice-eco-900:
	$(MAKE) -C eco

# Top at 900 MHz: ECO round 1 on the routed base against the slice revision's views, to GDS and
# parasitics in build/rfe_top_900 (outside CI)
top-eco-900:
	$(MAKE) -C eco top

# Top from placement to GDS, against the routed slice's views
top-final: slice-final
	$(MAKE) -C flow/top final
	PDN_DB=$(CURDIR)/build/rfe_top/pnr/2_2_pdn.odb BUMPS_TOML=$(CURDIR)/build/rfe_top/bumps.toml \
	  openroad -no_init -exit scripts/top/bumps.tcl
	diff -u signoff/rfe_top.bumps.toml build/rfe_top/bumps.toml

# Whole sign-off of both levels and both revisions from a clean checkout, with the project's own
# checks. The 900 MHz rounds start from the base's final databases, so they run after them.
FINAL_NETLISTS := SCAN_SLICE_NETLIST=build/rfe_slice/final/rfe_slice.v SCAN_TOP_NETLIST=build/rfe_top/final/rfe_top.v
ECO_NETLISTS := SCAN_SLICE_NETLIST=build/rfe_slice_900/final/rfe_slice.v SCAN_TOP_NETLIST=build/rfe_top_900/final/rfe_top.v
signoff: slice-final top-final
	$(MAKE) scan-sim-slice scan-sim-top $(FINAL_NETLISTS)
	$(MAKE) xsim-slice xsim-top clock-slice clock-top flat-timing
	$(SIGNOFF) run signoff/rfe_slice.toml -j $(JOBS)
	$(SIGNOFF) run signoff/rfe_top.toml -j $(JOBS)
	$(MAKE) slice-eco-900
	$(MAKE) top-eco-900
	$(MAKE) scan-sim-slice scan-sim-top $(ECO_NETLISTS)
	MEASURE_ODB=build/rfe_slice_900/final/rfe_slice.odb openroad -no_init -exit scripts/slice/measure.tcl
	MEASURE_ODB=build/rfe_top_900/final/rfe_top.odb openroad -no_init -exit scripts/slice/measure.tcl
	$(SIGNOFF) run signoff/rfe_slice_900.toml -j $(JOBS)
	$(SIGNOFF) run signoff/rfe_top_900.toml -j $(JOBS)

# Hand-off views of both revisions in build/handoff, with a manifest; run after make signoff
handoff:
	$(PYTHON) scripts/handoff.py

# The project's own checks: scan shift, four-state reset, clock tree, flat timing, coverage
include scripts/scan/scan.mk
include scripts/xsim/xsim.mk
include scripts/measure.mk
include scripts/coverage.mk

clean:
	rm -rf build/*

# Salalah-PC build: model, cases, sign-off runs and the implementation flow
SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/salalah_pc.toml

include flow/flow.mk
include mk/checks.mk mk/scan.mk mk/views.mk

.PHONY: help test model-test cases cases-check docs-check bench mutants cells reset-check

help:
	@echo "make test        what CI runs: model, cases, bench and mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make bench       signoff lock, design and bench"
	@echo "make mutants     signoff coverage and mutants"
	@echo "make place       flow through global placement (synth, floorplan, place)"
	@echo "make cells       cells by unit at the package's RF_ENTRIES (RF=N to change)"
	@echo "make reset-check four-state reset simulation in Icarus"
	@echo "make final       flow to the routed, filled database and its GDS"
	@echo "make views       hand-off views in build/views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC)"
	@echo "make own-checks  utilization, SLVT share, clock tree, one-cycle read and nine-cycle loop (ODB=, NETLIST=)"
	@echo "make scan-check  scan shift simulation of every chain (ODB=, CHAINS=)"
	@echo "make signoff     flow to GDS, views, the full signoff run and the project's own checks"

# Model and cases
model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/generate_cases.py

cases-check: cases
	git diff --exit-code --stat tests/cases

docs-check:
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

# Sign-off runs, each in its own folder because a run empties it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j 8

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/mutants -j 8

cells:
	scripts/count_cells.sh $(RF)

# Four-state reset simulation (Icarus), every clock gate closed at the start
reset-check:
	scripts/reset_x_check.sh

# CI
test: model-test cases-check docs-check reset-check check-constant-registers bench mutants place early check-floorplan

# Salalah-PC build: model, cases, sign-off runs and the implementation flow
SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/salalah_pc.toml

include flow/flow.mk
include mk/checks.mk mk/scan.mk mk/views.mk

.PHONY: help test model-test cases cases-check docs-check bench mutants cells reset-check floorplan-picture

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
	@echo "make floorplan-picture  macros, units and pins of a placed database (ODB=, PICTURE=)"
	@echo "make check-views  read the hand-off views back against the final database"
	@echo "make views-commit copy the LEF and both Liberty files into views/"
	@echo "make leakage     leakage of the final database at SS, an estimate"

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
# The bench gains little above four cores, since its longest run sets the
# time. The mutant runs scale with the cores they get.
BENCH_JOBS ?= 6
MUTANT_JOBS ?= 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(BENCH_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/mutants -j $(MUTANT_JOBS)

cells:
	scripts/count_cells.sh $(RF)

# Four-state reset simulation (Icarus), every clock gate closed at the start
reset-check:
	scripts/reset_x_check.sh

# Floorplan picture of a placed or final database, through a DEF beside it
PICTURE ?= build/pictures/floorplan.png
PICTURE_DEF = $(basename $(PICTURE)).def
PICTURE_TITLE ?= Run $(notdir $(patsubst %/,%,$(dir $(ODB)))), $(notdir $(basename $(ODB)))

floorplan-picture:
	@mkdir -p $(dir $(PICTURE))
	rm -f $(PICTURE_DEF)
	printf 'read_db %s\nwrite_def %s\n' $(ODB) $(PICTURE_DEF) > $(basename $(PICTURE))_def.tcl
	openroad -no_init -no_splash -threads 1 -exit $(basename $(PICTURE))_def.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PICTURE_DEF) $(PICTURE) "$(PICTURE_TITLE)"

# CI
# The flow runs beside the checks that need no layout. Synthesis takes one
# core, and the bench and mutant runs take the other fourteen and end before it
# does. They wait for the cases, which cases-check rewrites and they read.
# The flow has a make of its own at -j1, since the ORFS stages are phony
# targets that must run in order and a stage stamp hashes the settings in the
# order that ORFS prints them. Once the placed database is made, -o keeps the
# second make from visiting the stamps again, so that early and check-floorplan
# can run side by side.
.PHONY: test-layout test-sources test-function
test:
	$(MAKE) --no-print-directory -j 8 --output-sync=target test-layout test-sources

test-layout:
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j2 --output-sync=target -o $(FLOW_RESULTS)/3_3_place_gp.odb early check-floorplan

test-sources: model-test docs-check reset-check test-function

test-function: cases-check .WAIT bench mutants

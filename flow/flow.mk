# Implementation flow, OpenROAD-flow-scripts on ASAP7

FLOW_VARIANT ?= v14
DESIGN_JSON ?= design.json
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/salalah_pc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/salalah_pc/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# Eight threads, so that runs repeat
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8

# Stage stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of the settings that ORFS passes to the stage, of every
# project file that those settings name (include folders too), and of the
# stage's input results, and is rewritten only when that hash changes.
# design.json counts through VERILOG_FILES alone, so that an edit to its other
# keys, such as the testbench's, reruns nothing. Scripts that a hook sources
# are named with the stage's results.
CONFIG_VARIABLES := $(filter-out DESIGN_JSON READ_DESIGN_JSON,$(shell sed -nE 's/^(override )?(export )?([A-Z0-9_]+) *[:?]?=.*/\3/p' flow/config.mk)) SIGNOFF_MODE
stage_settings = $(filter-out $(shell $(FLOW_HOME)/scripts/non_stage_variables.py $(1)),$(CONFIG_VARIABLES))

define stage_stamp
	@mkdir -p $(@D)
	@$(ORFS) $(foreach stage,$(1),$(addprefix print-,$(call stage_settings,$(stage)))) > $@.settings
	@{ cat $@.settings; \
	   for path in $$(tr ' ' '\n' < $@.settings | grep '^$(CURDIR)/' | sort -u); do \
	     if [ -f $$path ]; then sha256sum $$path; fi; \
	   done; \
	   for folder in $$(sed -n 's/^VERILOG_INCLUDE_DIRS://p' $@.settings); do \
	     find $$folder -type f | sort | xargs -r sha256sum; \
	   done; \
	   sha256sum $(2) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE

$(FLOW_STAMPS)/synth.hash: FORCE
	$(call stage_stamp,synth,)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call stage_stamp,floorplan,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc)

$(FLOW_STAMPS)/place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stage_stamp,place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc)

$(FLOW_STAMPS)/cts.hash: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call stage_stamp,place cts,$(FLOW_RESULTS)/3_3_place_gp.odb $(CURDIR)/flow/scripts/scan_reorder.tcl $(CURDIR)/flow/scripts/clock_padding.tcl)

$(FLOW_STAMPS)/route.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stage_stamp,grt route,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(CURDIR)/flow/scripts/repair_slew.tcl $(CURDIR)/flow/scripts/clock_padding.tcl)

$(FLOW_STAMPS)/eco.hash: $(FLOW_RESULTS)/5_2_route.odb FORCE
	$(call stage_stamp,route,$(FLOW_RESULTS)/5_2_route.odb $(CURDIR)/flow/scripts/eco.tcl $(CURDIR)/flow/scripts/eco_hold_buffers.tcl $(CURDIR)/flow/scripts/clock_padding.tcl)

$(FLOW_STAMPS)/final.hash: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stage_stamp,final,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc)

# Stages
# Each saves its database in the ORFS results folder. A failed stage leaves
# its result older than its stamp, so it runs again.
FLOW_CHECKS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	$(FLOW_CHECKS) RUN_LOG_NAME_STEM=2_checks CHECK_DATABASE=2_floorplan.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW_CHECKS) RUN_LOG_NAME_STEM=3_checks_func CHECK_DATABASE=3_3_place_gp.odb CHECK_MODE=func
	$(FLOW_CHECKS) RUN_LOG_NAME_STEM=3_checks_shift CHECK_DATABASE=3_3_place_gp.odb CHECK_MODE=shift

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Detailed routing runs alone, on twelve threads, pinned so that it repeats
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/route.hash
	$(ORFS) do-5_1_grt
	$(ORFS) NUM_CORES=12 do-5_2_route

# The timing ECO on the routed database takes the place of the fill step
# It runs in three sessions (flow/scripts/eco.tcl), so that no database is
# written after an extraction.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.hash
	$(ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_swap ECO_STEP=swap
	$(ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_apply ECO_STEP=apply
	$(ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_report ECO_STEP=report
	$(ORFS) do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.hash
	$(ORFS) do-finish do-gds

.PHONY: synth floorplan place cts route final early check-floorplan
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_3_place_gp.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Sign-off's early checks on the placed database
early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run signoff/salalah_pc.toml --early $<

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

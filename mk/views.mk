# Hand-off views and the full sign-off run

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SDC ?= flow/sdc/salalah_pc.sdc
VIEWS_THREADS ?= 8

# The final results are named by their absolute path, so that no rule of
# flow.mk matches them. The views are then written from the results as they
# stand and never start the flow, which make signoff runs first.
FINAL_DIR ?= $(CURDIR)/$(FLOW_RESULTS)
FINAL_DATABASE = $(FINAL_DIR)/6_final.odb

# One SDC for each mode that the flow SDC knows
VIEW_MODES = func shift
VIEWS := $(addprefix $(VIEWS_DIR)/salalah_pc,.lef .gds .v _ss.lib _ff.lib _slow.spef _fast.spef $(VIEW_MODES:%=_%.sdc))

# A setting of the flow, as ORFS resolves it
orfs_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# One openroad session for the target, with its log in the work folder. The
# second argument adds settings for the script.
view_session = @echo "Writing $@"; \
	mkdir -p $(@D) $(VIEWS_WORK) && \
	$(2) VIEW=$(1) VIEW_DATABASE=$(FINAL_DATABASE) VIEW_OUTPUT=$@ VIEW_WORK=$(VIEWS_WORK) VIEW_SDC=$(VIEWS_SDC) \
	openroad -no_init -threads $(VIEWS_THREADS) -exit $(CURDIR)/scripts/write_views.tcl \
	> $(VIEWS_WORK)/$(@F).log 2>&1 || { rm -f $@ $@.partial $@.exact; tail -n 20 $(VIEWS_WORK)/$(@F).log; exit 1; }; \
	tail -n 1 $(VIEWS_WORK)/$(@F).log

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/salalah_pc.lef: $(FINAL_DATABASE) scripts/write_views.tcl
	$(call view_session,lef)

$(VIEWS_DIR)/salalah_pc.v: $(FINAL_DATABASE) scripts/write_views.tcl
	$(call view_session,netlist)

$(VIEWS_DIR)/salalah_pc.gds: $(FINAL_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@

# Parasitics and timing by corner
$(VIEWS_DIR)/salalah_pc_%.spef: $(FINAL_DATABASE) scripts/write_views.tcl
	$(call view_session,spef,VIEW_CORNER=$* RCX_RULES=$(call orfs_setting,RCX_RULES))

$(VIEWS_DIR)/salalah_pc_ss.lib: $(VIEWS_DIR)/salalah_pc_slow.spef $(FINAL_DATABASE) $(VIEWS_SDC) scripts/write_views.tcl
	$(call view_session,lib,VIEW_CORNER=SS VIEW_SPEF=$< VIEW_LIBRARIES="$(call orfs_setting,SLOW_LIB_FILES)")

$(VIEWS_DIR)/salalah_pc_ff.lib: $(VIEWS_DIR)/salalah_pc_fast.spef $(FINAL_DATABASE) $(VIEWS_SDC) scripts/write_views.tcl
	$(call view_session,lib,VIEW_CORNER=FF VIEW_SPEF=$< VIEW_LIBRARIES="$(call orfs_setting,FAST_LIB_FILES)")

$(VIEWS_DIR)/salalah_pc_%.sdc: $(VIEWS_DIR)/salalah_pc_slow.spef $(FINAL_DATABASE) $(VIEWS_SDC) scripts/write_views.tcl
	$(call view_session,sdc,VIEW_MODE=$* VIEW_SPEF=$< VIEW_LIBRARIES="$(call orfs_setting,SLOW_LIB_FILES)")

# Read-back of the views against the database
# One openroad or sta session at a time, each on one thread.
VIEWS_CHECK_DIR ?= $(VIEWS_WORK)/check
.PHONY: check-views
check-views: $(filter-out %.gds,$(VIEWS))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "Checking the views in $(VIEWS_DIR) against $(FINAL_DATABASE)"
	@set -o pipefail; python3 scripts/check_views.py --views $(VIEWS_DIR) --database $(FINAL_DATABASE) \
	  --sdc $(VIEWS_SDC) --modes "$(VIEW_MODES)" --work $(VIEWS_CHECK_DIR) \
	  --slow-libraries "$(call orfs_setting,SLOW_LIB_FILES)" --fast-libraries "$(call orfs_setting,FAST_LIB_FILES)" \
	  --horizontal-layer $(call orfs_setting,IO_PLACER_H) --vertical-layer $(call orfs_setting,IO_PLACER_V) \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/check_views.log

# Committed copies of the LEF and both timing models
# Sign-off's rebuilt check compares them with the views that the run writes.
COMMITTED_VIEWS := $(addprefix $(VIEWS_DIR)/salalah_pc,.lef _ss.lib _ff.lib)
.PHONY: views-commit
views-commit: $(COMMITTED_VIEWS)
	mkdir -p views
	cp $^ views/

# Full sign-off
# The flow must finish before anything else starts. The steps after it go on
# when one of them fails (-k), so that one run shows every miss.
.PHONY: signoff signoff-steps signoff-full
signoff:
	$(MAKE) final
	$(MAKE) -k signoff-steps

signoff-steps: views .WAIT signoff-full .WAIT own-checks scan-check check-views leakage

# The run records its main figures in runs/signoff.csv, which the release
# run then compares with.
signoff-full:
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full -j 8

# Leakage at SS
# Sign-off takes power at the typical corner; this is the slow corner's
# leakage from its Liberty, an estimate (scripts/report_leakage.tcl).
.PHONY: leakage
leakage:
	@mkdir -p build/checks
	set -o pipefail; DATABASE=$(FINAL_DATABASE) CORNER=slow openroad -no_init -exit scripts/report_leakage.tcl 2>&1 | tee build/checks/leakage_ss.log

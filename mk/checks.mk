# The project's own checks of targets that sign-off does not measure

ODB ?= $(FLOW_RESULTS)/6_final.odb
NETLIST ?= $(basename $(ODB)).v
CHECKS_WORK ?= build/checks
OWN_CHECKS := utilization slvt clock-tree regfile-read loop

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Every check runs, and the target fails at the end if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check ODB=$(ODB) NETLIST=$(NETLIST) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

check-utilization:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; DATABASE=$(ODB) openroad -no_init -exit scripts/check_utilization.tcl 2>&1 | tee $(CHECKS_WORK)/utilization.log

check-slvt:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; DATABASE=$(ODB) openroad -no_init -exit scripts/check_slvt.tcl 2>&1 | tee $(CHECKS_WORK)/slvt.log

# Both corners run even if the first fails
check-clock-tree:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; status=0; \
	for corner in slow fast; do \
	  DATABASE=$(ODB) CORNER=$$corner CHECK_WORK=$(CHECKS_WORK) openroad -no_init -exit scripts/check_clock_tree.tcl 2>&1 \
	    | tee $(CHECKS_WORK)/clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

check-regfile-read:
	@mkdir -p $(CHECKS_WORK)
	set -o pipefail; NETLIST=$(NETLIST) sta -no_init -no_splash -exit scripts/check_regfile_read.tcl 2>&1 | tee $(CHECKS_WORK)/regfile_read.log

check-loop:
	CHECK_WORK=$(CHECKS_WORK) scripts/check_loop.sh


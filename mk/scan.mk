# Scan shift simulation of every chain on the gate-level netlist
ODB ?= $(FLOW_RESULTS)/6_final.odb
CHAINS ?= $(dir $(ODB))scan_chains.txt
SCAN_WORK ?= build/scan

.PHONY: scan-check

scan-check:
	python3 scripts/scan_shift_check.py --odb $(ODB) --chains $(CHAINS) --work $(SCAN_WORK) --jobs 3

# Salalah-PC on ASAP7, OpenROAD-flow-scripts design configuration

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = salalah_pc
export DESIGN_NICKNAME = salalah_pc

# Sources, from the design's own file list
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
READ_DESIGN_JSON := python3 -c 'import json, sys; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON)
export VERILOG_FILES := $(shell $(READ_DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell $(READ_DESIGN_JSON) inc)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/salalah_pc.sdc

# SRAM macros
MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is there for the
# worst paths only, against the cap of 35% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, hence override.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# Every module is kept whole, so that its cells carry the unit's instance
# name, which the floorplan uses to size the register file's region.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/keep_registers.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# Timing repair before placement has no wires to go on, takes minutes and
# swaps cells to SLVT that placement may not need, against the 35% cap. The
# synthesis buffers are removed instead, and repair starts after placement.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# The routability loop doubled the placement time without reaching its own
# target, so congestion is judged at global routing instead. At a density of
# 0.62 (run v3) the logic packed into the middle of the core, left its
# north-west and south-east corners empty, and detailed routing met 31,012
# violations on M2 and M3 in its first pass. 0.56 spreads it over the core.
# In run v13 the cells took 36.5% of the free area (GPL-0019), yet the
# register file's 10 um tiles held 55 to 68% after the tree and the hold
# repair, among up to 45 clock cells each; after two passes of detailed
# routing all 18 tiles with the most violations lay there, with the register
# file's data nets and its entries' gated clocks on M2 to M5, and in run v12
# the router's last four passes (104 minutes) worked on one spot there. 0.48
# leaves the placer more room for those nets; it also widens the register
# file's gap between the working SRAMs, which flow/scripts/macros.tcl sizes
# at this density.
export PLACE_DENSITY = 0.48
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ready_register.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Clock tree
# pre_cts.tcl sizes the tree with M5's wire resistance and takes the SRAM
# clock pins off it, and post_cts.tcl hangs them on the register tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# The builder puts the clock gates on a tree of their own, by default in
# clusters of four within 168 um, with long wires and 19 delay buffers ahead
# of the register tree (run v5). Clusters within 30 um needed 7 and took
# about 40 ps off the latest arrival (run v5ct). CTS_ARGS replaces the flow's
# own flags, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 10 -macro_clustering_max_diameter 30

# Port budgets count from the mean clock arrival, so timing repair waits for
# post_cts.tcl, which reads the constraints again once the tree is built.
# Hold is repaired with 10 ps to spare for the extracted parasitics. At 20 ps
# (run v3) hold repair added about 12,000 buffers, most on scan hops, and
# crowded M2 around the flops; post_cts.tcl also lets hold repair use the
# library's hold buffers (HB*), which the platform's list bars.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Slew margin
# Every repair_design of the flow (placement, global routing and the slew
# repair of flow/scripts/repair_slew.tcl) leaves this share of the slew
# limit for the wire that extraction then finds. With no margin (run v5) the
# routed block had 75 pins over on three nets, 1 to 27 ps. With 20% (run v6)
# it had 14, on one select net of 123 loads in the output stage
# (u_output's shift position), whose far loads read 244 ps at global
# routing and 326 ps extracted, 33% more. 30% covers an error of 43%.
export SLEW_MARGIN = 30

# Routing
# pre_global_route.tcl lowers the global router's capacity on M2 and M3,
# which carry the cells' pin access, so that global routes climb to M4 to M7.
# The router stops after 32 iterations, so that a run that does not converge
# still ends with a routed database and its violations listed.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 32

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

# Reports
# The flow's own metric reports are skipped, since scripts/report_timing.tcl
# and sign-off report what is judged.
export SKIP_REPORT_METRICS = 1

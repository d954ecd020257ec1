# Before global routing
# The floorplan gives every layer the platform's capacity adjustment of 0.25.
# In run v3 global routing used M2 at 30% and M3 at 28%, M5 to M7 at under
# 11%, and detailed routing then met most of its violations on M2 and M3
# around cell pins. Less global capacity on M2 and M3 leaves them to pin
# access and short hops and sends the longer routes up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

# Clock nets on M5 to M7
# pre_cts.tcl sizes the tree with M5's wire resistance, but the platform lets
# clock nets route from M4, and in run v6 the leaf nets ran on M2 and M3
# between their sinks (clknet_leaf_89_clk_regs: 30 vias on M2 and M3 and
# nothing above M4). Sign-off read up to 81.7 ps of clock slew at TT on 45
# register clock pins against 60 ps. From M5 the global router puts the
# trunks of those leaves on M5 and M6, and only the drops to the pins below.
set_routing_layers -clock M5-M7

# Slew repair
# repair_design passes over the register file's write selects, which the
# timer holds constant, so their own repair runs here before routing.
estimate_parasitics -placement
source [file join [file dirname [info script]] repair_slew.tcl]
detailed_placement
check_placement -verbose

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

# Clock nets stay on the platform's M4 to M7. Run v7 restricted them to M5
# to M7, after run v6's leaf nets had run on M2 and M3 between their sinks,
# and global routing then overflowed over the register file, where the 28
# gated clocks of its entries met on M6 (capacity 18, usage 206 in one
# tile) and its extra iterations did not end the overflow.

# Slew repair
# repair_design passes over the register file's write selects, which the
# timer holds constant, so their own repair runs here before routing.
# Clock wires are estimated with M5's resistance, as the tree was sized and
# as it is routed (M4 to M7): at the platform's clock estimate, two and a half
# times M5's resistance, a trial on run v9's placement (x10d) read 336 ps at
# the inputs of the leaf buffers of one tree net in the north-east corner,
# over the 320 ps limit, and the check stopped the flow before global routing.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join [file dirname [info script]] repair_slew.tcl]
detailed_placement
check_placement -verbose

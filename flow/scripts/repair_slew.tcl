# Slew repair after the clock tree
# The caller sets the parasitics (placement estimates before routing, the
# extraction in the ECO). Added buffers are left unlegalised, so
# detailed_placement must follow.

# Nets held constant
# repair_design passes over every net whose driver the timer holds at a
# constant, as it does a tie cell's, but the slew checks still judge those
# nets. Synthesis keeps the drain and the register file apart, so the drain's
# constant write address bits (port 0 lands only on even queue slots, port 1
# only on odd) reach the register file's write selects through gates that
# nothing folds, and each select spans 36 data muxes. The resizer's own net
# repair is run on each such net instead.
#
# The 20% margin is for extraction, which put about 20% more wire on these
# nets than the placement estimate did in run v4.
set slew_margin 20

set constant_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  if {[sta::pin_sim_logic_value $pin] ni {0 1} || [sta::is_clock $pin]} continue
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction==input"]] == 0} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    lappend constant_nets $net
  }
}

set cell_count [llength [get_cells *]]
foreach net $constant_nets {
  rsz::repair_net_cmd $net 0 $slew_margin 0
}
puts "Nets held constant: [llength $constant_nets], cells added on them: [expr {[llength [get_cells *]] - $cell_count}]"

# Other nets
repair_design -slew_margin $slew_margin -verbose

# Check
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene
}
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "Pins over max slew: $slew_violations, over max capacitance: $cap_violations"
if {$slew_violations || $cap_violations} {
  error "slew repair left $slew_violations pins over max slew and $cap_violations over max capacitance"
}

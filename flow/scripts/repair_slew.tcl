# Slew repair after the clock tree
# The caller sets the parasitics (placement estimates before routing, the
# extraction in the ECO). Added buffers are left unlegalised, so
# detailed_placement must follow.

# Nets held constant
# repair_design passes over every net whose driver the timer holds at a
# constant, as it does a tie cell's, but the slew checks still judge those
# nets. Until the drain's write ports were split by queue parity (run v6),
# its constant write address bits reached 16 of the register file's write
# selects, each spanning 36 data muxes; 179 such nets remain in run v6, none
# of them a select. The resizer's own net repair is run on each such net
# instead.
#
# The margin is the flow's SLEW_MARGIN, for the wire that extraction finds
# beyond the estimate: about 20% more on these nets in run v4, and 33% more
# slew at the far loads of a 123-load net in run v6 (244 ps at global
# routing, 326 ps extracted).
set slew_margin $::env(SLEW_MARGIN)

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

# An input port held constant is no cell pin, and the flow buffers no such
# port (buffer_ports skips inputs under case analysis), so its net is taken
# here too. In run v14's placement test_mode's net ran some 220 um from its
# pin on the south edge to the reset synchroniser near the north edge, and
# its two loads read 376 ps against 320 before global routing.
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] ni {0 1} || [sta::is_clock $pin]} continue
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "input port [get_full_name $port] has no net in the database"
  }
  lappend constant_nets [get_nets [[$bterm getNet] getName]]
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

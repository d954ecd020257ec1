# After global routing
# The flow's repair on global-routing parasitics runs repair_design without
# the resizer's per-net repair of constant-held nets, and then hold repair.
# On run v5's global route that left 36 scan_en pins of u_ddc's sample
# registers over the slew limit (1 to 34 ps), and the routed block had 75
# pins over on three nets. The slew repair of flow/scripts/repair_slew.tcl
# runs once more here, on global-routing parasitics and with its margin.
# Its buffers are legalised and routed incrementally, and the guides that
# detailed routing reads are written again.
#
# A repair that leaves pins over does not stop the run: the routed block's
# slew is judged by the ECO's report and by sign-off.
# Clock leaf padding on global-routing parasitics
# The padding after the tree reads the placement estimate, which cannot see
# where the router takes the tree's wires. In a trial on run v9's placement
# (x10e) the clk sinks were 41.7 ps apart on that estimate after the
# padding, and 53.3 ps at SS and 60.4 ps at FF on global-routing parasitics.
# The early leaves are therefore padded again here. In run v9 the extracted
# spread read 8.9 ps more than on global-routing parasitics at SS and 7.5 ps
# more at FF, so the padding aims 12 ps inside the 50 ps target.
source [file join [file dirname [info script]] clock_padding.tcl]
estimate_parasitics -global_routing
set grt_pads [pad_clock_leaves 38 25 clkpad_grt_ -global_routing 1]

# The pads delay the early leaves' launch and capture, so setup and hold are
# repaired again, hold with the library's hold buffers as after the tree.
if {$grt_pads} {
  global_route -start_incremental
  repair_timing_helper -setup
  set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[llength $hold_buffers] == 0} {
    error "no hold buffer cells HB*xp67 in the loaded libraries"
  }
  unset_dont_use $hold_buffers
  repair_timing_helper -hold
  set_dont_use $hold_buffers
  detailed_placement
  check_placement -verbose
  end_incremental_route $::env(REPORTS_DIR)/congestion_post_clock_padding.rpt
}

estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {source [file join [file dirname [info script]] repair_slew.tcl]} message]} {
  puts "Slew repair after global routing: $message"
}
detailed_placement
check_placement -verbose
end_incremental_route $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene
}
puts "After global routing: [sta::max_slew_violation_count] pins over max slew, [sta::max_capacitance_violation_count] over max capacitance"
write_guides $::env(RESULTS_DIR)/route.guide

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
estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {source [file join [file dirname [info script]] repair_slew.tcl]} message]} {
  puts "Slew repair after global routing: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene
}
puts "After global routing: [sta::max_slew_violation_count] pins over max slew, [sta::max_capacitance_violation_count] over max capacitance"
write_guides $::env(RESULTS_DIR)/route.guide

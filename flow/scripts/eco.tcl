# Timing ECO on the routed database
# Detailed routing leaves the last picoseconds of hold and any slew misses
# that only the extracted wires show. This stage extracts the routed block,
# repairs hold and slew against both corners' parasitics, legalises only the
# new and resized cells, reroutes the nets that they touch, places the fill
# and extracts again. It reads 5_2_route.odb and writes 5_3_fillcell.odb in
# place of the flow's own fill step.

if {![info exists ::env(FILL_CELLS)] || ![info exists ::env(RCX_RULES)]} {
  error "the ECO needs FILL_CELLS and RCX_RULES from the platform"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics at both corners
# One set of extraction rules serves both corners. Read into each corner by
# name, since a plain read_spef leaves the fast corner on estimates.
proc extract_both_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing {label} {
  puts "ECO timing $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end -digits 2
  }
  puts "ECO $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

extract_both_corners $::env(RESULTS_DIR)/5_eco_before.spef
report_eco_timing before
report_check_types -max_slew -max_capacitance -violators

# Cells before the edits
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew and capacitance first, then hold
# The margin of 5 ps over sign-off's zero covers the difference between this
# extraction and sign-off's own.
source [file join [file dirname [info script]] repair_slew.tcl]
set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[llength $hold_buffers] == 0} {
  error "no hold buffer cells HB*xp67 in the loaded libraries"
}
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 5
set_dont_use $hold_buffers

# New and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
puts "ECO cells: $added added, $resized resized, $removed removed"

# Legalise only what changed
# Every other cell is locked, so the routed wires of untouched nets stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Fill and the result
filler_placement $::env(FILL_CELLS)
check_placement
extract_both_corners $::env(RESULTS_DIR)/5_eco_after.spef
report_eco_timing after
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

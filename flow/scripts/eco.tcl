# Timing ECO on the routed database
# Detailed routing leaves the last picoseconds of clock spread, hold and
# setup that only the extracted wires show. This stage narrows the clk spread
# by swapping clock-tree cells for twins of another threshold voltage, mends
# hold by swapping cells for their slower twins and setup by swapping them
# for their faster twins, adds hold buffers where no swap is left, places the
# fill, and extracts again. It reads 5_2_route.odb and writes
# 5_3_fillcell.odb in place of the flow's own fill step.
#
# The twins share their footprint and pins, so no wire moves. Only the hold
# buffers (flow/scripts/eco_hold_buffers.tcl) need routing, and only their
# own nets are routed again.
#
# extract_parasitics drops the router's patch wires from the database it
# runs on, and run v6 wrote its result after extracting: sign-off then found
# 23,424 M2 minimum-area and 6,527 corner-spacing violations. The stage
# therefore runs in three sessions, chosen by ECO_STEP (the first two end
# the session with exit once done):
#   swap    extract the routed database, choose the swaps, write them to
#           5_eco_swaps.txt; the database is not written
#   apply   read the routed database again, make the swaps, add and route
#           the hold buffers on the swap session's parasitics, place the
#           fill and write 5_3_fillcell.odb, with no extraction
#   report  extract 5_3_fillcell.odb and report its timing and slew; the
#           database is not written

if {![info exists ::env(FILL_CELLS)] || ![info exists ::env(RCX_RULES)]} {
  error "the ECO needs FILL_CELLS and RCX_RULES from the platform"
}
if {![info exists ::env(ECO_STEP)] || $::env(ECO_STEP) ni {swap apply report}} {
  error "ECO_STEP must be swap, apply or report"
}
set step $::env(ECO_STEP)
set swap_file $::env(RESULTS_DIR)/5_eco_swaps.txt
set hold_left_file $::env(RESULTS_DIR)/5_eco_hold_left.txt
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "report"} {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set block [ord::get_db_block]

# Hold margin at FF and setup floor at SS, in ps
set hold_margin 5
set setup_floor 5
proc hold_endpoints {margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [lindex [[$path_end path] pins] 0]]
  }
  return $endpoints
}

# Apply: the swaps chosen on the extracted copy, hold buffers where the
# swaps were not enough, then the fill
if {$step eq "apply"} {
  set file [open $swap_file]
  set swaps [split [string trim [read $file]] "\n"]
  close $file
  set count 0
  foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO swap list names $name or $master_name, which the database does not hold"
    }
    if {![$inst swapMaster $master]} {
      error "ECO could not swap $name to $master_name"
    }
    incr count
  }
  puts "ECO cells swapped: $count"

  # Hold buffers
  # An endpoint that the swaps leave under the hold margin at FF gets a hold
  # buffer from the resizer, timed on the swap session's extraction (the
  # swaps move no wire). The other cells are locked while the buffers are
  # legalised, and only the nets that the buffers touch are routed again.
  # Run v12 ended at -5.84 ps at sign-off on a scan hop whose two cells were
  # already RVT, so no swap was left to make.
  set file [open $hold_left_file]
  set hold_left [string trim [read $file]]
  close $file
  if {$hold_left ne ""} {
    source [file join [file dirname [info script]] eco_hold_buffers.tcl]
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  exit
}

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

# Twin of a cell at another threshold voltage, or "" if the library has none
proc vt_twin {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  if {$current eq $flavor} {
    return ""
  }
  set twin [get_lib_cells -quiet */${stem}${flavor}]
  if {[llength $twin] == 0} {
    return ""
  }
  return [lindex $twin 0]
}

proc swap_to {inst lib_cell} {
  replace_cell [get_cells [$inst getName]] $lib_cell
}

# Report: the written result, extracted
if {$step eq "report"} {
  extract_both_corners $::env(RESULTS_DIR)/5_eco_after.spef
  report_eco_timing after
  report_check_types -max_slew -max_capacitance -violators
  exit
}

# Swap: choose on the extracted routed database
extract_both_corners $::env(RESULTS_DIR)/5_eco_before.spef
report_eco_timing before
report_check_types -max_slew -max_capacitance -violators
set swaps {}

# Clock spread
# The leaf padding after global routing balances the clk sinks on
# global-routing parasitics, which put the tree's wires slower than
# extraction does, and not evenly: in run v10 the extracted arrivals at SS
# were 30 to 52 ps earlier than on global-routing parasitics, 30 ps on
# average for the register file's gated leaves and 43 ps for the rest, so a
# spread of 39.7 ps at global routing read 55.7 ps extracted, against the
# specification's 50 ps target. Here the spread is read on the extracted
# database and narrowed by swapping clock-tree cells for twins of another
# threshold voltage, which share their footprint, so that no wire moves: a
# cell above the latest sinks takes a faster twin (LVT to SLVT, RVT to LVT),
# a cell above the earliest a slower one (LVT to RVT). A leaf buffer, which
# drives register clock pins, is never slowed, so that the clock-pin slew
# does not rise. A swap is kept only if it lowers the sinks' total excess
# over the window above the earliest sink and short of the window below the
# latest, and widens neither corner's spread; the hold and setup swaps below then see the new arrivals.
# The spread is read as the clock-tree check reads it, on late arrivals at
# SS and at FF. With both corners loaded, a pin's late arrival is the SS one
# and its early arrival the FF one; for this section the early derates are
# therefore set to the late ones (1.05), so that the early arrivals are FF's
# late arrivals up to the slews, and set back before the hold swaps. On run
# v10's routed database, balancing FF's early arrivals scaled by the derates'
# ratio instead left FF's late spread at 48.8 ps where the early one read
# 38.5 ps (target 41.6).
source [file join [file dirname [info script]] clock_padding.tcl]
set eco_spread_target 46
set eco_spread_target_early $eco_spread_target
set_timing_derate -early 1.05 -cell_delay
set_timing_derate -early 1.05 -net_delay
clock_padding_sram_pins
set clk_sinks [concat [all_registers -clock clk -clock_pins] $::sram_sta_pins]

# Every clock-tree cell above each sink, and the sinks below each cell
set cone [dict create]
set leaf_cells [dict create]
set index 0
foreach pin $clk_sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set first 1
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    dict lappend cone [$driver getName] $index
    if {$first} {
      dict set leaf_cells [$driver getName] 1
      set first 0
    }
    set iterm ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} break
  }
  incr index
}
# the path above each sink, widest cone first
set paths [dict create]
dict for {name members} $cone {
  foreach member $members {
    dict lappend paths $member [list [llength $members] $name]
  }
}
dict for {member cells} $paths {
  dict set paths $member [lmap cell [lsort -integer -decreasing -index 0 $cells] {lindex $cell 1}]
}

proc clk_spread_state {} {
  set late {}
  set early {}
  foreach pin $::clk_sinks {
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    foreach arrival $arrivals {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
    }
    lappend late [lindex $arrivals 0]
    lappend early [lindex $arrivals 1]
  }
  set first_late [tcl::mathfunc::min {*}$late]
  set first_early [tcl::mathfunc::min {*}$early]
  set last_late [tcl::mathfunc::max {*}$late]
  set last_early [tcl::mathfunc::max {*}$early]
  set excess 0.0
  foreach a $late b $early {
    set excess [expr {$excess + max(0.0, $a - $first_late - $::eco_spread_target) + max(0.0, $last_late - $::eco_spread_target - $a) \
      + max(0.0, $b - $first_early - $::eco_spread_target_early) + max(0.0, $last_early - $::eco_spread_target_early - $b)}]
  }
  return [list [expr {$last_late - $first_late}] [expr {$last_early - $first_early}] $excess $late $early]
}

set clock_swaps 0
set tried [dict create]
lassign [clk_spread_state] spread_late spread_early excess late early
puts [format "ECO clock spread before: %.1f ps at SS, %.1f ps at FF, excess %.1f ps" $spread_late $spread_early $excess]
for {set step_count 0} {$step_count < 400} {incr step_count} {
  if {$spread_late <= $eco_spread_target && $spread_early <= $eco_spread_target_early} break
  # the side with the larger share of its corner's excess goes first
  set swapped 0
  foreach side {late early} {
    if {$swapped} break
    set arrivals [expr {$spread_late / $eco_spread_target >= $spread_early / $eco_spread_target_early ? $late : $early}]
    if {$side eq "late"} {
      set sink [lsearch -exact -real $arrivals [tcl::mathfunc::max {*}$arrivals]]
      set flavors {SL L}
    } else {
      set sink [lsearch -exact -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
      set flavors {R}
    }
    foreach name [dict get $paths $sink] {
      if {[dict exists $tried $name]} continue
      if {$side eq "early" && [dict exists $leaf_cells $name]} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master] || ![regexp {_(L|R|SL)$} $master -> vt]} continue
      set twin ""
      if {$side eq "late"} {
        set twin [vt_twin $inst [dict get {L SL R L SL ""} $vt]]
      } elseif {$vt eq "L"} {
        set twin [vt_twin $inst R]
      }
      if {$twin eq "" || [llength [dict get $cone $name]] > [llength $clk_sinks] / 4} continue
      set old [lindex [get_lib_cells */$master] 0]
      swap_to $inst $twin
      lassign [clk_spread_state] new_late new_early new_excess new_late_list new_early_list
      if {$new_excess < $excess - 0.01 && $new_late <= $spread_late + 0.01 && $new_early <= $spread_early + 0.01} {
        puts [format "ECO clock: %s %s to %s (%d sinks), spread %.1f / %.1f ps, excess %.1f ps" $name $master \
          [get_name $twin] [llength [dict get $cone $name]] $new_late $new_early $new_excess]
        dict set swaps $name [get_name $twin]
        lassign [list $new_late $new_early $new_excess $new_late_list $new_early_list] spread_late spread_early excess late early
        incr clock_swaps
        set swapped 1
        # a cell may take one more step (LVT to SLVT after RVT to LVT) later
        break
      }
      swap_to $inst $old
      dict set tried $name 1
    }
  }
  if {!$swapped} break
}
puts [format "ECO clock spread after %d swaps: %.1f ps at SS, %.1f ps at FF, excess %.1f ps" \
  $clock_swaps $spread_late $spread_early $excess]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay

# Hold
# On each fast-corner path under the margin, the first data-path cell from
# the launch end that can take a slower twin (RVT) does so. The path also
# lists the launch clock's buffers, which are skipped. A swap that leaves a setup
# path through the cell under the floor at the slow corner is taken back and
# the next cell is tried. Paths are found again after every swap, since a
# swap invalidates the timer's paths, and their slacks come in seconds while
# command options are in ps.
set swapped_for_hold 0

for {set round 1} {$round <= 4} {incr round} {
  set count 0
  set endpoints [hold_endpoints $hold_margin]
  puts "ECO hold round $round: [llength $endpoints] endpoints under $hold_margin ps at FF"
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint] -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end slack] >= $hold_margin * 1e-12} continue
    set candidates {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [$db_pin isInputSignal] || [sta::is_clock $pin]} continue
      lappend candidates [[$db_pin getInst] getName]
    }
    foreach name $candidates {
      set inst [$block findInst $name]
      set twin [vt_twin $inst R]
      if {$twin eq ""} continue
      set old_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      swap_to $inst $twin
      set setup_path [find_timing_paths -path_delay max -scenes slow -through [get_cells $name] -group_path_count 1]
      if {[llength $setup_path] && [[lindex $setup_path 0] slack] < $setup_floor * 1e-12} {
        swap_to $inst $old_cell
        continue
      }
      puts "ECO hold: $name to [get_name $twin] for $endpoint"
      dict set swaps $name [get_name $twin]
      incr count
      break
    }
  }
  puts "ECO hold round $round: $count cells swapped to RVT"
  incr swapped_for_hold $count
  if {$count == 0} break
}
puts "ECO hold endpoints left under $hold_margin ps at FF: [llength [hold_endpoints $hold_margin]]"
puts "ECO cells swapped for hold: $swapped_for_hold"

# Setup
# On each slow-corner path under the setup margin, the data-path cells from
# the launch end that have a faster twin (SLVT) take it, one at a time, until
# the path meets the margin. A swap is taken back if it leaves the endpoint
# worse or a hold path through the cell under the hold margin at the fast
# corner. Paths from the scan ports are left out: the flow leaves scan_en
# free, and sign-off holds it by case analysis. Run v8's routed database had
# one functional path at -3.69 ps, from a register-file read register on a
# late leaf into a multiplier.
set setup_margin 2
set swapped_for_setup 0
proc setup_endpoints {margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set pins [[$path_end path] pins]
    set start [get_full_name [lindex $pins end]]
    if {[string match scan_* $start] || [string match test_mode* $start]} continue
    lappend endpoints [get_full_name [lindex $pins 0]]
  }
  return $endpoints
}
proc endpoint_setup_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1.0
  }
  return [$path_end slack]
}

for {set round 1} {$round <= 4} {incr round} {
  set count 0
  set endpoints [setup_endpoints $setup_margin]
  puts "ECO setup round $round: [llength $endpoints] endpoints under $setup_margin ps at SS"
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint] -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end slack] >= $setup_margin * 1e-12} continue
    set candidates {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || [$db_pin isInputSignal] || [sta::is_clock $pin]} continue
      lappend candidates [[$db_pin getInst] getName]
    }
    foreach name $candidates {
      set before [endpoint_setup_slack $endpoint]
      if {$before >= $setup_margin * 1e-12} break
      set inst [$block findInst $name]
      set twin [vt_twin $inst SL]
      if {$twin eq ""} continue
      set old_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      swap_to $inst $twin
      set after [endpoint_setup_slack $endpoint]
      set hold_path [find_timing_paths -path_delay min -scenes fast -through [get_cells $name] -group_path_count 1]
      if {$after <= $before || ([llength $hold_path] && [[lindex $hold_path 0] slack] < $hold_margin * 1e-12)} {
        swap_to $inst $old_cell
        continue
      }
      puts [format "ECO setup: %s to %s for %s, %.2f to %.2f ps" $name [get_name $twin] $endpoint [expr {$before * 1e12}] [expr {$after * 1e12}]]
      dict set swaps $name [get_name $twin]
      incr count
    }
  }
  puts "ECO setup round $round: $count cells swapped to SLVT"
  incr swapped_for_setup $count
  if {$count == 0} break
}
puts "ECO setup endpoints left under $setup_margin ps at SS: [llength [setup_endpoints $setup_margin]]"
puts "ECO cells swapped for setup: $swapped_for_setup"

# Endpoints still under the hold margin, for the hold buffers of the apply step
set file [open $hold_left_file w]
foreach endpoint [hold_endpoints $hold_margin] {
  puts $file $endpoint
}
close $file

# The swaps, in the order made; a cell swapped twice keeps its last twin
set file [open $swap_file w]
dict for {name master} $swaps {
  puts $file [list $name $master]
}
close $file
puts "ECO swap list: [dict size $swaps] cells in $swap_file"

# Hold buffers on the routed database, sourced by eco.tcl in its apply step
# with the swaps made and before the fill

# Timing as in the swap session
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef
}
puts "ECO hold buffers: [llength $hold_left] endpoints under $hold_margin ps at FF after the swaps"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 2

# Only the new buffers may move
set existing_cells [dict create]
set locked_cells {}
foreach inst [$block getInsts] {
  dict set existing_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}

global_route -start_incremental

# Resizer first, then a delay cell at each endpoint that it leaves
# With both corners loaded each name matches a cell in each library, and
# insert_buffer and replace_cell take one.
set hold_cells {}
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  set cells [get_lib_cells -quiet */${name}_ASAP7_75t_R]
  if {[llength $cells] == 0} {
    error "the ECO needs the RVT hold buffer $name"
  }
  lappend hold_cells [lindex $cells 0]
}
set hold_cells_all [get_lib_cells {*/HB?xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells_all
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

proc endpoint_hold_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1.0
  }
  return [$path_end slack]
}

set inserted 0
foreach endpoint [hold_endpoints $hold_margin] {
  if {[llength [get_pins -quiet $endpoint]] == 0} {
    puts "ECO hold buffer: $endpoint is a port, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "ECO hold buffer: no location for $endpoint"
  }
  set name eco_hold_$inserted
  insert_buffer -load_pins [get_pins $endpoint] -buffer_cell [lindex $hold_cells 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a number to the names it is given, so the buffer
  # is found as the new driver of the endpoint
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || ![string match eco_hold_* [$buffer getName]]} {
    error "ECO hold buffer: no buffer found ahead of $endpoint"
  }
  foreach cell [lrange $hold_cells 1 end] {
    if {[endpoint_hold_slack $endpoint] >= $hold_margin * 1e-12} break
    replace_cell [get_cells [$buffer getName]] $cell
  }
  puts [format "ECO hold buffer: %s %s for %s, hold %.2f ps" [$buffer getName] [[$buffer getMaster] getName] \
    $endpoint [expr {[endpoint_hold_slack $endpoint] * 1e12}]]
  incr inserted
}
set_dont_use $hold_cells_all

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "ECO hold buffers: [llength $new_cells] cells added, $inserted of them by insert_buffer"
puts "ECO hold endpoints left under $hold_margin ps at FF before routing: [llength [hold_endpoints $hold_margin]]"

detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the touched nets again
set touched_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO hold buffers: [dict size $touched_nets] nets to route again"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1

# The router can stop on pins without an access point (DRT-1231) on nets
# that were not touched. Those nets lose their wires too, and it runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "ECO detailed route: $message"
  }
  set count 0
  foreach word [regexp -all -inline {[^\s]+} $message] {
    set iterm [$block findITerm [string trim $word ".,:"]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  if {$count == 0} {
    error "ECO detailed route: $message (no net found to route again)"
  }
  puts "ECO detailed route stopped (DRT-1231): $count more nets routed again"
}
if {![design_is_routed]} {
  error "ECO detailed route left nets unrouted"
}

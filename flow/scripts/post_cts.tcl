# After the clock tree

# SRAM clock pins on the register tree
# Each pin taken off in pre_cts.tcl goes to the nearest leaf of the tree that
# clocks ungated registers, so that the SRAM is clocked with the registers
# around it. The leaves that feed clock gates arrive earlier and are skipped.
proc ungated_register_leaf {inst root} {
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {!$flops} {
    return 0
  }
  set driver $inst
  while 1 {
    set input [[$driver findITerm A] getNet]
    if {[$input getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
  }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {![ungated_register_leaf $inst $root]} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no ungated register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "SRAM clock %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Timing repair
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Setup first, then hold. Hold repair may also use the library's hold
# buffers (HB1xp67 to HB4xp67), which give more delay for their area than a
# BUFx2 on a short scan hop; the platform's list bars every *xp* cell, so
# they are freed for this one repair and barred again after it.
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

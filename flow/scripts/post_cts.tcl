# After the clock tree

# Leaves across macros
# The tree builder clusters sinks without regard to macros, and places a
# leaf's buffer where its branch point falls. In run v8 that point lay on
# working SRAM 0 for many of the register file's gated leaves, whose entries
# sit on both sides of it: the legaliser put the buffer by the SRAM's west
# edge, and the leaf wire ran round the SRAM (which blocks M1 to M4) to 7 to
# 10 sinks east of it, reading 62 to 73 ps of clock slew at TT against the
# limit of 60 ps. A sink lies across a macro from its leaf buffer when the
# two are on opposite sides of it and both within its span, so that any
# route between them runs round it or over it. If every sink of a leaf lies
# across, the buffer moves to their centre, with the tree builder's dummy
# loads. If some do, a twin of the buffer on the same input net, placed at
# their centre, drives them. Either way the sinks stay at the same depth of
# the tree, and only the one wire into the buffer crosses the macro.
proc leaf_loads {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {{} {}}
  }
  set sinks {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
      continue
    }
    # the tree builder's dummy loads drive nothing
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
        return {{} {}}
      }
    }
    lappend dummies [$iterm getInst]
  }
  return [list $sinks $dummies]
}

proc across_macro {macro x0 y0 x1 y1} {
  set box [$macro getBBox]
  if {$y0 >= [$box yMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin] && $y1 <= [$box yMax] &&
      (($x0 < [$box xMin] && $x1 > [$box xMax]) || ($x1 < [$box xMin] && $x0 > [$box xMax]))} {
    return 1
  }
  if {$x0 >= [$box xMin] && $x0 <= [$box xMax] && $x1 >= [$box xMin] && $x1 <= [$box xMax] &&
      (($y0 < [$box yMin] && $y1 > [$box yMax]) || ($y1 < [$box yMin] && $y0 > [$box yMax]))} {
    return 1
  }
  return 0
}

proc mend_leaves_across_macros {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macros {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[string match clkbuf_* [$inst getName]] && [regexp {^(BUF|INV)} [$master getName]]} {
      lappend buffers $inst
    }
  }
  set moved 0
  set twins 0
  foreach inst $buffers {
    lassign [leaf_loads $inst] sinks dummies
    if {![llength $sinks]} continue
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach macro $macros {
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        if {[across_macro $macro $driver_x $driver_y $x $y]} {
          lappend far $iterm
        }
      }
      if {[llength $far]} break
    }
    if {![llength $far]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $far])}]
    set y [expr {int($sum_y / [llength $far])}]
    set net [[lindex $sinks 0] getNet]
    if {[llength $far] == [llength $sinks]} {
      foreach moving [concat [list $inst] $dummies] {
        $moving setLocation $x $y
        $moving setPlacementStatus PLACED
      }
      incr moved
      set action "buffer and [llength $dummies] dummy loads moved"
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
      set twin_net [odb::dbNet_create $block [$net getName]_twin]
      $twin_net setSigType CLOCK
      foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $twin_net
        }
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      incr twins
      set action "twin buffer"
    }
    puts [format "Leaf %s: %d of %d sinks across %s, %s, to (%.1f, %.1f)" [$net getName] [llength $far] \
      [llength $sinks] [$macro getName] $action [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  puts "Leaves across macros: $moved buffers moved, $twins twin buffers added"
  return [expr {$moved + $twins}]
}

if {[mend_leaves_across_macros]} {
  detailed_placement
}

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

# Each SRAM clock pin gets a buffer of its own: a copy of the nearest leaf's
# buffer, on that leaf's input net, placed at the pin, so that the SRAM is
# clocked at the depth of the registers around it. An SRAM clock pin loads a
# leaf as much as about 40 register clock pins. In run v6 the two pins of
# working SRAM 0 on one leaf put its far registers at 76 ps of clock slew at
# TT; run v8 allowed one pin a leaf, and the spectrum store's leaf, with 18
# registers and the pin 16.9 um away, still read 64 ps at global routing and
# 57.6 ps extracted, against the limit of 60 ps.
set sram_buffers 0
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
  set input [[$best findITerm A] getNet]
  set name clkbuf_sram_$sram_buffers
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_buffers
  puts [format "SRAM clock %s/%s on %s, a copy of %s (%.1f um away) on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$input getName]]
}
detailed_placement

# Leaf padding to the skew target
# The tree builder leaves the clk leaves 55 to 70 ps apart, mostly through
# the long wires of its last level and the coarse delay buffers between gated
# and free branches. Every leaf whose sinks arrive more than the target ahead of
# the latest clk sink, at SS or at FF, gets a BUFx4 in front of it, in up to
# six rounds. Only early leaves are padded, so the latest arrival and with it
# the insertion delay stay where the tree builder put them.
# The placement estimate that the padding reads put run v8's clk sinks 47.8 ps
# apart at SS; extracted, they were 54.9 ps apart, the earliest 21 ps and the
# latest 14 ps earlier than estimated. The padding therefore aims 8 ps inside
# the target.
set skew_target 50
set extraction_allowance 8
set pad_target [expr {$skew_target - $extraction_allowance}]
set pad_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
if {$pad_cell eq ""} {
  error "no BUFx4_ASAP7_75t_L in the loaded libraries"
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# With both corners loaded, a pin's late arrival is the SS one and its early
# arrival the FF one. The check reads FF late arrivals, which the derates
# alone put at 1.05 / 0.95 of the early ones, so the FF target is scaled by
# the inverse. The larger late slews add a few percent that this leaves out.
set early_target [expr {$pad_target * 0.95 / 1.05}]

# A pad adds about 20 ps at SS. A leaf within that of the latest sink is left
# alone, or its pad would move the latest arrival.
set pad_room 25

proc clk_leaf_arrivals {} {
  set leaves [dict create]
  set sinks [dict create]
  set latest {-1e9 -1e9}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    foreach arrival $arrivals {
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
    }
    lassign $arrivals late early
    set latest [list [expr {max([lindex $latest 0], $late)}] [expr {max([lindex $latest 1], $early)}]]
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "[get_full_name $pin] has an undriven clock"
    }
    if {[dict exists $leaves $driver]} {
      lassign [dict get $leaves $driver] first_late first_early last_late
      dict set leaves $driver [list [expr {min($first_late, $late)}] [expr {min($first_early, $early)}] [expr {max($last_late, $late)}]]
    } else {
      dict set leaves $driver [list $late $early $late]
    }
    dict lappend sinks $driver [list $pin $late $early]
  }
  return [list $latest $leaves $sinks]
}

# A driver that also feeds clock buffers or gates is no leaf, and padding it
# would delay the branch below it too. The tree builder can hang a register
# on such a net: run v9's tree did so with one register of the downconverter,
# which then arrived 79 ps ahead of the latest. Such registers are padded on
# their own, all the early ones of a net behind one buffer.
proc drives_tree {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    # the tree builder's dummy loads drive nothing
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set padded 0
for {set round 1} {$round <= 6} {incr round} {
  lassign [clk_leaf_arrivals] latest leaves sinks
  lassign $latest latest_late latest_early
  set early {}
  set inner {}
  set crowded 0
  dict for {leaf arrivals} $leaves {
    lassign $arrivals first_late first_early last_late
    if {$first_late >= $latest_late - $pad_target && $first_early >= $latest_early - $early_target} continue
    if {[drives_tree $leaf]} {
      set pins {}
      foreach sink [dict get $sinks $leaf] {
        lassign $sink pin late early_arrival
        if {$late < $latest_late - $pad_target || $early_arrival < $latest_early - $early_target} {
          if {$late <= $latest_late - $pad_room} {
            lappend pins $pin
          }
        }
      }
      if {[llength $pins]} {
        lappend inner $pins
      }
    } elseif {$last_late > $latest_late - $pad_room} {
      incr crowded
    } else {
      lappend early $leaf
    }
  }
  puts [format "Leaf padding round %d: latest clk sink %.1f ps late, %.1f ps early, %d leaves to pad, %d drivers that feed more of the tree with early registers to pad and %d leaves too near the latest left alone" \
    $round $latest_late $latest_early [llength $early] [llength $inner] $crowded]
  if {![llength $early] && ![llength $inner]} break
  foreach pins $inner {
    lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
    insert_buffer -buffer_cell $pad_cell -load_pins $pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkpad_$padded -net_name clkpad_$padded
    incr padded
  }
  foreach leaf $early {
    set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "[$leaf getName]/$input"] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkpad_$padded -net_name clkpad_$padded
    incr padded
  }
  estimate_parasitics -placement
}

lassign [clk_leaf_arrivals] latest leaves sinks
set first_late [tcl::mathfunc::min {*}[lmap arrivals [dict values $leaves] {lindex $arrivals 0}]]
set first_early [tcl::mathfunc::min {*}[lmap arrivals [dict values $leaves] {lindex $arrivals 1}]]
puts [format "Leaf padding: %d buffers, clk sinks %.1f to %.1f ps late (%.1f apart), %.1f to %.1f ps early (%.1f apart)" \
  $padded $first_late [lindex $latest 0] [expr {[lindex $latest 0] - $first_late}] \
  $first_early [lindex $latest 1] [expr {[lindex $latest 1] - $first_early}]]

# Scan chains by clock-tree leaf
source [file dirname [info script]]/scan_reorder.tcl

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

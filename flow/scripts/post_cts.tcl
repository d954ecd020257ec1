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

# Wide leaves
# The register file's entries are laid out bit by bit across the engine band,
# so a clock gate's registers spread over some 40 by 50 um, and the tree
# builder, which stops at 15 sinks a leaf, leaves gated leaves of 13 to 17
# registers whose sinks span 48 to 85 um (half perimeter). In a trial on run
# v9's placement with the gates split across macros (x10h) those leaves read
# 50 to 108 ps of clock slew at TT on global-routing parasitics, against the
# limit of 60 ps: the leaf buffers' outputs switched in 11 to 12 ps, and the
# rest was the leaf wire, 24 fF on the worst leaf. The register tree's
# leaves, clustered by the builder to 50 um, spanned at most 51 um and read
# at most 26 ps. A leaf whose sinks span more than wide_leaf_limit is halved
# once, at the median of its longer side: the buffer and its dummy loads move
# to the centre of the half nearest them, and a twin of the buffer on the same
# input net, at the centre of the other half, drives that half. The sinks stay
# at the same depth of the tree; the padding below evens out the leaves that
# the lighter loads make earlier. Halving down to 36 um instead (trial x11a)
# added 144 twins, whose inputs loaded the gated nets' first buffers to 120 ps
# of slew at global routing, and the padding there did not converge.
set wide_leaf_limit 40

proc span_of {iterms} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

proc halve_sinks {iterms} {
  lassign [span_of $iterms] dx dy
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend keyed [list [expr {$dx >= $dy ? $x : $y}] [$iterm getId] $iterm]
  }
  set sorted [lmap item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $units}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set split 0
  set twins 0
  foreach inst $buffers {
    lassign [leaf_loads $inst] sinks dummies
    if {[llength $sinks] < 4} continue
    if {[llength [lsearch -all -inline -not [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 0]]} continue
    lassign [span_of $sinks] dx dy
    if {$dx + $dy <= $limit} continue
    set groups [halve_sinks $sinks]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set own 0
    set best 1e18
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [centre_of [lindex $groups $i]] x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < $best} {
        set best $d
        set own $i
      }
    }
    set net [[lindex $sinks 0] getNet]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set placed {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      lassign [centre_of $group] x y
      lappend placed [format "%d at (%.1f, %.1f)" [llength $group] [expr {double($x) / $units}] [expr {double($y) / $units}]]
      if {$i == $own} {
        foreach moving [concat [list $inst] $dummies] {
          $moving setLocation $x $y
          $moving setPlacementStatus PLACED
        }
        continue
      }
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$i]
      set twin_net [odb::dbNet_create $block [$net getName]_split$i]
      $twin_net setSigType CLOCK
      foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $twin_net
        }
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $twin_net
      }
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      incr twins
    }
    incr split
    puts [format "Wide leaf %s: %d sinks over %.1f by %.1f um split into %s" [$net getName] [llength $sinks] \
      [expr {double($dx) / $units}] [expr {double($dy) / $units}] [join $placed ", "]]
  }
  puts "Wide leaves: $split split, $twins twin buffers added"
  return $split
}

if {[split_wide_leaves $wide_leaf_limit]} {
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

# Tree nets across macros
# The mend above leaves one wire into each moved or twin buffer across the
# macro, and the tree builder's inner nets cross macros too. In run v9 the
# net from clkbuf_1_0_0_clk, east of working SRAM 1, to the leaves of the
# register file's clock gates, west of working SRAM 0, was estimated as a
# straight line through both SRAMs; its global route ran north round them,
# and its stage read 90.7 ps at global routing, so the leaf padding, which
# reads the placement estimate, balanced the tree against arrivals some 90 ps
# too early, and the clk sinks ended 113.9 ps apart at SS. Each load of a
# clock net that lies across one or more macros from its driver is therefore
# driven through a repeater placed beside the macros, past their north or
# south edge (east or west for a vertical crossing), whichever detour is
# shorter and inside the core. Both wires of the detour then have a clear
# L-shaped route, so the placement estimate that the padding reads follows
# the route, and the long wire is cut in two.
proc crossed_macros {macros x0 y0 x1 y1} {
  set crossed {}
  foreach macro $macros {
    if {[across_macro $macro $x0 $y0 $x1 $y1]} {
      lappend crossed $macro
    }
  }
  return $crossed
}

proc mend_nets_across_macros {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {2 * $units}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set default_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  if {$default_master eq "NULL"} {
    error "no BUFx24_ASAP7_75t_L master for the detour repeaters"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set repeaters 0
  set moved 0
  set max_move [expr {20 * $units}]
  foreach net $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set groups [dict create]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set crossed [crossed_macros $macros $driver_x $driver_y $x $y]
      if {![llength $crossed]} continue
      set x_min [tcl::mathfunc::min {*}[lmap m $crossed {[$m getBBox] xMin}]]
      set x_max [tcl::mathfunc::max {*}[lmap m $crossed {[$m getBBox] xMax}]]
      set y_min [tcl::mathfunc::min {*}[lmap m $crossed {[$m getBBox] yMin}]]
      set y_max [tcl::mathfunc::max {*}[lmap m $crossed {[$m getBBox] yMax}]]
      set sides {}
      if {($driver_x < $x_min && $x > $x_max) || ($x < $x_min && $driver_x > $x_max)} {
        # horizontal crossing: detour north or south
        if {$y_max + $margin < [$core yMax]} {
          lappend sides [list [expr {2 * $y_max + 2 * $margin - $driver_y - $y}] north [expr {$y_max + $margin}]]
        }
        if {$y_min - $margin > [$core yMin]} {
          lappend sides [list [expr {$driver_y + $y - 2 * $y_min + 2 * $margin}] south [expr {$y_min - $margin}]]
        }
      } else {
        if {$x_max + $margin < [$core xMax]} {
          lappend sides [list [expr {2 * $x_max + 2 * $margin - $driver_x - $x}] east [expr {$x_max + $margin}]]
        }
        if {$x_min - $margin > [$core xMin]} {
          lappend sides [list [expr {$driver_x + $x - 2 * $x_min + 2 * $margin}] west [expr {$x_min - $margin}]]
        }
      }
      if {![llength $sides]} {
        error "no detour inside the core for [$net getName] to [[$iterm getInst] getName]"
      }
      lassign [lindex [lsort -real -index 0 $sides] 0] cost side edge
      if {$side in {north south}} {
        set span [list [expr {$x_max + $margin}] [expr {$x_min - $margin}]]
      } else {
        set span [list [expr {$y_max + $margin}] [expr {$y_min - $margin}]]
      }
      dict lappend groups [list $side $edge {*}$span] $iterm
    }
    dict for {key group} $groups {
      lassign $key side edge
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {$side in {north south}} {
        set x [expr {int(($driver_x + $centre_x) / 2)}]
        set y [expr {int($edge)}]
      } else {
        set x [expr {int($edge)}]
        set y [expr {int(($driver_y + $centre_y) / 2)}]
      }
      # A buffer moved to the detour point adds no stage to the tree. The
      # driver moves there when all its loads take the detour and the wire
      # into it then crosses no macro; a lone far buffer moves there when
      # none of its own loads is then across a macro from it. Otherwise a
      # repeater, a copy of the driver, is added.
      set driver_inst [$driver getInst]
      set driver_master [$driver_inst getMaster]
      set action ""
      if {[llength $group] == [llength $loads] && [regexp {^BUF} [$driver_master getName]]} {
        set input_driver ""
        foreach iterm [$driver_inst getITerms] {
          if {[$iterm isInputSignal]} {
            foreach pin [[$iterm getNet] getITerms] {
              if {[$pin isOutputSignal]} {
                set input_driver $pin
              }
            }
          }
        }
        if {$input_driver ne ""} {
          lassign [$input_driver getAvgXY] ok input_x input_y
          if {![llength [crossed_macros $macros $input_x $input_y $x $y]]} {
            $driver_inst setLocation $x $y
            $driver_inst setPlacementStatus PLACED
            set action "driver [$driver_inst getName] moved"
            incr moved
          }
        }
      }
      if {$action eq ""} {
        # on the side of the macros where the far loads are
        if {$side in {north south}} {
          set load_x [expr {$centre_x > $driver_x ? [lindex $key 2] : [lindex $key 3]}]
          set point [list [expr {int($load_x)}] $y]
        } else {
          set load_y [expr {$centre_y > $driver_y ? [lindex $key 2] : [lindex $key 3]}]
          set point [list $x [expr {int($load_y)}]]
        }
        # A far buffer moves only a short way, at most max_move: in run v10
        # this rule moved 7 leaf buffers of clknet_4_2_0_clk_regs some 50 um
        # from their registers, which then read up to 90.6 ps of clock slew
        # at TT against the 60 ps limit.
        set clear 1
        foreach iterm $group {
          set load_inst [$iterm getInst]
          if {![regexp {^BUF} [[$load_inst getMaster] getName]]} {
            set clear 0
            break
          }
          lassign [$load_inst getLocation] load_x load_y
          if {abs($load_x - [lindex $point 0]) + abs($load_y - [lindex $point 1]) > $max_move} {
            set clear 0
            break
          }
          foreach pin [[[$load_inst findITerm Y] getNet] getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [$pin getAvgXY] ok pin_x pin_y
            if {[llength [crossed_macros $macros {*}$point $pin_x $pin_y]]} {
              set clear 0
            }
          }
        }
        if {$clear} {
          lassign $point x y
          foreach iterm $group {
            set load_inst [$iterm getInst]
            $load_inst setLocation $x $y
            $load_inst setPlacementStatus PLACED
            incr moved
          }
          set action [expr {[llength $group] == 1 ? "load [[[lindex $group 0] getInst] getName] moved" : "[llength $group] load buffers moved"}]
        }
      }
      if {$action eq ""} {
        set master [expr {[regexp {^BUF} [$driver_master getName]] ? $driver_master : $default_master}]
        set repeater [odb::dbInst_create $block $master clkbuf_detour_$repeaters]
        set repeater_net [odb::dbNet_create $block clknet_detour_$repeaters]
        $repeater_net setSigType CLOCK
        foreach iterm [$repeater getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $repeater_net
          }
        }
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $repeater_net
        }
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set action "repeater [$repeater getName] added"
        incr repeaters
      }
      puts [format "Tree net %s: %d of %d loads across macros, %s %s of them at (%.1f, %.1f)" \
        [$net getName] [llength $group] [llength $loads] $action $side \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  puts "Tree nets across macros: $moved buffers moved to a detour point, $repeaters detour repeaters added"
  return [expr {$moved + $repeaters}]
}

mend_nets_across_macros

detailed_placement

# Leaf padding to the skew target
# The tree builder leaves the clk leaves 55 to 70 ps apart, mostly through
# the long wires of its last level and the coarse delay buffers between gated
# and free branches. flow/scripts/clock_padding.tcl pads the early leaves on
# the placement estimate here, and again on global-routing parasitics after
# global routing, where the wires' real course is known.
# The placement estimate that the padding reads put run v8's clk sinks 47.8 ps
# apart at SS; extracted, they were 54.9 ps apart, the earliest 21 ps and the
# latest 14 ps earlier than estimated. The padding therefore aims 8 ps inside
# the target.
source [file join [file dirname [info script]] clock_padding.tcl]
set skew_target 50
set extraction_allowance 8
set pad_target [expr {$skew_target - $extraction_allowance}]
set pad_room 25

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
clock_padding_sram_pins

# Delay buffers above the latest sink
# The tree builder puts delay buffers (delaybuf_*) on branches that it finds
# early, on its own estimate. The mend of tree nets across macros lengthens
# the estimated wires of some branches, and in a trial on run v9's placement
# the latest clk sinks then lay below two delay buffers ahead of the register
# file's clock gates, some 35 ps after the rest of the tree. While the latest
# sink lies below a delay buffer, the one nearest the sink is removed, so that
# the branch comes earlier and fewer early leaves need padding.
proc clock_path_instances {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend path $driver
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $path
}

set delay_buffers_removed 0
for {set step 0} {$step < 20} {incr step} {
  set latest_pin ""
  set latest_arrival -1e9
  foreach pin [concat [all_registers -clock clk -clock_pins] $::sram_sta_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_pin $pin
    }
  }
  if {$latest_pin eq ""} {
    error "no clk sink arrivals for the delay buffer removal"
  }
  set delay_buffer ""
  foreach inst [clock_path_instances $latest_pin] {
    if {[string match delaybuf_* [$inst getName]]} {
      set delay_buffer $inst
      break
    }
  }
  if {$delay_buffer eq ""} break
  set input [[$delay_buffer findITerm A] getNet]
  set output [[$delay_buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts [format "Delay buffer %s removed above the latest clk sink %s (%.1f ps late)" \
    [$delay_buffer getName] [get_full_name $latest_pin] $latest_arrival]
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $output
  incr delay_buffers_removed
  estimate_parasitics -placement
}
puts "Delay buffers removed above the latest clk sink: $delay_buffers_removed"

pad_clock_leaves $pad_target $pad_room clkpad_ -placement 0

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

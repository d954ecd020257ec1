# Before the clock tree
# The platform estimates clock wires at M2's resistance. The tree is routed on
# M5 and above, so it is sized with M5's.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, which reaches them well
# before the registers that drive their inputs. Their clock pins are taken off
# the tree here, and post_cts.tcl hangs each one on the leaf net nearest to it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 10} {
  error "expected 10 SRAM clock pins (six RAMs, two register files with two), found [llength $::sram_clock_pins]"
}

# Clock gates at their registers
# Each register-file entry's clock gate clocks its 36 registers, which the
# placer spreads on both sides of working SRAM 0 (x 72 to 130 um in run v9),
# and puts the gate at their centre, by the SRAM's west edge. Each gated net
# then crossed the SRAM, the 28 gates and their trees met in one spot, and
# there run v9's global route took the tree's wires round the SRAM on low
# layers: detailed routing spent most of its time there, and the clk sinks
# ended 113.9 ps apart at SS. A gate of a small group (under 100 registers)
# whose registers lie across a macro from one another is therefore split: the
# registers are grouped so that none is across a macro from another of its
# group, the gate moves to the centre of the largest group, and a
# copy of it, on the same clock, enable and test-enable nets, clocks each
# other group from that group's centre. Every register keeps its enable, and
# the gated net no longer crosses the macro; the enable net does.
proc pre_cts_across_macro {macro x0 y0 x1 y1} {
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

proc split_clock_gates_across_macros {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set macros {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] >= 100} continue
    set groups {}
    foreach iterm [lsort -command {apply {{a b} {
        lassign [$a getAvgXY] ok ax ay
        lassign [$b getAvgXY] ok bx by
        expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
      }}} $loads] {
      lassign [$iterm getAvgXY] ok x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        set members [lindex $groups $g]
        set across 0
        foreach member $members {
          lassign [$member getAvgXY] ok member_x member_y
          foreach macro $macros {
            if {[pre_cts_across_macro $macro $member_x $member_y $x $y]} {
              set across 1
              break
            }
          }
          if {$across} break
        }
        if {!$across} {
          lset groups $g [concat $members [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $iterm]
      }
    }
    if {[llength $groups] < 2} continue
    set groups [lsort -decreasing -command {apply {{a b} {
        expr {[llength $a] - [llength $b]}
      }}} $groups]
    set sizes {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set members [lindex $groups $g]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {int($sum_x / [llength $members])}]
      set y [expr {int($sum_y / [llength $members])}]
      if {$g == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_side$g"]
        set copy_net [odb::dbNet_create $block "[$gated getName]_side$g"]
        $copy_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "GCLK"} {
            [$copy findITerm GCLK] connect $copy_net
          } elseif {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            [$copy findITerm $name] connect [$iterm getNet]
          }
        }
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend sizes [format "%d at (%.1f, %.1f)" [llength $members] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    puts "Clock gate [$gate getName] split across macros: registers [join $sizes {, }]"
  }
  puts "Clock gates split across macros: $copies copies added"
  return $copies
}

# Output buffers at their pins
# The timing models index each clock-to-output table by the SoC's load, so
# the wire between the block's last driver and the pin, whose resistance no
# such table holds, makes an arc read early. In run v9 the scan outputs'
# last buffers stood 22 to 148 um from their south pins, and both models gave
# those arcs 2.1 to 7.7 ps early (make check-views). The buffer that drives
# each output port is moved to its pin, so that the long wire lies ahead of
# it, inside the arc, and later repair buffers that wire if it needs to.
proc output_buffers_to_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # only a buffer that drives nothing but the port
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    if {[llength [[$bterm getNet] getITerms]] != 1 || [llength [[$bterm getNet] getBTerms]] != 1} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$driver getMaster] getHeight])}]
    lassign [$driver getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) <= 2 * $units} continue
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
  }
  puts "Output buffers moved to their pins: $moved"
  return $moved
}

set split [split_clock_gates_across_macros]
if {[output_buffers_to_pins] + $split} {
  detailed_placement
}

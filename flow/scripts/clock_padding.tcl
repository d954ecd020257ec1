# Clock leaf padding, sourced by post_cts.tcl after the tree and by
# post_global_route.tcl after global routing
#
# Every leaf whose sinks arrive more than the target ahead of the latest clk
# sink, at SS or at FF, gets a BUFx4 in front of it, in up to six rounds.
# Only early leaves are padded, so the latest arrival and with it the
# insertion delay stay where the tree builder put them. A pad adds about 20 ps
# at SS; a leaf whose own sinks reach within pad_room of the latest is left
# alone, or its pad would move the latest arrival.
#
# With both corners loaded, a pin's late arrival is the SS one and its early
# arrival the FF one. The clock-tree check reads FF late arrivals, which the
# derates alone put at 1.05 / 0.95 of the early ones, so the FF target is
# scaled by the inverse. The larger late slews add a few percent that this
# leaves out.

# The SRAM clock pins are no register clock pins to all_registers, and are
# padded with the registers: in a trial on run v9's placement (x10b) they
# arrived up to 14 ps ahead of the earliest register.

# Incremental global route that falls back to a full one
# The incremental router reroutes only the nets that changed and gives up
# with GRT-0116 on any overflow left. In run v11 the route after the padding
# and its setup and hold repair ended with 3 gcells over by one horizontal
# track each, in the register file at (119 to 121, 129) um, among pads, hold
# buffers and the entries' gated nets, while the stage's first, full route
# had removed its overflow in 3 extra iterations. So an incremental route
# that ends congested is followed by a full global route with the stage's
# own arguments; if that too ends congested, the stage fails as before.
proc end_incremental_route {report} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
    return
  }
  if {![string match *GRT-0116* $message]} {
    error $message
  }
  puts "Incremental global route ended congested ($message); routing every net again"
  global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
  puts "Full global route after the incremental one: no overflow"
}

proc clock_padding_sram_pins {} {
  set ::sram_sta_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
      set found ""
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
          set found $pin
        }
      }
      if {$found eq ""} {
        error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend ::sram_sta_pins $found
    }
  }
  if {[llength $::sram_sta_pins] != 10} {
    error "expected 10 SRAM clock pins, found [llength $::sram_sta_pins]"
  }
}

proc clk_leaf_arrivals {} {
  set leaves [dict create]
  set sinks [dict create]
  set latest {-1e9 -1e9}
  foreach pin [concat [all_registers -clock clk -clock_pins] $::sram_sta_pins] {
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

# One padding pass. estimate is the estimate_parasitics option; with
# incremental set, each round's pads are legalised and routed incrementally
# before the arrivals are read again.
proc pad_clock_leaves {pad_target pad_room prefix estimate incremental} {
  set pad_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
  if {$pad_cell eq ""} {
    error "no BUFx4_ASAP7_75t_L in the loaded libraries"
  }
  set early_target [expr {$pad_target * 0.95 / 1.05}]
  clock_padding_sram_pins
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
    if {$incremental} {
      global_route -start_incremental
    }
    foreach pins $inner {
      lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
      insert_buffer -buffer_cell $pad_cell -load_pins $pins \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${prefix}$padded -net_name ${prefix}$padded
      incr padded
    }
    foreach leaf $early {
      set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
      lassign [$leaf getLocation] x y
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "[$leaf getName]/$input"] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${prefix}$padded -net_name ${prefix}$padded
      incr padded
    }
    if {$incremental} {
      detailed_placement
      end_incremental_route $::env(REPORTS_DIR)/congestion_clock_padding_$round.rpt
    }
    estimate_parasitics $estimate
  }

  lassign [clk_leaf_arrivals] latest leaves sinks
  set first_late [tcl::mathfunc::min {*}[lmap arrivals [dict values $leaves] {lindex $arrivals 0}]]
  set first_early [tcl::mathfunc::min {*}[lmap arrivals [dict values $leaves] {lindex $arrivals 1}]]
  puts [format "Leaf padding: %d buffers, clk sinks %.1f to %.1f ps late (%.1f apart), %.1f to %.1f ps early (%.1f apart)" \
    $padded $first_late [lindex $latest 0] [expr {[lindex $latest 0] - $first_late}] \
    $first_early [lindex $latest 1] [expr {[lindex $latest 1] - $first_early}]]


  return $padded
}

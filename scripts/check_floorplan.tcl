# Floorplan and scan targets, held against the placed database and the flow's settings

if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
} else {
  set database $::env(RESULTS_DIR)/3_3_place_gp.odb
}
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
check {[$die dx] == 2 * [$die dy]} \
  [format "die is twice as wide as tall (%.3f x %.3f um)" [microns [$die dx]] [microns [$die dy]]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
check {abs($utilization - 54) <= 2} [format "utilization %.1f%% is within 2 points of 54%%" $utilization]

# Macros by role
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# fakeram pins lie on the west edge of the unturned macro.
proc pins_face {inst} {
  switch [$inst getOrient] {
    R0 - MX {return west}
    MY - R180 {return east}
    default {return other}
  }
}

set history [macros_of fakeram7_64x256]
set bank_list [macros_of fakeram7_256x256]
set spectrum [macros_of fakeram_256x128]
set work [macros_of fakeregfile_128x64]
set macros_found [expr {[llength $history] == 1 && [llength $bank_list] == 4 && [llength $spectrum] == 1 && [llength $work] == 2}]
check {$macros_found} "eight macros: 1 history, 4 banks, 1 spectrum store, 2 working SRAMs"

set banks {}
foreach inst $bank_list {
  if {[regexp {bank\D*(\d+)} [$inst getName] -> number]} {
    dict set banks $number $inst
  }
}
set macros_found [expr {$macros_found && [lsort -integer [dict keys $banks]] eq {0 1 2 3}}]
check {$macros_found} "banks are numbered 0 to 3"

if {$macros_found} {
  set box [$history getBBox]
  check {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} "history SRAM in the south-west corner"
  check {[pins_face $history] eq "east"} "history SRAM pins face east ([$history getOrient])"

  foreach {west east} {0 1 2 3} {
    set west_box [[dict get $banks $west] getBBox]
    set east_box [[dict get $banks $east] getBBox]
    check {[$west_box yMin] == [$core yMin] && [$east_box yMin] == [$core yMin]} "banks $west and $east on the south edge"
    check {[pins_face [dict get $banks $west]] eq "east" && [pins_face [dict get $banks $east]] eq "west"} \
      "banks $west and $east face each other ([[dict get $banks $west] getOrient], [[dict get $banks $east] getOrient])"
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    check {abs($channel - 12) < 0.1} [format "channel between banks %d and %d is 12 um (%.3f)" $west $east $channel]
  }
  set bank0_box [[dict get $banks 0] getBBox]
  set bank1_box [[dict get $banks 1] getBBox]
  set bank2_box [[dict get $banks 2] getBBox]
  set bank3_box [[dict get $banks 3] getBBox]
  check {abs([microns [$bank0_box xMin]] - 45) < 0.1} [format "bank 0 starts at x = 45 um (%.3f)" [microns [$bank0_box xMin]]]
  check {[$bank2_box xMin] > [$bank1_box xMax]} "banks 2 and 3 lie east of banks 0 and 1"

  set box [$spectrum getBBox]
  check {[$box yMin] == [$core yMin] && [$box xMin] > [$bank3_box xMax]} "spectrum store on the south edge east of bank 3"
  check {[pins_face $spectrum] eq "east"} "spectrum store pins face east ([$spectrum getOrient])"
  set clear 1
  foreach inst [concat $history [dict values $banks] $work] {
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] + 10 * $dbu && [$other xMax] > [$box xMax]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set clear 0
    }
  }
  check {$clear && [$core xMax] - [$box xMax] >= 10 * $dbu} "a channel of at least 10 um east of the spectrum store"

  lassign $work work_a work_b
  if {[[$work_a getBBox] xMin] > [[$work_b getBBox] xMin]} {
    lassign $work work_b work_a
  }
  set band_centre [expr {([$bank0_box xMin] + [$bank3_box xMax]) / 2}]
  check {[[$work_a getBBox] yMin] > [$bank0_box yMax] && [[$work_b getBBox] yMin] > [$bank0_box yMax]} \
    "working SRAMs in the band north of the banks"
  check {[[$work_a getBBox] xMax] <= $band_centre && [[$work_b getBBox] xMin] >= $band_centre} \
    "working SRAMs on either side of the band's centre"
  check {[pins_face $work_a] eq "east" && [pins_face $work_b] eq "west"} \
    "working SRAM pins face the register file between them ([$work_a getOrient], [$work_b getOrient])"
}

# Keep-outs
# No row and no placement may come within the row halo of a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
check {$halo_x > 0 && $halo_y > 0} "macro halo is set ($::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um)"
foreach inst [concat $history [dict values $banks] $spectrum $work] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo_x}]
  set y_low [expr {[$box yMin] - $halo_y}]
  set x_high [expr {[$box xMax] + $halo_x}]
  set y_high [expr {[$box yMax] + $halo_y}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
      incr rows_inside
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMin] <= $x_low && [$blockage_box yMin] <= $y_low
        && [$blockage_box xMax] >= $x_high && [$blockage_box yMax] >= $y_high} {
      set blocked 1
    }
  }
  check {$rows_inside == 0 && $blocked} "keep-out around [$inst getName]"
}

# Pin sides
# The edge that a pin touches, within 0.1 um
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set reach [expr {0.1 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {abs([$box xMin] - [$die xMin]) <= $reach} {return west}
      if {abs([$box xMax] - [$die xMax]) <= $reach} {return east}
      if {abs([$box yMax] - [$die yMax]) <= $reach} {return north}
      if {abs([$box yMin] - [$die yMin]) <= $reach} {return south}
    }
  }
  return none
}

set expected_sides {
  bf_* west
  out_* east
  ahb_* north irq north clk north hclk north rst_n north hresetn north
  scan_* south test_mode south
}
set wrong {}
set supply_layers {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set signal_layers [[$box getTechLayer] getName] 1
    }
  }
  set expected ""
  foreach {pattern side} $expected_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend wrong "$name on $side, not $expected"
  }
}
check {![llength $wrong]} "every signal pin on its edge [lrange $wrong 0 5]"

# out_ready goes straight into a register, which must sit at the east edge
# because only 350 ps of the cycle are left for it.
set ready_flops {}
set nets [list [[$block findBTerm out_ready] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
      lappend ready_flops $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set far {}
foreach inst $ready_flops {
  set distance [microns [expr {[$die xMax] - [[$inst getBBox] xMax]}]]
  if {$distance > 10} {
    lappend far [format "%s %.1f um" [$inst getName] $distance]
  }
}
check {[llength $ready_flops] && ![llength $far]} \
  "out_ready's register within 10 um of the east edge ([llength $ready_flops] found $far)"

# Layers
set layer_numbers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_numbers [$layer getName] [$layer getRoutingLevel]
  }
}
check {$::env(MIN_ROUTING_LAYER) in {M1 M2} && $::env(MAX_ROUTING_LAYER) eq "M7"} \
  "signals route on M1 to M7 ($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"
set high {}
foreach layer [dict keys $signal_layers] {
  if {[dict get $layer_numbers $layer] > [dict get $layer_numbers M7]} {
    lappend high $layer
  }
}
check {![llength $high]} "signal pins on M7 or below ([dict keys $signal_layers])"
check {[dict keys $supply_layers] eq {M9}} "supply pins on M9 only ([dict keys $supply_layers])"

# Scan chains
# Each chain is traced in the netlist from scan_in[i] through SI and QN to
# scan_out[i], across any buffers, and compared with the chain list.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return none
    }
    set net [$iterm getNet]
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan inputs (SI pins) and output ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set listed {}
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
check {[file exists $chain_file]} "chain list written ($chain_file)"
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain]} {
      dict set listed $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend listed $chain $name
    }
  }
  close $handle
}

set traced {}
set chain_domains {}
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  set domains {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$bterm getNet]]
  set ended 0
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && [llength $order] <= $all_scan} {
    set inst [lindex $loads 0 1]
    lappend order [$inst getName]
    dict set domains [clock_domain $inst] 1
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  check {$loads eq [list [list port "scan_out\[$chain\]"]]} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\]"
  check {[dict size $domains] == 1} "chain $chain stays in one clock domain ([dict keys $domains])"
  check {[dict exists $listed $chain] && [dict get $listed $chain] eq $order} "chain $chain matches the chain list"
  dict set traced $chain [llength $order]
  dict set chain_domains $chain [lindex [dict keys $domains] 0]
}

set clk_lengths {}
set hclk_lengths {}
dict for {chain length} $traced {
  if {[dict get $chain_domains $chain] eq "clk"} {
    lappend clk_lengths $length
  } elseif {[dict get $chain_domains $chain] eq "hclk"} {
    lappend hclk_lengths $length
  }
}
check {[llength $clk_lengths] == 7 && [llength $hclk_lengths] == 1} "seven clk chains and one hclk chain"
if {[llength $clk_lengths] && [llength $hclk_lengths]} {
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set longest [tcl::mathfunc::max {*}$clk_lengths]
  check {$longest - $shortest <= 1} "clk chains equal within one flop ($clk_lengths)"
  check {[lindex $hclk_lengths 0] <= $shortest} "hclk chain no longer than the clk chains ($hclk_lengths)"
}
set chained [tcl::mathop::+ 0 {*}[dict values $traced]]
check {$chained == $all_scan} "every scan flop is in a chain ($chained of $all_scan)"

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
check {![llength $plain]} "no register outside the scan flops ([llength $plain]: [lrange $plain 0 4])"

if {$failures} {
  error "$failures floorplan and scan checks failed on $database"
}
puts "Floorplan and scan checks passed on $database"

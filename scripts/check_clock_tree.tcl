# Clock insertion delay and skew at the register and SRAM clock pins, at one corner
# usage: DATABASE=file.odb CORNER=slow|fast [SDC=file.sdc] [CHECK_WORK=folder] openroad -no_init -exit scripts/check_clock_tree.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)
if {![file exists $database]} {
  puts "CLOCK TREE CHECK FAIL: no database at $database"
  exit 1
}
if {$corner ni {slow fast}} {
  puts "CLOCK TREE CHECK FAIL: CORNER must be slow or fast, not '$corner'"
  exit 1
}

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt {L R SL} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $platform/lib/NLDM/[string map [list * ${vt}VT_${tag}_nldm] asap7sc7p5t_$group]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]

# The tree builder names its buffers clkbuf_*
set tree_buffers 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$tree_buffers == 0} {
  puts "CLOCK TREE CHECK FAIL: no clock tree buffers in $database"
  exit 1
}

# Constraints and parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc [file normalize [file dirname [info script]]/../flow/sdc/salalah_pc.sdc]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$routed} {
  set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
  file mkdir $work
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/clock_tree_$corner.spef
  read_spef $work/clock_tree_$corner.spef
  set parasitics extracted
} else {
  # The tree is routed on M5 and above, so its wires are estimated with M5's
  # resistance, as the flow sized it.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner ($tag), $tree_buffers tree buffers, parasitics $parasitics, $sdc in func mode"

# Late rising arrival at each pin, derated as the SDC sets
set failures {}

proc arrivals {pins} {
  upvar failures failures
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend failures "no arrival at [get_full_name $pin]"
    } else {
      lappend values $arrival
    }
  }
  return $values
}

proc summary {values} {
  if {![llength $values]} {
    return "none"
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%5d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
    [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# SRAM clock pins, by the clock that reaches them
set sram_pins {clk {} hclk {}}
set macro_masters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macro_masters [[$inst getMaster] getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend failures "[get_full_name $pin] is reached by [llength $clocks] clocks"
      continue
    }
    dict lappend sram_pins [get_property [lindex $clocks 0] full_name] $pin
  }
}

# Registers and SRAMs of each clock
foreach clock {clk hclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "no clock $clock in $sdc"
    continue
  }
  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_pins $pin
    }
  }
  set registers [arrivals $register_pins]
  set srams [arrivals [dict get $sram_pins $clock]]
  if {![llength $registers]} {
    lappend failures "no register clock pins on $clock"
    continue
  }
  puts "$clock registers  [summary $registers]"
  puts "$clock SRAMs      [summary $srams]"
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set offsets {}
  foreach value $srams {
    lappend offsets [expr {$value - $mean}]
  }
  if {[llength $srams]} {
    puts [format "$clock SRAMs from the register mean  %+.1f to %+.1f ps" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  if {$clock eq "clk"} {
    set all_sinks [concat $registers $srams]
    set spread [expr {[tcl::mathfunc::max {*}$all_sinks] - [tcl::mathfunc::min {*}$all_sinks]}]
  }
}

# The clk spread over every register and SRAM clock pin is held to the
# specification's target (section Clock tree), 50 ps at SS and at FF.
# SKEW_TARGET_PS sets another bound, to see the check fail. The other
# figures have no limit, so only missing data fails them.
set skew_target [expr {[info exists ::env(SKEW_TARGET_PS)] ? $::env(SKEW_TARGET_PS) : 50}]
if {[info exists spread]} {
  set verdict [expr {$spread <= $skew_target ? "within" : "over"}]
  puts [format "clk spread, registers and SRAMs  %.1f ps, %s the target of %s ps" $spread $verdict $skew_target]
  if {$spread > $skew_target} {
    lappend failures [format "clk spread %.1f ps over the target of %s ps" $spread $skew_target]
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "CLOCK TREE CHECK FAIL: [llength $failures] failures at the $corner corner"
  exit 1
}
puts "CLOCK TREE CHECK PASS: figures reported, clk spread within target at the $corner corner"

# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return $names
}

proc macro_box {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return [$inst getBBox]
    }
  }
  error "no $master_name placed"
}

set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Beamformer input, west edge above the history SRAM and its 2 um keep-out
set history_top [expr {[[macro_box fakeram7_64x256] yMax] / double($dbu) + 2.0}]
set_io_pin_constraint -region left:$history_top-$die_top \
  -pin_names [port_names bf_valid bf_start bf_data*]

# Output stream, east edge, side by side in bus order
# The output pins get only 320 ps from the clock, through one ready copy, a
# byte select and the pin buffer. Kept together, they lie within a few
# microns of the ready copies placed beside out_ready.
set stream_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend stream_pins "out_data\[$bit\]"
}
lappend stream_pins out_valid out_first out_ready out_last
for {set bit 32} {$bit < 64} {incr bit} {
  lappend stream_pins "out_data\[$bit\]"
}
set_io_pin_constraint -region right:* -group -order -pin_names $stream_pins

# AHB-Lite, interrupt, clocks and resets, north edge
set_io_pin_constraint -region top:* -pin_names [port_names ahb_* irq clk hclk rst_n hresetn]

# Scan, south edge east of the spectrum store
# West of it the SRAMs line the south edge.
set spectrum_right [expr {[[macro_box fakeram_256x128] xMax] / double($dbu) + 10.0}]
set_io_pin_constraint -region bottom:$spectrum_right-$die_right \
  -pin_names [port_names scan_* test_mode]

# Cells of a database by kind and position, one line each, for
# scripts/tile_map.py: x and y of the centre in um, area in um2, kind, master.
# Kinds: clkpad (the leaf pads of flow/scripts/clock_padding.tcl), hold (hold
# buffers, HB* masters), clock (the tree's buffers and the clock gates), flop,
# tap, logic. Usage: TILE_DATABASE=odb TILE_OUTPUT=file openroad -exit this.
read_db $::env(TILE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TILE_OUTPUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set mname [$master getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match clkpad* $name]} {
    set kind clkpad
  } elseif {[string match HB* $mname]} {
    set kind hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match ICG* $mname]} {
    set kind clock
  } elseif {[string match *DFF* $mname] || [string match SDF* $mname]} {
    set kind flop
  } elseif {[string match TAP* $mname]} {
    set kind tap
  } else {
    set kind logic
  }
  puts $out [format "%.3f %.3f %.5f %s %s" $x $y $area $kind $mname]
  incr count
}
close $out
if {$count == 0} {
  error "no standard cells in $::env(TILE_DATABASE)"
}
puts "tile_cells: $count cells written to $::env(TILE_OUTPUT)"

# out_ready's registers at the east edge, level with the pin
# Only 350 ps of the cycle are left for out_ready, so every register that it
# feeds (through buffers only) is put in the rows beside its pin and held
# there while the placer arranges the output stage around it.
# post_global_place.tcl frees them again for legalisation.

set block [ord::get_db_block]
set core [$block getCoreArea]

set pin_box [lindex [[lindex [[$block findBTerm out_ready] getBPins] 0] getBoxes] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set ::ready_registers {}
set nets [list [[$block findBTerm out_ready] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend ::ready_registers $inst
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {![llength $::ready_registers]} {
  error "out_ready feeds no register through buffers alone"
}

# One register a row, in the east-most row segments nearest the pin, as far
# east as the endcap and taps allow.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == [$core xMax]} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
set pin_row 0
foreach row $rows {
  if {[[$row getBBox] yMin] <= $pin_y} {
    set pin_row [lsearch -exact $rows $row]
  }
}

set index 0
foreach inst $::ready_registers {
  set offset [expr {($index + 1) / 2 * ($index % 2 ? 1 : -1)}]
  set row [lindex $rows [expr {$pin_row + $offset}]]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]

  set fixed {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && [$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMax] - 20 * $width} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {[$row_box xMax] - $width}]
  foreach span [lsort -integer -decreasing -index 0 $fixed] {
    lassign $span low high
    if {$low < $x + $width && $high > $x} {
      set x [expr {$low - $width}]
    }
  }
  set x [expr {[$row_box xMin] + $site_width * (($x - [$row_box xMin]) / $site_width)}]

  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "Ready register %s at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
  incr index
}

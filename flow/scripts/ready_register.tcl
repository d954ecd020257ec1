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

# Output slots beside the stream pins
# Each output is a byte select between its two slot flops, so the slots are
# held next to the pins too, in the rows level with their own pin and west
# of the ready registers. The selects and pin buffers then follow them to the
# edge instead of sitting with the rest of the output stage.
proc stream_pin_y {name} {
  set block [ord::get_db_block]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set slot_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_output/slot_[ab](_valid|\\?\[([0-9]+)\\?\])\$} [$inst getName] -> field bit]} continue
  if {$field eq "_valid"} {
    set pin out_valid
  } elseif {$bit == 64} {
    set pin out_last
  } elseif {$bit == 65} {
    set pin out_first
  } else {
    set pin "out_data\[$bit\]"
  }
  lappend slot_flops [list $inst [stream_pin_y $pin]]
}
if {[llength $slot_flops] != 134} {
  error "expected 134 output slot flops (two beats of 66 bits and two valid flags), found [llength $slot_flops]"
}

set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set columns 6
set column_width [expr {2 * [[[lindex [lindex $slot_flops 0] 0] getMaster] getWidth]}]
set row_fill [dict create]
foreach entry [lsort -integer -index 1 $slot_flops] {
  lassign $entry inst y
  set row_index [expr {int(($y - [[[lindex $rows 0] getBBox] yMin]) / $row_height)}]
  while {[dict exists $row_fill $row_index] && [dict get $row_fill $row_index] >= $columns} {
    incr row_index [expr {$row_index < $pin_row ? -1 : 1}]
  }
  set row_index [expr {max(0, min([llength $rows] - 1, $row_index))}]
  dict incr row_fill $row_index
  set column [dict get $row_fill $row_index]
  set row [lindex $rows $row_index]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr {[$row_box xMax] - (2 + $column) * $column_width}]
  set x [expr {[$row_box xMin] + $site_width * (($x - [$row_box xMin]) / $site_width)}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend ::ready_registers $inst
}
puts "Output slot flops held beside the stream pins: [llength $slot_flops]"

# Core utilization of a database against the specification's starting 54%
# usage: DATABASE=file.odb openroad -no_init -exit scripts/check_utilization.tcl

set database $::env(DATABASE)
if {![file exists $database]} {
  puts "UTILIZATION CHECK FAIL: no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Cell and macro areas
# Fill and decap cells are both CORE SPACER in the ASAP7 LEF. They and the
# taps are left out, because they fill space that the logic leaves.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "core         %10.1f um2" [expr {$core_area / $square}]]
puts [format "cells        %10.1f um2 (%d cells)" [expr {$cell_area / $square}] $cell_count]
puts [format "macros       %10.1f um2 (%d macros)" [expr {$macro_area / $square}] $macro_count]

if {$core_area <= 0 || $cell_count == 0} {
  puts "UTILIZATION CHECK FAIL: no core area or no standard cells in $database"
  exit 1
}

# The 54% holds at the floorplan, and the tree and repair buffers add to it
# later, so 5 points either way are accepted.
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.1f%% against 54%% (cells and macros over the core)" $utilization]
if {abs($utilization - 54) > 5} {
  puts "UTILIZATION CHECK FAIL: $summary, more than 5 points off"
  exit 1
}
puts "UTILIZATION CHECK PASS: $summary"

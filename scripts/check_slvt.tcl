# Share of SLVT standard cells in a database, against the 35% cap
# usage: DATABASE=file.odb openroad -no_init -exit scripts/check_slvt.tcl

set database $::env(DATABASE)
if {![file exists $database]} {
  puts "SLVT CHECK FAIL: no database at $database"
  exit 1
}
read_db $database

# Standard cells by threshold voltage
# Fill, decap, taps and end caps are left out, because they have no
# transistors that switch.
set counts {L 0 R 0 SL 0}
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr other [$master getName]
  }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [tcl::mathop::+ 0 {*}[dict values $other]]}]
puts [format "LVT  %6d" [dict get $counts L]]
puts [format "RVT  %6d" [dict get $counts R]]
puts [format "SLVT %6d" [dict get $counts SL]]
puts [format "all  %6d" $total]

# A master outside the three ASAP7 libraries can't be classed
if {[dict size $other]} {
  puts "SLVT CHECK FAIL: cells of unknown threshold voltage: [lrange $other 0 9]"
  exit 1
}
if {$total == 0} {
  puts "SLVT CHECK FAIL: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "SLVT %.1f%% of cells (%d of %d), cap 35%%" $share [dict get $counts SL] $total]
if {$share > 35} {
  puts "SLVT CHECK FAIL: $summary"
  exit 1
}
puts "SLVT CHECK PASS: $summary"

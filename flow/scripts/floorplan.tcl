# Die and core outline, set before ORFS initialises the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Every DFFHQN will become the SDFH of its drive after the floorplan, so it is
# counted at the scan flop's size here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# core area A = (cells + macros) / 0.54, die 2H wide and H tall, core inset by
# m on every side: (2H - 2m)(H - 2m) = A, so H = (6m + sqrt(4m^2 + 8A)) / 4.
# m is 8 rows (2.16 um) and H is rounded up to two rows.
set utilization 0.54
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set height [format %.3f [expr {0.54 * ceil($height / 0.54)}]]
set width [format %.3f [expr {2 * $height}]]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]]

puts [format "Outline: cells %.0f um2 (flops as scan flops), macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts [format "Outline: die %.2f x %.2f um, core inset %.2f um" $width $height $margin]

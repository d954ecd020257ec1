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
# The outline was frozen at RTL freeze, from the first synthesis of the frozen
# RTL: core area A = (cells + macros) / 0.54, die 2H wide and H tall, core
# inset by m on every side, (2H - 2m)(H - 2m) = A, so H = (6m + sqrt(4m^2 +
# 8A)) / 4, with m 8 rows (2.16 um) and H rounded up to two rows. That gave
# a die of 309.96 x 154.98 um. Later RTL changes shrank the cells a little,
# and sizing the die afresh gave 308.88 x 154.44 um (runs v6 to v8); the
# frozen outline is kept instead, and the same formula here only checks that
# the cells still fit it at 54%.
set utilization 0.54
set margin 2.16
set width 309.960
set height 154.980
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set needed [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set needed [expr {0.54 * ceil($needed / 0.54)}]
if {$needed > $height + 1e-6} {
  error [format "cells and macros at %.0f%% need a die %.2f um high, over the frozen %.2f um" \
    [expr {100 * $utilization}] $needed $height]
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$width - $margin}]] [format %.3f [expr {$height - $margin}]]]

set frozen_core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "Outline: cells %.0f um2 (flops as scan flops), macros %.0f um2, %.1f%% of the frozen core of %.0f um2 (%.2f um high at 54%%)" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $frozen_core}] $frozen_core $needed]
puts [format "Outline: die %.2f x %.2f um, core inset %.2f um" $width $height $margin]

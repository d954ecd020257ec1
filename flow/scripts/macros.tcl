# SRAM placement along the data flow
# fakeram pins all sit on the macro's west edge in R0, so MY turns them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc find_macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macros go on the site grid in x. In y they go on multiples of 2.16 um, the
# least common multiple of the row height (0.27) and the M4 track pitch
# (0.048), so that rows are cut cleanly and the SRAM pins sit on M4 tracks.
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set y_grid [expr {round(2.16 * $dbu)}]
  set row_start [[$block getCoreArea] xMin]
  set x_dbu [expr {$row_start + $site_width * int(ceil((round($x * $dbu) - $row_start) / double($site_width)))}]
  set y_dbu [expr {$y_grid * int(ceil(round($y * $dbu) / double($y_grid)))}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]] \
    -orientation $orientation -exact
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# History SRAM
# South-west corner, pins east to the downconverter above and beside it.
set history [find_macros_of fakeram7_64x256 1]
place_on_grid $history $core_left $core_bottom MY

# Overlap-save banks
# Ordered by the number that follows "bank" in the instance name.
set numbered {}
foreach inst [find_macros_of fakeram7_256x256 4] {
  if {[regexp {bank\D*(\d+)} [$inst getName] -> number]} {
    dict set numbered $number $inst
  }
}
if {[lsort -integer [dict keys $numbered]] ne {0 1 2 3}} {
  error "bank instances are not numbered 0 to 3 after \"bank\" in their names"
}
set banks [lmap number {0 1 2 3} {dict get $numbered $number}]

# Banks 0 and 1, then 2 and 3, face each other across a 12 um channel where
# the beam selects and write fan-out sit. Between the pairs the pinless backs
# meet, twice the row halo apart so that no sliver of rows is left there.
set bank_height [macro_height [lindex $banks 0]]
set channel 12.0
set back_gap [expr {2 * $halo_x}]
set x 45.0
foreach {west east} $banks {
  set x [place_on_grid $west $x $core_bottom MY]
  set x [place_on_grid $east [expr {$x + $channel}] $core_bottom R0]
  set x [expr {$x + $back_gap}]
}
set banks_left [expr {[[[lindex $banks 0] getBBox] xMin] / double($dbu)}]
set banks_right [expr {[[[lindex $banks 3] getBBox] xMax] / double($dbu)}]

# Spectrum store
# Back to back with bank 3, mirrored so that its pins face east into a channel
# of at least 10 um, on the way north to the multipliers.
set spectrum [find_macros_of fakeram_256x128 1]
set spectrum_right [place_on_grid $spectrum [expr {$banks_right + $back_gap}] $core_bottom MY]
if {$spectrum_right + 10.0 > $core_right} {
  error "no 10 um channel east of the spectrum store"
}

# Working SRAMs
# They flank the register file at the centre of the band north of the banks,
# pins facing it. The gap between them is the register file's cell area at
# the placement density, spread over the band's height.
set regfile_pattern {*regfile*}
set regfile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [string match $regfile_pattern [$inst getName]]} {
    set regfile_area [expr {$regfile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$regfile_area == 0.0} {
  error "no standard cell matches the register file pattern $regfile_pattern"
}

set band_bottom [expr {$core_bottom + $bank_height + $halo_y}]
set band_height [expr {$core_top - $band_bottom}]
set regfile_width [expr {$regfile_area / $::env(PLACE_DENSITY) / $band_height}]
set band_centre [expr {($banks_left + $banks_right) / 2}]
puts [format "Register file: %.0f um2 of cells, %.1f um wide in a band %.1f um high" \
  $regfile_area $regfile_width $band_height]

lassign [find_macros_of fakeregfile_128x64 2] work_west work_east
set work_width [macro_width $work_west]
set work_y [expr {$band_bottom + ($band_height - [macro_height $work_west]) / 2}]
set work_west_x [expr {$band_centre - $regfile_width / 2 - $work_width}]
set work_east_x [expr {$band_centre + $regfile_width / 2}]
if {$work_west_x < $banks_left || $work_east_x + $work_width > $banks_right} {
  error "register file region ([format %.1f $regfile_width] um) does not fit between the banks' edges"
}
place_on_grid $work_west $work_west_x $work_y MY
place_on_grid $work_east $work_east_x $work_y R0

# Keep-outs
# Rows are cut to the same halo by tapcell. The blockages keep the global
# placer out of that ring too.
foreach inst [concat $history $banks $spectrum $work_west $work_east] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
    [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
  puts [format "%-40s %-20s %-3s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

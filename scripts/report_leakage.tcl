# Leakage power of the final database at one corner, as an estimate
# usage: DATABASE=file.odb CORNER=slow|fast [SPEF=file.spef] openroad -no_init -exit scripts/report_leakage.tcl
#
# Sign-off takes power at the typical corner. This report gives the leakage
# at another corner from that corner's Liberty: cell leakage does not depend
# on activity, so the workload's activity is not needed. The SRAM macros'
# Liberty is typical only, so their leakage is the same at every corner, and
# the figure is an estimate.

set database $::env(DATABASE)
set corner $::env(CORNER)
if {![file exists $database]} {
  puts "LEAKAGE REPORT FAIL: no database at $database"
  exit 1
}
if {$corner ni {slow fast}} {
  puts "LEAKAGE REPORT FAIL: CORNER must be slow or fast, not '$corner'"
  exit 1
}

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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../flow/sdc/salalah_pc.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# sta::design_power gives internal, switching, leakage and total power for
# the whole block, then for the sequential, combinational, clock, macro and
# pad groups, in watts.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "LEAKAGE REPORT FAIL: design_power gave [llength $power] figures, not 24"
  exit 1
}
set total_leakage [lindex $power 2]
set macro_leakage [lindex $power 18]
report_power -digits 4
puts [format "Leakage at %s: standard cells %.3f mW, SRAM macros %.3f mW (typical-only Liberty), total %.3f mW" \
  $tag [expr {($total_leakage - $macro_leakage) * 1e3}] [expr {$macro_leakage * 1e3}] [expr {$total_leakage * 1e3}]]

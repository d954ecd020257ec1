# Slow-corner timing of a placed or routed database, for the run records
# usage: openroad -exit scripts/report_timing.tcl with DATABASE, SDC and
# REPORT set in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $::env(REPORT)
report_tns -digits 1 >> $::env(REPORT)

foreach clock {clk hclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $::env(REPORT)
}
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)

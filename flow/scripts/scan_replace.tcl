# Scan flops in place of the plain ones
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive under the same name. Both have only QN, so the function stays.
# SE goes to scan_en, SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix
  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "no SDFH$drive$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "Scan: [llength $flops] DFFHQN replaced by SDFH"

# Registers that no chain can take
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  puts "Scan: [llength $left] registers stay out of the chains: [lrange $left 0 9]"
}

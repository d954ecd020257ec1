# One-cycle register-file read: no register between the read-address flops and the operand flops
# usage: NETLIST=file.v sta -no_init -no_splash -exit scripts/check_regfile_read.tcl

set netlist $::env(NETLIST)
if {![file exists $netlist]} {
  puts "REGFILE READ CHECK FAIL: no netlist at $netlist"
  exit 1
}

# Only the cells' functions matter here, so one corner serves
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $platform/lib/NLDM/[string map [list * ${vt}VT_SS_nldm] asap7sc7p5t_$group]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design salalah_pc

# Address flops (rf_read_address[port][bit]) and operand flops
# (read_data[port][36 bits]), by the bit of the flattened vector in the name
set address {}
foreach cell [get_cells -hierarchical *rf_read_address*] {
  if {[regexp {^u_engine/u_control/rf_read_address\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
    dict set address [get_full_name $cell] $bit
  }
}
set operand {}
foreach cell [get_cells -hierarchical *read_data*] {
  if {[regexp {^u_engine/u_regfile/read_data\\?\[(\d+)\\?\]} [get_full_name $cell] -> bit]} {
    dict set operand [get_full_name $cell] [expr {$bit / 36}]
  }
}
set address_width [expr {[dict size $address] / 4}]
puts "[dict size $address] read-address flops ($address_width bits a port), [dict size $operand] operand flops"
if {$address_width == 0 || [dict size $address] % 4 || [dict size $operand] != 144} {
  puts "REGFILE READ CHECK FAIL: expected 4 ports of address flops and 144 operand flops in $netlist"
  exit 1
}
dict for {name bit} $address {
  dict set address $name [expr {$bit / $address_width}]
}

set failures {}

# Every operand flop sees every address bit of its port through logic alone
dict for {name port} $operand {
  set data_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==D"]
  if {[llength $data_pin] != 1} {
    lappend failures "$name has no D pin"
    continue
  }
  set sources {}
  foreach cell [get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
    dict set sources [get_full_name $cell] 1
  }
  dict for {source source_port} $address {
    if {$source_port == $port && ![dict exists $sources $source]} {
      lappend failures "$name (port $port) is not reached from $source through logic alone"
    }
  }
}

# No path from an address flop reaches an operand flop through another
# register. Scan inputs are left out, because the chain order is arbitrary.
set queue [dict keys $address]
set reached {}
while {[llength $queue]} {
  set queue [lassign $queue source]
  set outputs [get_pins -of_objects [get_cells $source] -filter "direction==output"]
  foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
    if {[get_property $endpoint is_port]} continue
    if {[get_property $endpoint lib_pin_name] in {SI SE}} continue
    set target [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $address $target]} continue
    if {[dict exists $operand $target]} {
      if {![dict exists $address $source]} {
        lappend failures "$target is reached from the address flops through $source"
      }
      continue
    }
    if {![dict exists $reached $target]} {
      dict set reached $target 1
      lappend queue $target
    }
  }
  if {[dict size $reached] > 5000} {
    lappend failures "the address flops reach more than 5000 other registers, too many to follow"
    break
  }
}
puts "[dict size $reached] other registers follow the address flops"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "REGFILE READ CHECK FAIL: [llength $failures] violations of the one-cycle read in $netlist"
  exit 1
}
puts "REGFILE READ CHECK PASS: each of the 144 operand flops is one register stage from the $address_width address flops of its port"

# Scan chains, stitched by location after the first global placement
# Seven chains on clk of equal length (within one flop) and one on hclk that is
# no longer. Chain i runs from scan_in[i] to scan_out[i], never crosses a clock
# domain and never ends on a synchroniser's first stage.

set block [ord::get_db_block]
set clk_chains 7

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock_roots($name) [$bterm getName]
      return $clock_roots($name)
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input [$inst findITerm A]
  } else {
    error "clock net $name is driven by [$inst getName] ($master)"
  }
  set clock_roots($name) [clock_root [$input getNet]]
  return $clock_roots($name)
}

# Scan flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from $root"
  }
  dict lappend domains $root $inst
}
set clk_count [llength [dict get $domains clk]]
set hclk_count [llength [dict get $domains hclk]]
set clk_length [expr {$clk_count / $clk_chains}]
if {$hclk_count > $clk_length} {
  error "the hclk chain ($hclk_count flops) would be longer than the clk chains ($clk_length)"
}

# Synchroniser first stages
# Such a stage takes D straight from a register of the other domain, or from
# rst_n, through nothing but buffers and inverters.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_root [[$driver findITerm CLK] getNet]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain
# A U through the group's flops: north up its west half and south down its
# east half, in serpentine bands 5 um high, so both ends lie near the south
# edge where the scan pins are.
proc serpentine {insts upward} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] [dict get $rows $row]]
    lappend order {*}[lmap entry $sorted {lindex $entry 1}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order {insts} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# Move the last flop that is safe to end on to the end of the chain.
proc safe_end {order domain} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![first_stage $inst $domain]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "every flop of a $domain chain is a synchroniser's first stage"
}

# Chains 0 to 6 take the clk flops in columns from west to east, chain 7 the hclk flops.
set columns [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [location $inst] 0] $inst}]]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set length [expr {$clk_length + ($chain < $clk_count % $clk_chains)}]
  set members [lmap entry [lrange $columns $start [expr {$start + $length - 1}]] {lindex $entry 1}]
  lappend chains [list clk [safe_end [chain_order $members] clk]]
  incr start $length
}
lappend chains [list hclk [safe_end [chain_order [dict get $domains hclk]] hclk]]

# Stitching
# Each SI takes the previous flop's QN. The RTL ties scan_out low and leaves
# scan_in unread, so the tie is dropped here.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Written by flow/scripts/scan_stitch.tcl. Per chain: chain, clock, length, then its flops from scan_in to scan_out."
puts $chain_file "# Every SDFH drives only QN, so each flop inverts what it shifts on."

set index 0
foreach entry $chains {
  lassign $entry domain order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $chain_file "chain $index $domain [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts "Scan: chain $index on $domain, [llength $order] flops"
  incr index
}
close $chain_file

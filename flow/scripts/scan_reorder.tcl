# Scan chains reordered by clock-tree leaf after the tree

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_clocks {clk clk clk clk clk clk clk hclk}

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

# Synchroniser first stages take D straight from a register of the other
# domain, or from rst_n, through buffers and inverters only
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

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan inputs and scan_out ports fed by a net
# Placement's repair may have buffered a hop, so buffers are followed. An
# inverter would flip the chain's parity and is an error.
proc scan_loads {net} {
  set inputs {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend inputs $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [scan_loads $output] more_inputs more_ports
        lappend inputs {*}$more_inputs
        lappend ports {*}$more_ports
      }
    } elseif {[regexp {^INV} $master] && [scan_reaches_si [[$inst findITerm Y] getNet]]} {
      error "scan net [$net getName] passes the inverter [$inst getName]"
    }
  }
  return [list $inputs $ports]
}

proc scan_reaches_si {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

# Chain from scan_in[index] to scan_out[index], as the netlist has it
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] drives no net"
  }
  set order {}
  set seen [dict create]
  while 1 {
    lassign [scan_loads $net] inputs ports
    if {[llength $inputs] > 1} {
      error "chain $index: [$net getName] feeds [llength $inputs] scan inputs"
    }
    if {[llength $inputs] == 0} {
      if {$ports ne [list "scan_out\[$index\]"]} {
        error "chain $index ends at [$net getName], which reaches {$ports}, not scan_out\[$index\]"
      }
      return $order
    }
    set inst [[lindex $inputs 0] getInst]
    if {[dict exists $seen $inst]} {
      error "chain $index loops at [$inst getName]"
    }
    if {[llength $ports]} {
      error "chain $index: [$net getName] reaches {$ports} before its end"
    }
    dict set seen $inst 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index stops at [$inst getName], whose QN is open"
    }
  }
}

# Clock-tree leaf of a flop, the cell that drives its CLK net
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "[$inst getName] has an undriven clock"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Short open path through points {x y item} between a fixed start and end,
# by nearest neighbour and then 2-opt
proc short_path {start end points} {
  set left $points
  set path [list $start]
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set candidate [distance $here [lindex $left $index]]
      if {$candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    set here [lindex $left $best]
    lappend path $here
    set left [lreplace $left $best $best]
  }
  lappend path $end

  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set before [expr {[distance [lindex $path $i] [lindex $path [expr {$i + 1}]]] + [distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $path $i] [lindex $path $j]] + [distance [lindex $path [expr {$i + 1}]] [lindex $path [expr {$j + 1}]]]}]
        if {$after < $before} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap point [lrange $path 1 end-1] {lindex $point 2}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc point {inst} {
  return [list {*}[location $inst] $inst]
}

# New order of one chain
# The leaves are visited on a short path from the first flop's leaf to the
# last flop's. The last flop gets a group of its own, so that the path can end
# there even when it shares the first flop's leaf.
proc leaf_order {order} {
  set first [lindex $order 0]
  set final [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  set start_leaf [leaf_of $first]
  set start_group [list $first]
  if {[dict exists $groups $start_leaf]} {
    lappend start_group {*}[dict get $groups $start_leaf]
    dict unset groups $start_leaf
  }

  set leaf_points {}
  dict for {leaf members} $groups {
    lappend leaf_points [list {*}[centroid $members] $members]
  }
  set start_point [centroid $start_group]
  set end_point [location $final]
  set visits [concat [list $start_group] [short_path $start_point $end_point $leaf_points] [list [list $final]]]

  # Flops within a leaf, from where the chain enters to the next leaf
  set result [list $first]
  set here [location $first]
  for {set visit 0} {$visit < [llength $visits] - 1} {incr visit} {
    set members [lindex $visits $visit]
    if {$visit == 0} {
      set members [lrange $members 1 end]
    }
    if {![llength $members]} continue
    set next [centroid [lindex $visits [expr {$visit + 1}]]]
    set ordered [short_path [list {*}$here {}] [list {*}$next {}] [lmap inst $members {point $inst}]]
    lappend result {*}$ordered
    set here [location [lindex $ordered end]]
  }
  lappend result $final
  return $result
}

proc chain_figures {order} {
  set across 0
  set length 0
  set longest 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set inst [lindex $order $index]
    incr across [expr {[leaf_of $previous] ne [leaf_of $inst]}]
    set hop [distance [location $previous] [location $inst]]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  return [list $across $length $longest]
}

# Buffers that fed only a scan hop, left without loads by the reorder
proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Chains as stitched
set chains {}
set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set order [trace_chain $index]
  set domain [lindex $chain_clocks $index]
  foreach inst $order {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $domain} {
      error "chain $index on $domain holds [$inst getName], clocked from $root"
    }
  }
  lappend chains $order
}
set chained [tcl::mathop::+ {*}[lmap order $chains {llength $order}]]
if {$chained != $scan_flops} {
  error "the chains hold $chained flops, the design has $scan_flops scan flops"
}

# Reorder and stitch
# A scan hop has no logic, so a hop between two leaves fails hold by their
# skew, and the chain visits its flops leaf by leaf. It keeps its flops and
# both ends, so its ports, length and safe end stay as scan_stitch.tcl chose
# them. Each SI takes the previous flop's QN, as there.
set new_chains {}
set old_nets {}
set total_before {0 0}
set total_after {0 0}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set order [lindex $chains $index]
  set new_order [leaf_order $order]
  if {[lsort $new_order] ne [lsort $order]} {
    error "chain $index: the reorder lost or repeated flops"
  }
  lassign [chain_figures $order] across_before length_before longest_before
  lassign [chain_figures $new_order] across_after length_after longest_after
  set leaves [llength [lsort -unique [lmap inst $order {leaf_of $inst}]]]

  for {set position 1} {$position < [llength $new_order]} {incr position} {
    set source [output_net [lindex $new_order [expr {$position - 1}]]]
    set scan_input [[lindex $new_order $position] findITerm SI]
    set net [$scan_input getNet]
    if {$net eq $source} continue
    if {$net ne "NULL"} {
      lappend old_nets $net
      $scan_input disconnect
    }
    $scan_input connect $source
  }
  lappend new_chains $new_order
  puts [format "Scan reorder: chain %d on %s, %d flops on %d leaves, hops between leaves %d to %d, hop length %.0f to %.0f um, longest hop %.1f to %.1f um" \
    $index [lindex $chain_clocks $index] [llength $order] $leaves $across_before $across_after \
    [expr {double($length_before) / $units}] [expr {double($length_after) / $units}] \
    [expr {double($longest_before) / $units}] [expr {double($longest_after) / $units}]]
  set total_before [list [expr {[lindex $total_before 0] + $across_before}] [expr {[lindex $total_before 1] + $length_before}]]
  set total_after [list [expr {[lindex $total_after 0] + $across_after}] [expr {[lindex $total_after 1] + $length_after}]]
}
set removed [remove_dead_buffers [lsort -unique $old_nets]]
puts [format "Scan reorder: hops between leaves %d to %d, hop length %.0f to %.0f um, %d scan buffers removed" \
  [lindex $total_before 0] [lindex $total_after 0] \
  [expr {double([lindex $total_before 1]) / $units}] [expr {double([lindex $total_after 1]) / $units}] $removed]

# The netlist must now hold exactly the new chains, with the old ends
for {set index 0} {$index < [llength $chains]} {incr index} {
  set old [lindex $chains $index]
  set new [lindex $new_chains $index]
  set traced [trace_chain $index]
  if {$traced ne $new} {
    error "chain $index as traced differs from its new order"
  }
  if {[llength $traced] != [llength $old]} {
    error "chain $index has [llength $traced] flops, it had [llength $old]"
  }
  if {[lindex $traced 0] ne [lindex $old 0] || [lindex $traced end] ne [lindex $old end]} {
    error "chain $index changed its ends"
  }
  if {[first_stage [lindex $traced end] [lindex $chain_clocks $index]]} {
    error "chain $index ends on the synchroniser first stage [[lindex $traced end] getName]"
  }
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Written by flow/scripts/scan_reorder.tcl after the clock tree. Per chain: chain, clock, length, then its flops from scan_in to scan_out."
puts $chain_file "# Every SDFH drives only QN, so each flop inverts what it shifts on."
for {set index 0} {$index < [llength $new_chains]} {incr index} {
  set order [lindex $new_chains $index]
  puts $chain_file "chain $index [lindex $chain_clocks $index] [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file

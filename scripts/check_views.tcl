# Hand-off views read back: the database's side, or the netlist in sta

set step $::env(CHECK_STEP)
set check_output [open $::env(CHECK_OUTPUT) w]

proc record {args} {
  puts $::check_output [join $args \t]
}

foreach library $::env(CHECK_LIBRARIES) {
  read_liberty $library
}

switch $step {
  database {
    read_db $::env(CHECK_DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    proc microns {box} {
      set scale [expr {double($::dbu)}]
      return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
    }

    # Outline, ports and macros
    record die {*}[microns [$block getDieArea]]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          record bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
            [[$box getTechLayer] getName] {*}[microns $box]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        record macro [[$inst getMaster] getName] [$inst getName] {*}[microns [$inst getBBox]]
      }
    }

    # Supply mesh above the signal layers
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} continue
          set layer [[$sbox getTechLayer] getName]
          if {$layer in {M8 M9}} {
            record special [$net getName] $layer {*}[microns $sbox]
          }
        }
      }
    }

    # Constraints as the timing model reads them
    # The flow SDC with SIGNOFF_MODE unset, as for write_timing_model, but
    # its driving cells are ignored here by a stand-in command rather than by
    # editing the file, so that the two do not share a filter. The stand-ins
    # for set_load and set_input_delay only note each port's load and clock.
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    rename set_load sdc_set_load
    proc set_load {args} {
      set value [lindex $args end-1]
      foreach port [lindex $args end] {
        record load [get_full_name $port] $value
      }
      sdc_set_load {*}$args
    }
    rename set_input_delay sdc_set_input_delay
    proc set_input_delay {args} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      foreach port [lindex $args end] {
        lappend ::input_clocks([get_full_name $port]) $clock
      }
      sdc_set_input_delay {*}$args
    }
    read_sdc $::env(CHECK_SDC)
    foreach command {set_driving_cell set_load set_input_delay} {
      rename $command {}
      rename sdc_$command $command
    }

    foreach clock [all_clocks] {
      record clock [get_name $clock] [get_property $clock period]
    }

    # Port timing against each clock edge at the block's own pin
    # Every input is given a delay of zero on its own clock, so its slack is
    # the room that the port leaves in the cycle. Uncertainty is the top's
    # and is taken out.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set clocks {}
      if {[info exists ::input_clocks($name)]} {
        set clocks [lsort -unique $::input_clocks($name)]
      }
      lappend inputs [list $port $name $clocks]
    }
    foreach entry $inputs {
      lassign $entry port name clocks
      set first 1
      foreach clock $clocks {
        if {$first} {
          set_input_delay 0 -clock $clock $port
        } else {
          set_input_delay 0 -clock $clock -add_delay $port
        }
        set first 0
      }
    }
    set_clock_uncertainty 0 [all_clocks]

    proc port_timing {derate} {
      foreach entry $::inputs {
        lassign $entry port name clocks
        if {![llength $clocks]} {
          record input $name - $derate
          continue
        }
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend values [get_property $port $property]
        }

        # A port without any path reads a slack of exactly zero
        if {[lsort -unique $values] eq "0.000000"} {
          if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
            record input $name - $derate [sta::pin_case_logic_value [sta::get_port_pin $port]]
            continue
          }
        }
        foreach clock $clocks {
          record input $name $clock $derate {*}$values
        }
      }
      foreach port [all_outputs] {
        with_output_to_variable text [list report_arrival $port]
        record output [get_full_name $port] $derate [string map [list \n |] [string trim $text]]
      }
      with_output_to_variable text { report_clock_latency }
      record latency $derate [string map [list \n |] $text]
    }

    port_timing signoff
    unset_timing_derate
    port_timing none
  }

  netlist {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
    foreach port [get_ports *] {
      record port [get_full_name $port] [get_property $port direction]
    }
    read_spef $::env(CHECK_SPEF)
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    record annotation [string map [list \n |] $text]

    # Drivers without parasitics, each with its number of loads
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      set loads 0
      if {[llength $net]} {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_property $pin direction] eq "input"} {
            incr loads
          }
        }
      }
      record unannotated $name $loads
    }

    # One mode's SDC on the netlist, as the SoC reads it
    set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
    read_sdc $::env(CHECK_MODE_SDC)
    foreach clock [all_clocks] {
      record clock [get_name $clock] [get_property $clock period]
    }
    with_output_to_variable setup { report_worst_slack -max }
    with_output_to_variable hold { report_worst_slack -min }
    record worst $::env(CHECK_MODE) [string trim $setup] [string trim $hold]
  }

  default {
    error "unknown step '$step'"
  }
}

record end
close $check_output

# Hand-off views of the final database, one view a session

set view $::env(VIEW)
set database $::env(VIEW_DATABASE)
set output $::env(VIEW_OUTPUT)
set partial $output.partial
set started [clock seconds]

# Libraries of one corner
# A session holds one corner only. With several loaded, the fast model gets
# the slow clock-to-output and hides hold at the top.
if {$view in {lib sdc}} {
  set libraries $::env(VIEW_LIBRARIES)
  if {![llength $libraries]} {
    error "no Liberty files given for the $view view"
  }
  foreach library $libraries {
    read_liberty $library
  }
}

read_db $database
set block [ord::get_db_block]
set design [$block getName]
set notes {}

switch $view {
  lef {
    # Abstract
    # The block's cells and wires take M1 to M7, so those layers are blocked
    # whole. M8 and M9 carry only the supply mesh, whose M9 straps are the
    # supply pins, and there the exact shapes are kept, so that the SoC can
    # route over the block between the straps.
    set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
    set open_layers {M8 M9}
    set exact $output.exact
    write_abstract_lef $exact
    write_abstract_lef -bloat_occupied_layers $partial

    # Shapes on the open layers, from the exact abstract
    set pin_shapes {}
    set obstructions {}
    set section ""
    set layer ""
    set input [open $exact]
    while {[gets $input line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PIN { set section pin }
        OBS { set section obs }
        END { if {$section eq "obs" || [lindex $words 1] ne ""} { set section "" } }
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {$layer ni $open_layers} continue
          set box [lrange $words 1 4]
          if {$section eq "pin"} {
            lappend pin_shapes [list $layer $box]
          } elseif {$section eq "obs"} {
            lappend obstructions [list $layer $box]
          }
        }
        POLYGON {
          if {$layer in $open_layers} {
            error "polygon on $layer in the abstract, which the merge does not handle: $line"
          }
        }
      }
    }
    close $input
    file delete $exact

    # Open layers into the blocked abstract
    # A supply strap is written both as pin and as obstruction, and the
    # obstruction copy is dropped, so that the strap stays reachable.
    set input [open $partial]
    set text [read $input]
    close $input
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [format "%s %s %s %s" \
      [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set merged {}
    set section ""
    set replaced {}
    set blocked {}
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set section obs
      } elseif {[lindex $words 0] eq "END" && $section eq "obs"} {
        set section ""

        # A layer that the database does not occupy yet (before routing) gets
        # no bloated shape, but the SoC must keep off it all the same.
        foreach layer $blocked_layers {
          if {$layer ni $blocked} {
            lappend merged "    LAYER $layer ;" "     RECT  $outline ;"
          }
        }
      }
      if {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
        if {$layer in $blocked_layers} {
          lappend blocked $layer
        }
        if {$layer in $open_layers} continue
      }
      if {$section eq "obs" && [lindex $words 0] eq "RECT" && $layer in $open_layers} {
        if {$layer in $replaced} {
          error "more than one bloated shape on $layer"
        }
        lappend replaced $layer
        set boxes {}
        foreach shape $obstructions {
          lassign $shape shape_layer box
          if {$shape_layer ne $layer || [list $layer $box] in $pin_shapes} continue
          lappend boxes "     RECT  $box ;"
        }
        if {[llength $boxes]} {
          lappend merged "    LAYER $layer ;" {*}$boxes
        }
        continue
      }
      lappend merged $line
    }
    foreach layer $open_layers {
      if {$layer ni $replaced} {
        error "no bloated shape on $layer: the abstract has nothing there, or its format changed"
      }
    }
    set handle [open $partial w]
    puts -nonewline $handle [join $merged \n]
    close $handle
    set comment "# %s"
    lappend notes \
      "The SRAM macros are the kit's fakeram abstracts, whose layout is empty." \
      "M1 to M7 are blocked over the whole outline, so no pin or blockage here depends on it."
  }

  spef {
    # Extraction
    # The rules file holds a single model, so both corners use index 0 and
    # their SPEFs differ only in name.
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      error "$unrouted nets of $design have no routing, so extraction would miss their wires"
    }
    if {![file isfile $::env(RCX_RULES)]} {
      error "no extraction rules at '$::env(RCX_RULES)'"
    }
    define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $partial
    set comment ""
  }

  lib {
    # Constraints without drivers and loads
    # write_timing_model counts the clock port's driving cell into every arc
    # (up to 19 ps of clock-to-output at SS), which would show the top better
    # hold than flat timing does. It also adds the SDC's output load to the
    # load that each table is indexed by, which put run v4's clock-to-output
    # 13 ps late at a 5 fF load. The model is written from a copy of the
    # constraints without either.
    set sdc_input [open $::env(VIEW_SDC)]
    set lines [split [read $sdc_input] \n]
    close $sdc_input
    set kept {}
    set dropped {}
    foreach line $lines {
      if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
        if {[string index [string trimright $line] end] eq "\\"} {
          error "$command continues on the next line, which the filter does not handle: $line"
        }
        lappend dropped $command
        continue
      }
      lappend kept $line
    }
    foreach command {set_driving_cell set_load} {
      if {$command ni $dropped} {
        error "no $command line in $::env(VIEW_SDC), so the filter can no longer be trusted"
      }
    }
    set model_sdc [file join $::env(VIEW_WORK) [file rootname [file tail $output]]_model.sdc]
    set handle [open $model_sdc w]
    puts $handle "# Generated by scripts/write_views.tcl from [file tail $::env(VIEW_SDC)] without set_driving_cell and set_load"
    puts -nonewline $handle [join $kept \n]
    close $handle

    # Timing model
    # scan_en stays free, as in the flow, so that the model keeps its arcs and
    # the top can time it in each of its modes. test_mode is held at 0.
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $partial
    set input [open $partial]
    set model [read $input]
    close $input

    # First and last character of a pin's group in the model
    proc pin_group {model name} {
      set start [string first "pin(\"$name\")" $model]
      if {$start < 0} {
        error "no pin $name in the model"
      }
      set depth 0
      set end [string first "\{" $model $start]
      while {1} {
        set end [lindex [regexp -start [expr {$end + 1}] -indices -inline {[{}]} $model] 0 0]
        if {[string index $model $end] eq "\{"} {
          incr depth
        } elseif {$depth == 0} {
          return [list $start $end]
        } else {
          incr depth -1
        }
      }
    }

    # Supply pins as pg_pin
    # The writer lists VDD and VSS as plain inputs without arcs, which the
    # SoC's tools would take for signals to be driven.
    if {![regexp -line {^\s*nom_voltage\s*:\s*([.0-9]+)} $model -> voltage]} {
      error "no nominal voltage in the model"
    }
    set voltage_maps {}
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set name [$bterm getName]
      lassign [pin_group $model $name] start end
      set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
      set model [string replace $model $start $end \
        "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"]
      lappend voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    }
    if {![regsub -line {^(\s*voltage_unit\s*:.*)$} $model "\\1\n[join $voltage_maps \n]" model]} {
      error "no voltage unit in the model to put the voltage maps after"
    }

    # Output tables on the load outside the block
    # The writer indexes each output's tables by the driver's whole load, so
    # the block's own wire and pins on that net drop out of them (run v4's
    # scan_out[4] came out 63 ps early at SS). Each table is read again at its
    # index plus that capacitance, so that the index is the SoC's load alone.
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set net [[[$block findBTerm $name] getNet] getName]
      with_output_to_variable text [list report_net -digits 6 $net]
      if {![regexp {Total capacitance: ([.0-9eE+]+)(?:-([.0-9eE+]+))?} $text -> internal upper]} {
        error "no capacitance for the net of output $name: $text"
      }
      if {$upper ne ""} {
        set internal [expr {max($internal, $upper)}]
      }
      lassign [pin_group $model $name] start end
      set pin_text [string range $model $start $end]
      set tables [regexp -all -inline {(?:cell|rise|fall)_(?:rise|fall|transition)\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} $pin_text]
      if {![llength $tables]} {
        error "no output tables for $name in the model"
      }
      foreach {table index_text values_text} $tables {
        set index [regexp -all -inline {[-+.0-9eE]+} $index_text]
        set values [regexp -all -inline {[-+.0-9eE]+} $values_text]
        set shifted {}
        foreach load $index {
          set load [expr {$load + $internal}]
          set position 1
          while {$position < [llength $index] - 1 && $load > [lindex $index $position]} {
            incr position
          }
          set low [lindex $index [expr {$position - 1}]]
          set high [lindex $index $position]
          set below [lindex $values [expr {$position - 1}]]
          set above [lindex $values $position]
          lappend shifted [format %.5f [expr {$below + ($load - $low) / ($high - $low) * ($above - $below)}]]
        }
        set new_table [string map [list $values_text [join $shifted ,]] $table]
        set pin_text [string map [list $table $new_table] $pin_text]
      }
      set model [string replace $model $start $end $pin_text]
    }

    # The writer leaves the cell's area without its semicolon, which Liberty
    # readers other than OpenSTA may refuse.
    regsub -line {^(\s*area : [-+.0-9eE]+)\s*$} $model {\1;} model
    if {[regexp -line {^\s*area\s*:[^;]*$} $model line]} {
      error "area line the repair does not handle: $line"
    }
    set handle [open $partial w]
    puts -nonewline $handle $model
    close $handle
    set comment "/* %s */"
    lappend notes \
      "Estimate: the SRAM macros have typical timing only, which is used at $::env(VIEW_CORNER) too." \
      "No timing derate and no clock uncertainty are inside (Salalah-PC integration notes, section Timing models)."
  }

  sdc {
    # Constraints of one mode, as sign-off reads them
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp $partial
    set comment "# %s"
    lappend notes "Mode $::env(VIEW_MODE), timed at the slow corner."
  }

  netlist {
    # Netlist without fill, tap and decap
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $partial
    set comment "// %s"
  }

  default {
    error "unknown view '$view'"
  }
}

# Source lines, then the view in place
# A SPEF file must open with its own header, so it gets no source line.
if {$comment eq ""} {
  file rename -force $partial $output
} else {
  set input [open $partial]
  set handle [open $output w]
  puts $handle [format $comment "Generated by make views (scripts/write_views.tcl) from [file tail $database]"]
  foreach note $notes {
    puts $handle [format $comment $note]
  }
  fcopy $input $handle
  close $input
  close $handle
  file delete $partial
}
puts "Wrote $output in [expr {[clock seconds] - $started}] s"

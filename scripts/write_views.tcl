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

switch $view {
  lef {
    # Abstract
    # The block routes on M2 to M7, so those layers are blocked whole. M8 and
    # M9 carry only the supply mesh, whose M9 straps are the supply pins, and
    # there the exact shapes are kept, so that the SoC can route over the
    # block between the straps.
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
    set merged {}
    set section ""
    set replaced {}
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set section obs
      } elseif {[lindex $words 0] eq "END" && $section eq "obs"} {
        set section ""
      }
      if {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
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
    # Constraints without drivers
    # write_timing_model counts the clock port's driving cell into every arc
    # (up to 19 ps of clock-to-output at SS), which would show the top better
    # hold than flat timing does. The model is written from a copy of the
    # constraints without it.
    set sdc_input [open $::env(VIEW_SDC)]
    set lines [split [read $sdc_input] \n]
    close $sdc_input
    set kept {}
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
          error "set_driving_cell continues on the next line, which the filter does not handle: $line"
        }
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$dropped} {
      error "no set_driving_cell line in $::env(VIEW_SDC), so the filter can no longer be trusted"
    }
    set no_driver [file join $::env(VIEW_WORK) [file rootname [file tail $output]]_no_driver.sdc]
    set handle [open $no_driver w]
    puts $handle "# Generated by scripts/write_views.tcl from [file tail $::env(VIEW_SDC)] without set_driving_cell"
    puts -nonewline $handle [join $kept \n]
    close $handle

    # Timing model
    # scan_en stays free, as in the flow, so that the model keeps its arcs and
    # the top can time it in each of its modes. test_mode is held at 0.
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $no_driver
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $partial
    set comment "/* %s */"
  }

  sdc {
    # Constraints of mode func, as sign-off reads them
    set ::env(SIGNOFF_MODE) func
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp $partial
    set comment "# %s"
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

# Source line, then the view in place
# A SPEF file must open with its own header, so it gets no source line.
if {$comment eq ""} {
  file rename -force $partial $output
} else {
  set input [open $partial]
  set handle [open $output w]
  puts $handle [format $comment "Generated by scripts/write_views.tcl from [file tail $database]"]
  fcopy $input $handle
  close $input
  close $handle
  file delete $partial
}
puts "Wrote $output in [expr {[clock seconds] - $started}] s"

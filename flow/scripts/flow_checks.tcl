# Checks that stop the flow: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

# Constraints
# Read afresh in the mode asked for, once the chains are stitched. Any
# warning while the file is read, such as a name that matches nothing, counts
# as an error.
if {[info exists ::env(CHECK_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  rename sta::sta_warn sta::sta_warn_as_warning
  proc sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  if {[catch {read_sdc $::env(PROJECT_SDC)} message]} {
    fail "constraints ($::env(CHECK_MODE)): $message"
  }
  rename sta::sta_warn {}
  rename sta::sta_warn_as_warning sta::sta_warn

  # OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
  # shift every gated register would show as unclocked here. scan_en floats
  # for this check instead, and sign-off times the gated registers itself.
  if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic in $::env(CHECK_MODE)"
  }
}

# Macros
# Each is fixed, inside the core, on the site and row grid, and overlaps no
# other macro.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin is on VDD or VSS, and both nets pass the grid check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures} {
  error "$failures flow checks failed on $::env(CHECK_DATABASE)"
}
puts "Flow checks passed on $::env(CHECK_DATABASE)"

# Before the clock tree
# The platform estimates clock wires at M2's resistance. The tree is routed on
# M5 and above, so it is sized with M5's.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, which reaches them well
# before the registers that drive their inputs. Their clock pins are taken off
# the tree here, and post_cts.tcl hangs each one on the leaf net nearest to it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 10} {
  error "expected 10 SRAM clock pins (six RAMs, two register files with two), found [llength $::sram_clock_pins]"
}

# Clock tree preparation

# Estimate clock wires on M5
# The platform gives clock wires the resistance of the lowest layers, which
# makes the tree builder add buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked far
# from the registers that they talk to. They go back onto leaf buffers of the
# register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pin [expr {[info exists ::env(MACRO_CLOCK_PIN)] ? $::env(MACRO_CLOCK_PIN) : "clk"}]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 961 "clock tree: [llength $::macro_clock_pins] macro clock pins taken off for the tree"

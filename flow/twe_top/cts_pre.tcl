# Top clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the walker and SRAM clock pins off the clock net
# The tree builder then clocks only the top's registers, and the trunk is
# added after it. The SRAMs go back onto leaves of the register tree, and
# the walkers onto branches of the trunk.
set block [ord::get_db_block]
set macro_clock_pin $::env(MACRO_CLOCK_PIN)
set ::top_walker_clock_pins {}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq "twe_walker"} {
    lappend ::top_walker_clock_pins [$inst getName]
  } else {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  }
  $iterm disconnect
}
utl::info FLW 981 "clock tree: [llength $::top_walker_clock_pins] walker and [llength $::macro_clock_pins] SRAM clock pins taken off"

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

# Give the vertical channel's registers a tap of their own
# Built from the corner, the register tree reached them only over long wires,
# centred itself on the channel crossing and left the band's north end 100 ps
# late. Their tap stands at the crossing of the channels, so the tree builder
# gives them a branch of their own, and the trunk's east branch drives the tap
# after the tree is built.
set walker_xs {}
set walker_ys {}
foreach name $::top_walker_clock_pins {
  set box [[[$block findInst $name] findITerm $macro_clock_pin] getBBox]
  lappend walker_xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend walker_ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channel_x [expr {[tcl::mathfunc::max {*}$walker_xs] - 2 * $::env(TRUNK_PIN_GAP)}]
set channel_y [expr {([tcl::mathfunc::min {*}$walker_ys] + [tcl::mathfunc::max {*}$walker_ys]) / 2}]
set clock_net [[$block findBTerm clk] getNet]
set ::channel_sink_names {}
set channel_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $channel_x - 2 * $::env(TRUNK_PIN_GAP) || abs($y - $channel_y) <= 6.0} continue
  lappend channel_sinks $iterm
  lappend ::channel_sink_names [$iterm getName]
}
set ::channel_tap_name ""
if {[llength $channel_sinks] > 0} {
  set ::channel_tap_name clk_channel_tap
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_BUFFER)] $::channel_tap_name]
  set tap_net [odb::dbNet_create $block ${::channel_tap_name}_net]
  $tap_net setSigType CLOCK
  foreach iterm $channel_sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [ord::microns_to_dbu $channel_x] [ord::microns_to_dbu $channel_y]
  $tap setPlacementStatus PLACED
}
utl::info FLW 989 [format "clock tree: %d registers of the vertical channel on a tap at (%.1f, %.1f) um" \
  [llength $channel_sinks] $channel_x $channel_y]

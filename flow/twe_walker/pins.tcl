# Walker pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer M4]
set track_pitch [ord::dbu_to_microns [$pin_layer getPitch]]

# Order the interfaces from the south end of the west edge
set interface_order {clk rst_n scan_en test_mode scan_in scan_out bist ctl doc ps ld}
proc pin_rank {order name} {
  regexp {^([a-z]+)(_[a-z_]+)?(\[([0-9]+)\])?$} $name -> head tail -> bit
  set group [lsearch -exact $order $head$tail]
  if {$group < 0} {
    set group [lsearch -exact $order $head]
  }
  if {$group < 0} {
    utl::error FLW 911 "pins: port $name belongs to no interface"
  }
  if {$bit eq ""} {
    set bit 0
  }
  return [list $group $head$tail $bit]
}

# Collect signal ports in that order
set ranked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ranked [list {*}[pin_rank $interface_order [$bterm getName]] [$bterm getName]]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

# Spread the pins evenly on the west edge, clk lowest
set lowest [expr {[ord::dbu_to_microns [$die yMin]] + 2.0}]
set highest [expr {[ord::dbu_to_microns [$die yMax]] - 2.0}]
set spacing [expr {($highest - $lowest) / ([llength $ranked] - 1)}]
set spacing [expr {floor($spacing / $track_pitch) * $track_pitch}]
set x [ord::dbu_to_microns [$die xMin]]
set y $lowest
foreach entry $ranked {
  place_pin -pin_name [lindex $entry 3] -layer M4 -location [list $x $y] \
    -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $spacing}]
}
utl::info FLW 912 "pins: [llength $ranked] pins on the west edge, $spacing um apart"

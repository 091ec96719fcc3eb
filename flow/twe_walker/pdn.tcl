# Walker power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the band and the pair channels from the placed banks
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_bottom $core_bottom
set band_top [ord::dbu_to_microns [$core yMax]]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$low < $core_middle} {
    set band_bottom [expr {max($band_bottom, $high)}]
  } else {
    set band_top [expr {min($band_top, $low)}]
  }
  dict lappend rows $low [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Find the channels between neighbouring banks of each row
set channels {}
dict for {low banks} $rows {
  set banks [lsort -real -index 0 $banks]
  for {set index 1} {$index < [llength $banks]} {incr index} {
    set left [lindex $banks [expr {$index - 1}] 1]
    set right [lindex $banks $index 0]
    if {$right - $left <= $::env(BANK_CHANNEL_MAX)} {
      lappend channels [list $left $right]
    }
  }
}
set channels [lsort -unique $channels]

# Standard cell grid
set strap_pitch 5.4
set m5_offset 0.3
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7

# Place a second strap midway between each pair of straps
proc midway_straps {layer width spacing offset pitch from to} {
  set first [expr {int(ceil(($from - $offset - $pitch / 2) / $pitch))}]
  set last [expr {int(floor(($to - $offset - $pitch / 2) / $pitch))}]
  if {$last < $first} {
    return
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$offset + $pitch / 2 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
}

# Double the M6 straps across the band
# The window, rotator and comparators toggle every cycle there, beside banks
# that block the lower layers.
midway_straps M6 0.288 0.096 $m6_offset $strap_pitch \
  [expr {$band_bottom - $core_bottom}] [expr {$band_top - $core_bottom}]

# Double the M5 straps in each channel between banks
# The window registers fill the pair channels, and clock leaves and logic fill
# the channels between pairs, where a leaf had the walker's worst drop.
foreach channel $channels {
  lassign $channel left right
  midway_straps M5 0.12 0.072 $m5_offset $strap_pitch [expr {$left - $core_left}] [expr {$right - $core_left}]
}

# Vias between the layers
# V6 cuts are set 78 nm apart because the default array breaks the cut spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

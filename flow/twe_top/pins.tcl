# Top pin placement

source [file join [file dirname [info script]] geometry.tcl]

# Spread pins evenly along an edge, in the order given
proc spread_pins {names layer edge start end} {
  upvar block_height block_height
  set step [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $step / 2}]
  foreach name $names {
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $position $block_height] \
        -pin_size {0.024 0.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place the stream and score pins at the top of the band
set north [concat \
  [bus_bits s_axis_tdata 64] s_axis_tvalid s_axis_tlast s_axis_tready \
  score_valid score_ready [bus_bits score_tag 8] [bus_bits score_value 32]]
puts "Place [llength $north] stream and score pins on the north edge"
spread_pins $north M5 north [expr {$core_margin + 0.5}] [expr {$band_right - 0.5}]

# Place the clock at the southwest corner
puts "Place clk at the southwest corner"
place_pin -pin_name clk -layer M4 -location {0 1.0} -pin_size {0.2 0.024} -force_to_die_boundary

# Place the resets, test pins and register port below the macros
set west [concat \
  rst_n test_mode scan_en [bus_bits scan_in 20] [bus_bits scan_out 20] \
  cfg_clk cfg_rst_n cfg_req cfg_we [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32] \
  cfg_ack [bus_bits cfg_rdata 32]]
puts "Place [llength $west] reset, test and register port pins on the west edge"
spread_pins $west M4 west [expr {$core_margin + 2.0}] [expr {$score_y - $::env(MACRO_HALO)}]

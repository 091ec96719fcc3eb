# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Chain ports, lowest bit first
proc port_bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}
set scan_inputs [expr {[info exists ::env(SCAN_IN_PORTS)] ? $::env(SCAN_IN_PORTS) : [port_bits $block {scan_in\[*\]}]}]
set scan_outputs [expr {[info exists ::env(SCAN_OUT_PORTS)] ? $::env(SCAN_OUT_PORTS) : [port_bits $block {scan_out\[*\]}]}]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  utl::error FLW 931 "scan stitch: $chains scan inputs against [llength $scan_outputs] scan outputs"
}
set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {*sync_stage1*}}]
set port_buffer [$db findMaster [expr {[info exists ::env(SCAN_PORT_BUFFER)] ? $::env(SCAN_PORT_BUFFER) : "BUFx4_ASAP7_75t_R"}]]
set lockup_latch [$db findMaster [expr {[info exists ::env(SCAN_LOCKUP_LATCH)] ? $::env(SCAN_LOCKUP_LATCH) : "DLLx1_ASAP7_75t_R"}]]
if {$port_buffer eq "NULL" || $lockup_latch eq "NULL"} {
  utl::error FLW 932 "scan stitch: port buffer or lockup latch master not found"
}

# Follow a clock pin back through buffers, inverters and clock gates to its source
array set clock_of_net {}
proc clock_source {net} {
  global clock_of_net
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    if {[info exists clock_of_net([$net getId])]} {
      set source $clock_of_net([$net getId])
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set source [$net getName]
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set gate_clock [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set source [$inst getName]
      break
    }
  }
  if {$depth == 64} {
    set source "unclocked"
  }
  set clock_of_net([$start getId]) $source
  return $source
}

# Collect the scan flops by clock source
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend flops_by_clock $source [list $x $y $inst]
  incr flop_count
}
if {$flop_count < $chains} {
  utl::error FLW 933 "scan stitch: $flop_count scan flops for $chains chains"
}
foreach source [dict keys $flops_by_clock] {
  utl::info FLW 934 "scan stitch: [llength [dict get $flops_by_clock $source]] flops clocked from $source"
}

# Split a list into parts whose sizes differ by at most one
proc split_even {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Order the flops of one clock as a serpentine in horizontal bands, one band a chain
# Each band is cut into an even number of strips of about the height that
# balances the step along a strip against the step across it, so that a
# band starts and ends on the side of the scan pins.
set core_width [ord::dbu_to_microns [$core dx]]
set core_middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set first_pin [lindex [[$block findBTerm [lindex $scan_inputs 0]] getBPins] 0]
set start_west [expr {$first_pin eq "NULL" || [ord::dbu_to_microns [[$first_pin getBBox] xMin]] <= $core_middle}]
proc serpentine {flops bands core_width start_west} {
  set order {}
  foreach band [split_even [lsort -real -index 1 $flops] $bands] {
    if {[llength $band] == 0} {
      continue
    }
    set height [expr {max(0.27, [lindex $band end 1] - [lindex $band 0 1])}]
    set density [expr {[llength $band] / ($core_width * $height)}]
    set strip_height [expr {sqrt(3.0 / $density)}]
    set strips [expr {max(2, 2 * int(round($height / $strip_height / 2.0)))}]
    set strips [expr {min($strips, 2 * max(1, [llength $band] / 2))}]
    set index 0
    foreach strip [split_even $band $strips] {
      set eastward [expr {($index % 2 == 0) == $start_west}]
      set sorted [lsort -real -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] $strip]
      lappend order {*}$sorted
      incr index
    }
  }
  return $order
}

# Concatenate the clocks, the largest first, and cut into balanced chains
set order {}
set clock_names [lsort -command {apply {{a b} {
  upvar flops_by_clock groups
  set difference [expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}]
  expr {$difference != 0 ? $difference : [string compare $a $b]}
}}} [dict keys $flops_by_clock]]
foreach source $clock_names {
  set flops [dict get $flops_by_clock $source]
  set bands [expr {max(1, int(round(double($chains) * [llength $flops] / $flop_count)))}]
  foreach entry [serpentine $flops $bands $core_width $start_west] {
    lappend order [list {*}$entry $source]
  }
}
set chain_lists [split_even $order $chains]

# Keep a synchronizer's first stage off the end of a chain
proc is_sync_first {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap >= 0 && [is_sync_first [lindex $members $swap 2] $sync_patterns]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 935 "scan stitch: chain $chain holds only synchronizer first stages"
  }
  if {$swap != $last} {
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap]
    lappend members $moved
    lset chain_lists $chain $members
    utl::info FLW 936 "scan stitch: chain $chain moved [[lindex $moved 2] getName] to its end"
  }
}

# Give an output pin a net, creating one if it floats
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove cells that drive nothing, back to their drivers
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $net
    }
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 937 "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach driver $drivers {
      remove_dangling $driver
    }
  }
}

# Place a new cell and leave it to legalization
proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
proc pin_center {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc core_point {core x y} {
  set x [expr {max([ord::dbu_to_microns [$core xMin]], min([ord::dbu_to_microns [$core xMax]] - 1.0, $x))}]
  set y [expr {max([ord::dbu_to_microns [$core yMin]], min([ord::dbu_to_microns [$core yMax]] - 0.27, $y))}]
  return [list $x $y]
}

# Stitch each chain
set chain_file_rows {}
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set in_port [lindex $scan_inputs $chain]
  set out_port [lindex $scan_outputs $chain]

  # Buffer the scan input beside its pin
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain${chain}_in]
  [$buffer findITerm Y] connect $previous
  place_near $buffer {*}[core_point $core {*}[pin_center $block $in_port]]

  # Link every flop to the one before it, with a latch where the clock changes
  set previous_source ""
  set previous_inst ""
  set latches 0
  set length 0
  set position 0
  set wire 0.0
  set previous_xy [pin_center $block $in_port]
  foreach entry $members {
    lassign $entry x y inst source
    if {$previous_source ne "" && $source ne $previous_source} {
      set latch [odb::dbInst_create $block $lockup_latch scan_lockup_${chain}_$latches]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_chain${chain}_lockup_$latches]
      [$latch findITerm Q] connect $previous
      place_near $latch {*}[core_point $core [expr {($x + [lindex $previous_xy 0]) / 2}] \
        [expr {($y + [lindex $previous_xy 1]) / 2}]]
      lappend chain_file_rows [list $chain $position [$latch getName] [$lockup_latch getName] $previous_source]
      incr position
      incr latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN scan_chain${chain}_qn_$length]
    set wire [expr {$wire + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
    set previous_xy [list $x $y]
    lappend chain_file_rows [list $chain $position [$inst getName] [[$inst getMaster] getName] $source]
    set previous_source $source
    set previous_inst $inst
    incr position
    incr length
  }

  # Drive the scan output from a buffer beside its pin, in place of the tie
  set out_net [[$block findBTerm $out_port] getNet]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_dangling $driver
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_near $buffer {*}[core_point $core {*}[pin_center $block $out_port]]
  set wire [expr {$wire + abs([lindex [pin_center $block $out_port] 0] - [lindex $previous_xy 0]) + \
    abs([lindex [pin_center $block $out_port] 1] - [lindex $previous_xy 1])}]

  # A chain of SDFH flops inverts once a flop, because each SI takes the QN before it.
  set polarity [expr {$length % 2 == 0 ? "not inverted" : "inverted"}]
  lappend summary [list $chain $in_port $out_port $length $latches $polarity]
  utl::info FLW 938 [format "scan stitch: chain %d %s to %s, %d flops, %d lockup latches, %.0f um, output %s" \
    $chain $in_port $out_port $length $latches $wire $polarity]
}

# Write the chain order for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set stream [open $::env(SCAN_CHAIN_FILE) w]
  puts $stream "# Scan chains of [$block getName], generated by scan_stitch.tcl"
  puts $stream "# A bit taken from scan_in at one shift edge reaches scan_out n - 1 edges later,"
  puts $stream "# where n is the number of flops in the chain, and is inverted when n is odd."
  foreach row $summary {
    lassign $row chain in_port out_port length latches polarity
    puts $stream "# chain $chain: $in_port to $out_port, $length flops, $latches lockup latches, output $polarity"
  }
  puts $stream "# Instance names are those of the netlist, without the database's escapes."
  puts $stream [join {chain position instance cell clock} \t]
  foreach row $chain_file_rows {
    lset row 2 [string map {\\\[ \[ \\\] \]} [lindex $row 2]]
    puts $stream [join $row \t]
  }
  close $stream
  utl::info FLW 939 "scan stitch: chain order written to $::env(SCAN_CHAIN_FILE)"
}

# Top clock trunk and repair

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_buffer [$db findMaster $::env(TRUNK_BUFFER)]
set delay_buffer [$db findMaster $::env(TRUNK_DELAY_BUFFER)]
set macro_clock_pin $::env(MACRO_CLOCK_PIN)
set ::trunk_count 0

# Place a new buffer in front of a list of loads: returns the buffer
proc drive_loads {loads master x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set name clk_trunk_$::trunk_count
  incr ::trunk_count
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take out a buffer that drive_loads placed: returns the buffer it drove
proc remove_driver {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return [[lindex $loads 0] getInst]
}

# Find the centre of an instance pin in microns
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Read the span of the walker's register latency from its clock pin
# The Liberty view's max_clock_tree_path counts the SRAM clock pins, which
# stand 65 ps after the latest register, so the span comes from the routed
# walker's own registers.
set stream [open $::env(WALKER_CLOCK_SPAN)]
lassign [read $stream] walker_early walker_late
close $stream
if {![string is double -strict $walker_early] || ![string is double -strict $walker_late]} {
  utl::error FLW 982 "clock tree: no register span in $::env(WALKER_CLOCK_SPAN)"
}
utl::info FLW 983 [format "clock tree: walker registers %.1f to %.1f ps after its clock pin" $walker_early $walker_late]

# Find the root and the walker clock pins
# The root stands in the band at the west end of the horizontal channel,
# between the clock pins of walkers 0 and 2.
set west_pins {}
set east_pins {}
set pin_xs {}
foreach name $::top_walker_clock_pins {
  set iterm [[$block findInst $name] findITerm $macro_clock_pin]
  lappend pin_xs [lindex [pin_xy $iterm] 0]
}
set west_x [tcl::mathfunc::min {*}$pin_xs]
set root_ys {}
foreach name $::top_walker_clock_pins {
  set iterm [[$block findInst $name] findITerm $macro_clock_pin]
  lassign [pin_xy $iterm] x y
  if {$x - $west_x < 1.0} {
    lappend west_pins $iterm
    lappend root_ys $y
  } else {
    lappend east_pins $iterm
    set east_x $x
  }
}
set root_x [expr {$west_x - $::env(TRUNK_PIN_GAP)}]
set root_y [expr {([tcl::mathfunc::min {*}$root_ys] + [tcl::mathfunc::max {*}$root_ys]) / 2}]
set east_x [expr {$east_x - $::env(TRUNK_PIN_GAP)}]

# Find the corner where the clock enters
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([ord::dbu_to_microns [[$block getCoreArea] xMin]], [ord::dbu_to_microns [$port_box xMin]])}]
set port_y [expr {max([ord::dbu_to_microns [[$block getCoreArea] yMin]], [ord::dbu_to_microns [$port_box yMin]])}]

# Give the register tree its own branch at the corner
# The tree builder started the register tree at the clock pin, which stands
# at the corner, so the branch leaves the trunk there.
set clock_net [[$block findBTerm clk] getNet]
set register_head [drive_loads [$clock_net getITerms] $trunk_buffer $port_x $port_y]

# Put the walker clock pins back on the clock port's net
foreach iterm [concat $west_pins $east_pins] {
  $iterm connect $clock_net
}

# Drive the west walkers from the root
set west_head [drive_loads $west_pins $trunk_buffer $root_x $root_y]

# Run the east branch along the channel
set east_stages $::env(TRUNK_EAST_STAGES)
set east_head [drive_loads $east_pins $trunk_buffer $east_x $root_y]
for {set stage [expr {$east_stages - 1}]} {$stage > 0} {incr stage -1} {
  set x [expr {$root_x + ($east_x - $root_x) * $stage / $east_stages}]
  set east_head [drive_loads [list [$east_head findITerm A]] $trunk_buffer $x $root_y]
}

# Join the walker branches at the root buffer
set root [drive_loads [list [$west_head findITerm A] [$east_head findITerm A]] $trunk_buffer $root_x $root_y]

# Run the trunk from the corner up the band to the root
set trunk_stages $::env(TRUNK_STAGES)
set trunk_head $root
for {set stage [expr {$trunk_stages - 1}]} {$stage > 0} {incr stage -1} {
  set x [expr {$port_x + ($root_x - $port_x) * $stage / $trunk_stages}]
  set y [expr {$port_y + ($root_y - $port_y) * $stage / $trunk_stages}]
  set trunk_head [drive_loads [list [$trunk_head findITerm A]] $trunk_buffer $x $y]
}

# One buffer at the corner drives the walker trunk and the register branch
set port_buffer [drive_loads [list [$trunk_head findITerm A] [$register_head findITerm A]] $trunk_buffer $port_x $port_y]
utl::info FLW 984 [format "clock tree: trunk of %d buffers from the clock pin to the root at (%.1f, %.1f) um" \
  $::trunk_count $root_x $root_y]

# Drive the vertical channel's tap from the end of the east branch
set channel_tap NULL
if {$::channel_tap_name ne ""} {
  set channel_tap [$block findInst $::channel_tap_name]
  set old_nets [list [[[$channel_tap findITerm A] getNet] getName]]
  [$channel_tap findITerm A] disconnect
  [$channel_tap findITerm A] connect [[$east_head findITerm A] getNet]

  # Remove the tree's buffers that are left without loads
  set removed 0
  while {[llength $old_nets] > 0} {
    set next {}
    foreach name $old_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
      set driver [[lindex [$net getITerms] 0] getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend next [[$input getNet] getName]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set old_nets [lsort -unique $next]
  }
  utl::info FLW 991 "clock tree: channel tap on the east branch, $removed buffers left without loads removed"
}

# Time the clock network alone
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Mean rise arrival of a list of pins at the slow corner, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Span of the top's register latencies at the slow corner, in ps
# The sinks are those that sign-off counts: the walkers' own registers,
# clock gates and dividers are left out. Registers on the channel tap and
# the others are spanned apart.
proc register_span {channel} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set on_tap [expr {$iterm ne "NULL" && [lsearch -exact $::channel_sink_names [$iterm getName]] >= 0}]
      if {$on_tap == $channel && [dict exists $corners slow]} {
        lappend times [expr {1e12 * [dict get $corners slow]}]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
set west_sta [lmap iterm $west_pins {get_pins [[$iterm getInst] getName]/$macro_clock_pin}]
set east_sta [lmap iterm $east_pins {get_pins [[$iterm getInst] getName]/$macro_clock_pin}]

# Balance the walker branches
# A delay buffer goes in front of the nearer walkers until their clock pins
# reach those of the farther walkers. The loop stops at the first buffer that
# passes them, which leaves less than one buffer's delay between the two.
set tolerance $::env(TRUNK_TOLERANCE)
set rounds 0
for {set round 0} {$round < 20} {incr round} {
  set west [mean_arrival $west_sta]
  set east [mean_arrival $east_sta]
  if {abs($west - $east) <= $tolerance} {
    break
  }
  if {$round > 0 && ($west - $east) * $last_gap < 0} {
    if {abs($west - $east) > abs($last_gap)} {
      set head [expr {$last_gap < 0 ? "west_head" : "east_head"}]
      set $head [remove_driver [set $head]]
      incr rounds -1
      estimate_parasitics -placement
      set west [mean_arrival $west_sta]
      set east [mean_arrival $east_sta]
    }
    break
  }
  set last_gap [expr {$west - $east}]
  if {$west < $east} {
    set west_head [drive_loads [list [$west_head findITerm A]] $delay_buffer $root_x $root_y]
  } else {
    set east_head [drive_loads [list [$east_head findITerm A]] $delay_buffer $root_x $root_y]
  }
  incr rounds
  estimate_parasitics -placement
}
utl::info FLW 985 [format "clock tree: walker clock pins west %.1f east %.1f ps after %d delay buffers" $west $east $rounds]

# Delay the earliest registers of the top
# The tree builder spread the top's registers over 170 ps, with nine in ten
# more than 50 ps before the latest. Those more than TRUNK_REGISTER_SPAN
# before the latest get a delay buffer ahead of their leaf where the whole
# leaf is early, and otherwise one for every TRUNK_TRIM_LOADS of them, since
# one buffer for a whole leaf net gave clock edges of 120 ps. Each round
# delays them by one buffer, which is less than the span. The channel tap's
# registers are balanced on their own below.
set times [lsort -real [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] \
  {expr {1e12 * [dict get $corners slow]}}]]
set count [llength $times]
utl::info FLW 996 [format "clock tree: top registers at 0/10/50/90/100%% %.1f %.1f %.1f %.1f %.1f ps before delays" \
  [lindex $times 0] [lindex $times [expr {$count / 10}]] [lindex $times [expr {$count / 2}]] \
  [lindex $times [expr {$count * 9 / 10}]] [lindex $times end]]

# Split a group of early registers until each fits the delay buffer's span
# A delay buffer stands at the middle of its group, and a group wider than
# TRUNK_DELAY_SPAN (half perimeter) gives its net more wire than the buffer
# drives within the clock slew limit.
proc split_group {group} {
  set xs [lmap entry $group {lindex $entry 0}]
  set ys [lmap entry $group {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] < 2 || $width + $height <= $::env(TRUNK_DELAY_SPAN)} {
    return [list $group]
  }
  set group [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
  set half [expr {[llength $group] / 2}]
  return [concat [split_group [lrange $group 0 [expr {$half - 1}]]] [split_group [lrange $group $half end]]]
}

proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set input [[$iterm getInst] findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      return $input
    }
  }
  return NULL
}
set trimmed 0
set trim_buffers 0
for {set round 0} {$round < $::env(TRUNK_TRIM_ROUNDS)} {incr round} {
  set late 0.0
  set early_pins [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [lsearch -exact $::channel_sink_names [$iterm getName]] >= 0} continue
      set late [expr {max($late, 1e12 * [dict get $corners slow])}]
    }
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [lsearch -exact $::channel_sink_names [$iterm getName]] >= 0} continue
      if {1e12 * [dict get $corners slow] >= $late - $::env(TRUNK_REGISTER_SPAN)} continue
      dict lappend early_pins [[$iterm getNet] getName] [list {*}[pin_xy $iterm] $iterm]
    }
  }
  if {[dict size $early_pins] == 0} {
    break
  }
  dict for {name group} $early_pins {
    # Delay a whole leaf ahead of its driver
    set net [$block findNet $name]
    set driver_input [leaf_input $net]
    if {$driver_input ne "NULL" && [llength $group] == [llength [$net getITerms]] - 1} {
      drive_loads [list $driver_input] $delay_buffer {*}[pin_xy $driver_input]
      incr trimmed [llength $group]
      incr trim_buffers
      continue
    }

    # Delay part of a leaf in groups
    set group [lsort -real -index 0 $group]
    set chunks [expr {([llength $group] + $::env(TRUNK_TRIM_LOADS) - 1) / $::env(TRUNK_TRIM_LOADS)}]
    set size [expr {([llength $group] + $chunks - 1) / $chunks}]
    set pieces {}
    for {set first 0} {$first < [llength $group]} {incr first $size} {
      lappend pieces {*}[split_group [lrange $group $first [expr {$first + $size - 1}]]]
    }
    foreach chunk $pieces {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $chunk {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
      }
      drive_loads [lmap entry $chunk {lindex $entry 2}] $delay_buffer \
        [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
      incr trimmed [llength $chunk]
      incr trim_buffers
    }
  }
  estimate_parasitics -placement
}
lassign [register_span 0] low high
utl::info FLW 992 [format "clock tree: %d early registers on %d delay buffers, top registers %.1f to %.1f ps" \
  $trimmed $trim_buffers $low $high]

# Balance the register branch against the walkers' registers
# The middle of the top's register span is brought to the middle of the
# walkers' register span: delay goes into the register branch when the top's
# registers are early and into the trunk ahead of the root when they are late.
set rounds 0
for {set round 0} {$round < 20} {incr round} {
  lassign [register_span 0] low high
  set pins [concat $west_sta $east_sta]
  set walker_low [expr {min([mean_arrival $west_sta], [mean_arrival $east_sta]) + $walker_early}]
  set walker_high [expr {max([mean_arrival $west_sta], [mean_arrival $east_sta]) + $walker_late}]
  set gap [expr {($low + $high) / 2 - ($walker_low + $walker_high) / 2}]
  if {abs($gap) <= $tolerance} {
    break
  }
  if {$round > 0 && $gap * $last_gap < 0} {
    if {abs($gap) > abs($last_gap)} {
      set head [expr {$last_gap < 0 ? "register_head" : "trunk_head"}]
      set $head [remove_driver [set $head]]
      incr rounds -1
      estimate_parasitics -placement
      lassign [register_span 0] low high
    }
    break
  }
  set last_gap $gap
  if {$gap < 0} {
    set register_head [drive_loads [list [$register_head findITerm A]] $delay_buffer $port_x $port_y]
  } else {
    set trunk_head [drive_loads [list [$trunk_head findITerm A]] $delay_buffer $port_x $port_y]
  }
  incr rounds
  estimate_parasitics -placement
}
utl::info FLW 986 [format "clock tree: top registers %.1f to %.1f ps, walker registers %.1f to %.1f ps after %d delay buffers" \
  $low $high $walker_low $walker_high $rounds]

# Balance the channel tap the same way
set rounds 0
if {$channel_tap ne "NULL"} {
  for {set round 0} {$round < 20} {incr round} {
    lassign [register_span 1] channel_low channel_high
    set walker_low [expr {min([mean_arrival $west_sta], [mean_arrival $east_sta]) + $walker_early}]
    set walker_high [expr {max([mean_arrival $west_sta], [mean_arrival $east_sta]) + $walker_late}]
    set gap [expr {($channel_low + $channel_high) / 2 - ($walker_low + $walker_high) / 2}]
    if {$gap >= -$tolerance} {
      if {$round > 0 && abs($gap) > abs($last_gap)} {
        set channel_tap [remove_driver $channel_tap]
        incr rounds -1
        estimate_parasitics -placement
        lassign [register_span 1] channel_low channel_high
      }
      break
    }
    set last_gap $gap
    set channel_tap [drive_loads [list [$channel_tap findITerm A]] $delay_buffer $east_x $root_y]
    incr rounds
    estimate_parasitics -placement
  }
  utl::info FLW 990 [format "clock tree: channel registers %.1f to %.1f ps after %d delay buffers" \
    $channel_low $channel_high $rounds]
}

# Bring the register port clock to the core clock
# In shift the tester runs both clocks together and every path between them
# is timed. The cfg_clk tree is short, and its registers led those of clk by
# over 400 ps and missed hold, so delay buffers at its port bring the mean of
# its registers to that of the top's clk registers.
proc clock_mean {name} {
  set sum 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne $name} continue
    dict for {pin corners} $pins {
      set sum [expr {$sum + 1e12 * [dict get $corners slow]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 993 "clock tree: no registers on $name"
  }
  return [expr {$sum / $count}]
}
set core_area [$block getCoreArea]
set cfg_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set cfg_x [expr {max([ord::dbu_to_microns [$core_area xMin]], [ord::dbu_to_microns [$cfg_box xMin]])}]
set cfg_y [expr {min(max([ord::dbu_to_microns [$core_area yMin]], [ord::dbu_to_microns [$cfg_box yMin]]), \
  [ord::dbu_to_microns [$core_area yMax]])}]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_head NULL
set rounds 0
for {set round 0} {$round < 60} {incr round} {
  set gap [expr {[clock_mean cfg_clk] - [clock_mean clk]}]
  if {$gap >= -$tolerance} {
    if {$round > 0 && abs($gap) > abs($last_gap)} {
      remove_driver $cfg_head
      incr rounds -1
      estimate_parasitics -placement
      set gap [expr {[clock_mean cfg_clk] - [clock_mean clk]}]
    }
    break
  }
  set last_gap $gap
  if {$cfg_head eq "NULL"} {
    set loads [lmap iterm [$cfg_net getITerms] {set iterm}]
  } else {
    set loads [list [$cfg_head findITerm A]]
  }
  set cfg_head [drive_loads $loads $delay_buffer $cfg_x $cfg_y]
  incr rounds
  estimate_parasitics -placement
}
utl::info FLW 994 [format "clock tree: cfg_clk registers %.1f ps from those of clk after %d delay buffers" \
  $gap $rounds]

# Tell whether a clock buffer is reached without passing a clock gate
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Tell whether a buffer drives register clock pins and nothing else
# Delay buffers for early registers may share its net.
proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq [$inst findITerm Y] || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# Hang each SRAM clock pin on the nearest ungated leaf of the register tree
# A leaf is a net of registers alone driven by the tree's own buffers. The
# delay buffers for early registers are smaller and drive only their group,
# and one that also took an SRAM pin 54 um away broke the clock slew limit.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  if {![drives_registers $inst] || ![ungated $inst]} continue
  lappend leaves [list {*}[pin_xy [$inst findITerm Y]] $inst]
}
if {[llength $::macro_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 988 "clock tree: no ungated leaf buffer for the SRAM clock pins"
}
foreach entry $::macro_clock_pins {
  lassign $entry name
  set iterm [[$block findInst $name] findITerm $macro_clock_pin]
  lassign [pin_xy $iterm] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_inst
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  utl::info FLW 987 [format "clock tree: %s on %s, %.1f um away" $name [$best getName] $best_distance]
}

# Legalize the trunk
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl

# Repair setup and hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
source $::env(PROJECT_DIR)/flow/common/stage_end.tcl

# East walker crossings

# The flow sources this inside a procedure, and the procedures below share these.
global repeater channel_x channel_y exit_x west_left west_right south_top north_bottom crossing_count

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set repeater [$db findMaster $::env(CROSSING_BUFFER)]
set spacing $::env(CROSSING_SPACING)

# Find the channels from the walker outlines
set west_walkers {}
set east_walkers {}
set walker_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twe_walker"} {
    lappend walker_xs [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set west_left [tcl::mathfunc::min {*}$walker_xs]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twe_walker"} continue
  if {[ord::dbu_to_microns [[$inst getBBox] xMin]] - $west_left < 1.0} {
    lappend west_walkers $inst
  } else {
    lappend east_walkers $inst
  }
}
proc edge {insts side} {
  set values {}
  foreach inst $insts {
    lappend values [ord::dbu_to_microns [[$inst getBBox] $side]]
  }
  return $values
}
set west_right [tcl::mathfunc::max {*}[edge $west_walkers xMax]]
set east_left [tcl::mathfunc::min {*}[edge $east_walkers xMin]]
set east_right [tcl::mathfunc::max {*}[edge $east_walkers xMax]]
set walker_bottom [tcl::mathfunc::min {*}[edge $west_walkers yMin]]
set walker_top [tcl::mathfunc::max {*}[edge $west_walkers yMax]]
set south_top [tcl::mathfunc::min {*}[edge $west_walkers yMax]]
set north_bottom [tcl::mathfunc::max {*}[edge $west_walkers yMin]]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set channel_x [expr {($west_right + $east_left) / 2}]
set exit_x [expr {$west_left + 1.0}]
utl::info FLW 960 [format "crossing: channels at x %.2f and y %.2f um, band exit at x %.2f um" \
  $channel_x $channel_y $exit_x]

# Keep signal routes off the die edges beside the walkers
# Between a walker and the die edge there is no row, so a net routed there
# gets no repeater over the walker's whole length.
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set strips [list \
  [list $west_left $walker_top $die_right $die_top] \
  [list $west_left $die_bottom $die_right $walker_bottom] \
  [list $east_right $die_bottom $die_right $die_top]]
# The step runs again after scan stitching, so strips that stand are kept.
set standing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend standing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstructions 0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$x2 - $x1 <= 0.0 || $y2 - $y1 <= 0.0} continue
    set box [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    if {[lsearch -exact $standing [list $layer_name {*}$box]] >= 0} continue
    odb::dbObstruction_create $block $layer {*}$box
    incr obstructions
  }
}
utl::info FLW 961 "crossing: $obstructions new routing obstructions on the edge strips"

# Find the centre of an instance pin in microns
proc terminal_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find a point on the channel path, counted from the band exit
proc path_point {distance group_y} {
  set run [expr {$::channel_x - $::exit_x}]
  if {$distance <= $run} {
    return [list [expr {$::exit_x + $distance}] $::channel_y]
  }
  set rise [expr {$distance - $run}]
  if {$group_y < $::channel_y} {
    set rise [expr {-$rise}]
  }
  return [list $::channel_x [expr {$::channel_y + $rise}]]
}

# Place a repeater in front of a list of loads: returns the repeater
# Numbering continues after the repeaters of an earlier run of the step.
set ::crossing_count 0
foreach inst [$block getInsts] {
  if {[regexp {^crossing_([0-9]+)$} [$inst getName] -> index]} {
    set ::crossing_count [expr {max($::crossing_count, $index + 1)}]
  }
}
proc drive_loads {loads source x y} {
  set block [ord::get_db_block]
  set name crossing_$::crossing_count
  incr ::crossing_count
  set buffer [odb::dbInst_create $block $::repeater $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  set site_width [ord::dbu_to_microns [[$buffer getMaster] getWidth]]
  $buffer setLocation [ord::microns_to_dbu [expr {$x - $site_width / 2}]] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tell whether a net carries a clock
proc clock_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk cfg_clk}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

# Find how far along the channel path a pin of the band's side stands
# Pins in the band count from the exit, and pins in the horizontal channel
# from where they stand.
proc path_start {x y} {
  set run [expr {$::channel_x - $::exit_x}]
  if {$x < $::west_left || $y < $::south_top || $y > $::north_bottom} {
    return 0.0
  }
  return [expr {min($run, max(0.0, $x - $::exit_x))}]
}

# Tell whether a pin stands on the east side
proc east_pin {iterm} {
  return [expr {[lindex [terminal_xy $iterm] 0] > $::west_right}]
}

# Bring split gates back to their loads
# A gate beside an east walker whose output goes only to the band's side,
# and which takes inputs from the band's side, crosses the channels twice
# (a reset gated with a walker output, 38 ps short at sign-off). It moves to
# the middle of its loads when that leaves fewer crossings.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match crossing_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] ni {PLACED}} continue
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $outputs] != 1 || ![east_pin [lindex $outputs 0]]} continue
  set output_net [[lindex $outputs 0] getNet]
  if {[llength [$output_net getBTerms]] > 0} continue
  set loads {}
  set east_loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads $iterm
    incr east_loads [east_pin $iterm]
  }
  if {[llength $loads] == 0 || $east_loads > 0} continue
  set west_inputs 0
  set east_inputs 0
  foreach iterm $inputs {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver ne "NULL"} {
      incr [expr {[east_pin $driver] ? "east_inputs" : "west_inputs"}]
    } elseif {[llength [$net getBTerms]] > 0} {
      incr west_inputs
    }
  }
  if {$east_inputs >= $west_inputs + 1} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [terminal_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $loads]}]] \
    [ord::microns_to_dbu [expr {$sum_y / [llength $loads]}]]
  utl::info FLW 963 "crossing: [$inst getName] moved to its loads, $west_inputs band inputs, $east_inputs east"
  incr moved
}
utl::info FLW 964 "crossing: $moved split gates moved to the band's side"

# Collect the nets between the band and the east column
# Nets that already carry repeaters are left as they are.
# A pin east of the vertical channel's west edge is on the east side, and
# ports and everything west of it on the band's side.
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [clock_net $net]} continue
  set repeated 0
  foreach iterm [$net getITerms] {
    if {[string match crossing_* [[$iterm getInst] getName]]} {
      set repeated 1
    }
  }
  if {$repeated} continue
  set driver NULL
  set driver_east 0
  set west_loads {}
  set west_ports {}
  set east_loads {}
  set west_start 1e9
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
      set west_start 0.0
    } else {
      lappend west_ports $bterm
    }
  }
  foreach iterm [$net getITerms] {
    lassign [terminal_xy $iterm] x y
    set east [expr {$x > $west_right}]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_east $east
      set driver_y $y
    } elseif {$east} {
      lappend east_loads [list $iterm $y]
    } else {
      lappend west_loads $iterm
    }
    if {!$east} {
      set west_start [expr {min($west_start, [path_start $x $y])}]
    }
  }
  if {[llength $west_ports] > 0} {
    set west_start 0.0
  }
  if {$driver eq "NULL"} continue
  if {$driver_east && [llength $west_loads] + [llength $west_ports] > 0} {
    lappend crossings [list west $net $west_start $driver_y $west_loads $west_ports]
  } elseif {!$driver_east && [llength $east_loads] > 0} {
    lappend crossings [list east $net $west_start {} $east_loads {}]
  }
}

# Repeat each crossing along the channels
# Repeaters stand at equal steps of at most the spacing along the channel
# path, from the band exit through the horizontal channel and along the
# vertical channel to the east pins. A crossing shorter than the spacing
# is left to repair.
set repeaters 0
set nets 0
foreach crossing $crossings {
  lassign $crossing direction net west_start driver_y loads ports
  if {$direction eq "east"} {
    # Split the east loads by the side of the horizontal channel
    set groups [dict create]
    foreach entry $loads {
      lassign $entry iterm y
      dict lappend groups [expr {$y > $channel_y ? "north" : "south"}] $entry
    }
    dict for {side group} $groups {
      set sum 0.0
      foreach entry $group {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set group_y [expr {$sum / [llength $group]}]
      set length [expr {$channel_x - $exit_x + abs($group_y - $channel_y)}]
      if {$length - $west_start < $spacing} continue
      set steps [expr {int(ceil(($length - $west_start) / $spacing))}]

      # Build the chain from the far end, so that each repeater drives the next
      set head [lmap entry $group {lindex $entry 0}]
      for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set distance [expr {$west_start + ($length - $west_start) * $step / $steps}]
        set buffer [drive_loads $head $net {*}[path_point $distance $group_y]]
        set head [list [$buffer findITerm A]]
        incr repeaters
      }
      incr nets
    }
  } else {
    # Carry the east driver to the band's side
    set length [expr {$channel_x - $exit_x + abs($driver_y - $channel_y)}]
    if {$length - $west_start < $spacing} continue
    set steps [expr {int(ceil(($length - $west_start) / $spacing))}]
    set last [drive_loads $loads $net {*}[path_point $west_start $driver_y]]
    set output [[$last findITerm Y] getNet]
    foreach bterm $ports {
      $bterm disconnect
      $bterm connect $output
    }
    incr repeaters
    for {set step 1} {$step <= $steps} {incr step} {
      set distance [expr {$west_start + ($length - $west_start) * $step / $steps}]
      set last [drive_loads [list [$last findITerm A]] $net {*}[path_point $distance $driver_y]]
      incr repeaters
    }
    incr nets
  }
}
utl::info FLW 962 "crossing: $repeaters repeaters of $::env(CROSSING_BUFFER) on $nets crossings, at most $spacing um apart"

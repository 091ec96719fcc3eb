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

# Find the centre of an instance pin in microns
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Read the walker's earliest register latency from its slow view
set walker_latency ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[file tail $lib] ne "twe_walker_slow.lib"} continue
  set stream [open $lib]
  set text [read $stream]
  close $stream
  regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> walker_latency
}
if {$walker_latency eq ""} {
  utl::error FLW 982 "clock tree: no min_clock_tree_path for the walker clock pin in SLOW_LIB_FILES"
}
utl::info FLW 983 [format "clock tree: walker registers start %.1f ps after its clock pin" $walker_latency]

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

# Move the register tree off the clock port
# Its root loads are driven from the end of the register branch, which starts
# at the trunk root and ends beside the tree's own root.
set clock_net [[$block findBTerm clk] getNet]
set tree_loads [$clock_net getITerms]
lassign [pin_xy [lindex $tree_loads 0]] tree_x tree_y
set register_head [drive_loads $tree_loads $trunk_buffer $tree_x $tree_y]
set register_head [drive_loads [list [$register_head findITerm A]] $trunk_buffer $root_x $root_y]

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

# Join the branches at the root buffer
set loads [list [$register_head findITerm A] [$west_head findITerm A] [$east_head findITerm A]]
set root [drive_loads $loads $trunk_buffer $root_x $root_y]

# Run the trunk from the clock pin up the band
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max([ord::dbu_to_microns [[$block getCoreArea] xMin]], [ord::dbu_to_microns [$port_box xMin]])}]
set port_y [expr {max([ord::dbu_to_microns [[$block getCoreArea] yMin]], [ord::dbu_to_microns [$port_box yMin]])}]
set trunk_stages $::env(TRUNK_STAGES)
set trunk_head $root
for {set stage [expr {$trunk_stages - 1}]} {$stage >= 0} {incr stage -1} {
  set x [expr {$port_x + ($root_x - $port_x) * $stage / $trunk_stages}]
  set y [expr {$port_y + ($root_y - $port_y) * $stage / $trunk_stages}]
  set trunk_head [drive_loads [list [$trunk_head findITerm A]] $trunk_buffer $x $y]
}
utl::info FLW 984 [format "clock tree: trunk of %d buffers from the clock pin to the root at (%.1f, %.1f) um" \
  $::trunk_count $root_x $root_y]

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
set register_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set west_sta [lmap iterm $west_pins {get_pins [[$iterm getInst] getName]/$macro_clock_pin}]
set east_sta [lmap iterm $east_pins {get_pins [[$iterm getInst] getName]/$macro_clock_pin}]

# Balance the branches one delay buffer at a time
# The west walkers are matched to the east walkers, and the register branch
# to the walkers' registers, which start the walker's own latency after
# their clock pins.
set tolerance $::env(TRUNK_TOLERANCE)
for {set round 0} {$round < 40} {incr round} {
  set west [mean_arrival $west_sta]
  set east [mean_arrival $east_sta]
  set registers [mean_arrival $register_pins]
  set target [expr {($west + $east) / 2 + $walker_latency}]
  if {$west < $east - $tolerance} {
    set west_head [drive_loads [list [$west_head findITerm A]] $delay_buffer $root_x $root_y]
  } elseif {$east < $west - $tolerance} {
    set east_head [drive_loads [list [$east_head findITerm A]] $delay_buffer $root_x $root_y]
  } elseif {$registers < $target - $tolerance} {
    set register_head [drive_loads [list [$register_head findITerm A]] $delay_buffer $root_x $root_y]
  } elseif {$registers > $target + $tolerance} {
    set west_head [drive_loads [list [$west_head findITerm A]] $delay_buffer $root_x $root_y]
    set east_head [drive_loads [list [$east_head findITerm A]] $delay_buffer $root_x $root_y]
  } else {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 985 [format "clock tree: walker pins west %.1f east %.1f ps, registers %.1f ps against %.1f ps, %d trunk buffers" \
  $west $east $registers $target $::trunk_count]

# Legalize the trunk
detailed_placement
estimate_parasitics -placement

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
proc drives_registers {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq [$inst findITerm Y]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# Hang each SRAM clock pin on the nearest ungated leaf of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![drives_registers $inst] || ![ungated $inst]} continue
  lappend leaves [list {*}[pin_xy [$inst findITerm Y]] $inst]
}
if {[llength $::macro_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 986 "clock tree: no ungated leaf buffer for the SRAM clock pins"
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

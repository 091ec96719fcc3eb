# Clock tree completion and repair

set block [ord::get_db_block]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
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
    if {$iterm eq [$inst findITerm Y]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

# Collect the leaf buffers of the ungated register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![drives_registers $inst] || ![ungated $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
if {[llength $::macro_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 962 "clock tree: no ungated leaf buffer for the macro clock pins"
}

# Give each macro clock pin a twin of the nearest leaf buffer
# Hung on a shared leaf, two SRAM clock pins of 25 fF each, up to 53 um from
# the leaf, arrived up to 77 ps after the latest register, which put the
# block's latest clock sink past its insertion limit. The twin takes the
# leaf's input net and stands at the SRAM pin.
set macro_clock_pin [expr {[info exists ::env(MACRO_CLOCK_PIN)] ? $::env(MACRO_CLOCK_PIN) : "clk"}]
set twins 0
foreach entry $::macro_clock_pins {
  lassign $entry name
  set iterm [[$block findInst $name] findITerm $macro_clock_pin]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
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
  set leaf_input NULL
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      set leaf_input $leaf_iterm
    }
  }
  set twin [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$twins]
  set twin_net [odb::dbNet_create $block clknet_sram_$twins]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [$leaf_input getNet]
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus PLACED
  incr twins
  utl::info FLW 963 [format "clock tree: %s on %s, a twin of %s %.1f um away" $name [$twin getName] [$best getName] $best_distance]
}

# Legalize the twins
detailed_placement

# Time against the built tree
# The port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Upsize the clock buffers with slow edges
# Sign-off holds register clock pins to 60 ps at the typical corner, and the
# routed wires came out slower than this estimate: two pins of a gated leaf
# ended at 60.3 ps. Each buffer whose registers see more than CLOCK_LEAF_SLEW
# at the slow corner takes the next larger size.
set larger [dict create BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_LEAF_SLEW)} {
    continue
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master] || [lsearch -exact $upsized [$inst getName]] >= 0} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  lappend upsized [$inst getName]
}
estimate_parasitics -placement
utl::info FLW 964 "clock tree: [llength $upsized] clock buffers upsized for their edges"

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

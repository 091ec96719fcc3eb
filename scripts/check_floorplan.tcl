# Walker floorplan check

set database $::env(CHECK_ODB)
set config $::env(CHECK_CONFIG)
puts "check_floorplan: $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc report {ok message} {
  upvar failures failures
  if {$ok} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Read the flow settings
set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MAX_ROUTING_LAYER NODE_BANKS FEATURE_BANKS MACRO_HALO} {
  if {![dict exists $settings $name]} {
    utl::error FLW 951 "check_floorplan: $config does not set $name"
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($ratio / 1.4 - 1) <= 0.02}] \
  [format "outline %.2f x %.2f um, %.3f:1 (1.4:1 within 2%%)" [microns [$die dx]] [microns [$die dy]] $ratio]

# Utilization of cells, taps and macros over the core
# The core was sized for 54% with the scan flops in. Repair and port
# buffers add cells after that, so up to 3 points above are accepted.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
report [expr {$utilization >= 53.0 && $utilization <= 57.0}] \
  [format "utilization %.1f%% (53%% to 57%%)" $utilization]

# Macro orientation, containment and overlap
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  report [expr {[$inst getOrient] in {R0 MY MX R180}}] "$name orientation [$inst getOrient]"
  report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed ([$inst getPlacementStatus])"
  set halo [$inst getHalo]
  set halo_size [expr {$halo eq "NULL" ? 0 : [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]}]
  report [expr {$halo_size >= [dict get $settings MACRO_HALO]}] "$name keep-out $halo_size um"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "        [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
report [expr {$overlaps == 0}] "$overlaps macro overlaps"

# Node banks on the north and south edges, feature banks nearest the west edge
set edge_reach [ord::microns_to_dbu 1.0]
set north 0
set south 0
set node_west [$core xMax]
set feature_east [$core xMin]
set nodes 0
set features 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match [dict get $settings NODE_BANKS] [$inst getName]]} {
    incr nodes
    if {[$core yMax] - [$box yMax] <= $edge_reach} {
      incr north
    } elseif {[$box yMin] - [$core yMin] <= $edge_reach} {
      incr south
    }
    set node_west [expr {min($node_west, [$box xMin])}]
  } elseif {[string match [dict get $settings FEATURE_BANKS] [$inst getName]]} {
    incr features
    set feature_east [expr {max($feature_east, [$box xMax])}]
  }
}
report [expr {$nodes == 8 && $north + $south == 8 && $north > 0 && $south > 0}] \
  "node banks: $north on the north edge, $south on the south edge, of $nodes"
report [expr {$features == 2 && $feature_east <= $node_west}] \
  "feature banks: $features, west of every node bank"

# Signal pins on the west edge, clock lowest, and routing layers
set max_layer [[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]]
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "signal routing up to [dict get $settings MAX_ROUTING_LAYER] (M6)"
set off_west {}
set too_high {}
set lowest_pin ""
set lowest_y [$die yMax]
set clock_y ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    report [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M7"}] \
      "$name pins on [lsort -unique $layers] (M7)"
    continue
  }
  if {[llength $pins] == 0} {
    lappend off_west $name
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {[$box xMin] != [$die xMin]} {
      lappend off_west $name
    }
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend too_high $name
      }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $lowest_y} {
      set lowest_y $y
      set lowest_pin $name
    }
    if {$name eq "clk"} {
      set clock_y $y
    }
  }
}
report [expr {[llength $off_west] == 0}] "signal pins off the west edge: [llength $off_west] [lrange $off_west 0 4]"
report [expr {[llength $too_high] == 0}] "signal pins above [$max_layer getName]: [llength $too_high]"
report [expr {$lowest_pin eq "clk" && $clock_y - [$die yMin] <= [$die dy] / 10}] \
  "clock pin at the south end of the west edge (lowest pin $lowest_pin)"

# Scan chains, once stitched
# Each chain is traced from its scan input through buffers, flops and lockup
# latches to its scan output. Every scan flop must lie on exactly one chain,
# the chains must be balanced, and none may end on a synchronizer's first stage.
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {$pin eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
          return [list latch $inst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set outputs {}
        set inputs 0
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend outputs [$other getNet]
          } elseif {[$other isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          lappend next [lindex $outputs 0]
        }
      }
    }
    set front $next
  }
  return {}
}
if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
      incr scan_flops
    }
  }
  set on_chains [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::env(CHECK_SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    set last ""
    while {$length <= $scan_flops} {
      set step [scan_successor $net]
      if {[llength $step] == 0} {
        set end "a break after $length flops"
        break
      }
      lassign $step kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $on_chains [$object getName]]} {
        set end "[$object getName] a second time"
        break
      }
      dict set on_chains [$object getName] $chain
      set output [expr {$kind eq "flop" ? "QN" : "Q"}]
      set net [[$object findITerm $output] getNet]
      if {$kind eq "flop"} {
        incr length
        set last [$object getName]
      }
      if {$net eq "NULL"} {
        set end "a floating $output after $length flops"
        break
      }
    }
    report [expr {$end eq "scan_out\[$chain\]"}] "scan chain $chain: $length flops from scan_in\[$chain\] to $end"
    report [expr {![string match *sync_stage1* $last]}] "scan chain $chain ends on $last"
    lappend lengths $length
  }
  set stitched [tcl::mathop::+ {*}$lengths]
  report [expr {$stitched == $scan_flops}] "scan flops on the chains: $stitched of $scan_flops"
  report [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "scan chain lengths $lengths (balanced within one flop)"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"

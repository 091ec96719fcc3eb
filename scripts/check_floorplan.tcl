# Floorplan check

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "walker"}]
set config $::env(CHECK_CONFIG)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set failures 0

proc report {ok message} {
  upvar #0 failures failures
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

# Stop on an input that cannot be judged
proc refuse {message} {
  puts "  FAIL  $message"
  puts "check_floorplan: FAIL (cannot run)"
  exit 1
}

# Read the flow settings
# A value that names another setting, as $(MACRO_HALO), takes that value.
if {![file readable $config]} {
  refuse "no flow settings in $config"
}
set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    foreach {other known} $settings {
      set value [string map [list "\$($other)" $known] $value]
    }
    dict set settings $name $value
  }
}
close $stream
set required [dict create \
  walker {MAX_ROUTING_LAYER NODE_BANKS FEATURE_BANKS MACRO_HALO} \
  top {MAX_ROUTING_LAYER TOP_ASPECT TOP_CHANNEL STAGE_MACROS SCORE_MACRO MACRO_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}]
if {![dict exists $required $level]} {
  refuse "unknown level $level"
}
foreach name [dict get $required $level] {
  if {![dict exists $settings $name]} {
    refuse "$config does not set $name"
  }
}
puts "check_floorplan: $level, settings from $config"

# Read the database
if {$database ne ""} {
  if {![file readable $database]} {
    refuse "no database $database"
  }
  puts "check_floorplan: $database"
  read_db $database
  set block [ord::get_db_block]
} elseif {$level eq "walker" || [info exists ::env(CHECK_SCAN_CHAINS)]} {
  refuse "the $level check needs a database"
}

if {$level eq "walker"} {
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
}

if {$level eq "top"} {
  # Settings of the outline, channels, keep-outs and layers
  report [expr {[string is double -strict [dict get $settings TOP_ASPECT]] && abs([dict get $settings TOP_ASPECT] - 1.6) < 1e-6}] \
    "TOP_ASPECT [dict get $settings TOP_ASPECT] (1.6)"
  report [expr {[string is double -strict [dict get $settings TOP_CHANNEL]] && [dict get $settings TOP_CHANNEL] > 0 &&
    [dict get $settings TOP_CHANNEL] <= 12.0}] "TOP_CHANNEL [dict get $settings TOP_CHANNEL] um (at most 12)"
  set halo [dict get $settings MACRO_HALO]
  report [expr {[string is double -strict $halo] && $halo > 0 &&
    [dict get $settings MACRO_ROWS_HALO_X] eq $halo && [dict get $settings MACRO_ROWS_HALO_Y] eq $halo}] \
    "row keep-out around macros [dict get $settings MACRO_ROWS_HALO_X] by [dict get $settings MACRO_ROWS_HALO_Y] um (MACRO_HALO $halo)"
  report [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signal routing up to [dict get $settings MAX_ROUTING_LAYER] (M7)"

  # Sort a port into the edge that the floorplan gives it
  proc port_side {name} {
    set port [regsub {\[\d+\]$} $name ""]
    if {$port eq "clk"} {
      return corner
    }
    if {[string match s_axis_* $port] || [string match score_* $port]} {
      return north
    }
    if {[string match cfg_* $port] || $port in {rst_n test_mode scan_en scan_in scan_out}} {
      return west
    }
    return none
  }

  # Judge pin placements given as {name layer x y} in microns
  proc judge_pins {pins die_width die_height ports} {
    set tolerance 0.01
    set off_side {}
    set unknown {}
    set too_high {}
    set counts [dict create north 0 west 0 corner 0]
    set placed {}
    foreach pin $pins {
      lassign $pin name layer x y
      lappend placed $name
      set side [port_side $name]
      if {$side eq "none"} {
        lappend unknown $name
        continue
      }
      dict incr counts $side
      set on_west [expr {abs($x) <= $tolerance}]
      set on_north [expr {abs($y - $die_height) <= $tolerance}]
      set on_south [expr {abs($y) <= $tolerance}]
      if {$side eq "north" && !$on_north} {
        lappend off_side $name
      } elseif {$side eq "west" && !$on_west} {
        lappend off_side $name
      } elseif {$side eq "corner"} {
        set corner_distance [expr {abs($x) + abs($y)}]
        report [expr {($on_west || $on_south) && $corner_distance <= 5.0}] \
          [format "clk at (%.2f, %.2f) um, %.2f um from the southwest corner (at most 5)" $x $y $corner_distance]
      }
      if {[lsearch -exact {M1 M2 M3 M4 M5 M6 M7} $layer] < 0} {
        lappend too_high $name
      }
    }
    report [expr {[dict get $counts corner] == 1}] "clock pins: [dict get $counts corner] (1)"
    report [expr {[llength $off_side] == 0}] \
      "north edge [dict get $counts north] stream and score pins, west edge [dict get $counts west] register, reset and test pins, off their edge: [llength $off_side] [lrange $off_side 0 4]"
    report [expr {[llength $unknown] == 0}] "pins of no known side: [llength $unknown] [lrange $unknown 0 4]"
    report [expr {[llength $too_high] == 0}] "signal pins above M7: [llength $too_high] [lrange $too_high 0 4]"
    set missing {}
    foreach port $ports {
      if {[lsearch -exact $placed $port] < 0} {
        lappend missing $port
      }
    }
    report [expr {[llength $ports] > 0 && [llength $missing] == 0}] \
      "ports placed: [expr {[llength $ports] - [llength $missing]}] of [llength $ports] [lrange $missing 0 4]"
  }

  if {$database eq ""} {
    # Run the pin script with place_pin recorded
    # Only the edges matter here, so the geometry is the nominal one of the
    # placed top and geometry.tcl is not read.
    if {![info exists ::env(CHECK_PINS_TCL)] || ![file readable $::env(CHECK_PINS_TCL)]} {
      refuse "no pin script in CHECK_PINS_TCL"
    }
    if {![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)]} {
      refuse "no netlist in CHECK_NETLIST for the port list"
    }
    set die_width 424.224
    set die_height 265.14
    set sandbox [interp create]
    $sandbox eval {rename source original_source}
    $sandbox eval {proc source {path} { if {[file tail $path] ne "geometry.tcl"} { uplevel #0 [list original_source $path] } }}
    $sandbox eval [list set ::env(MACRO_HALO) $halo]
    $sandbox eval [list array set ::geometry [list block_height $die_height core_margin 0.54 band_right 54.0 score_y 200.0]]
    $sandbox eval {
      foreach {name value} [array get ::geometry] {
        set ::$name $value
      }
      set ::placed {}
      proc place_pin {args} {
        foreach key {-pin_name -layer -location} {
          set index [lsearch -exact $args $key]
          set option($key) [lindex $args [expr {$index + 1}]]
        }
        lassign $option(-location) x y
        lappend ::placed [list $option(-pin_name) $option(-layer) $x $y]
      }
    }
    $sandbox eval [list original_source $::env(CHECK_PINS_TCL)]
    set pins [$sandbox eval {set ::placed}]
    interp delete $sandbox

    # Read the ports of twe_top from the netlist
    set stream [open $::env(CHECK_NETLIST)]
    set inside 0
    set ports {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
        set inside [expr {$module eq "twe_top"}]
      } elseif {[regexp {^\s*endmodule} $line]} {
        set inside 0
      } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?\\?(\w+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
          lappend ports $name
        } else {
          for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend ports "$name\[$bit\]"
          }
        }
      }
    }
    close $stream
    if {[llength $ports] == 0} {
      refuse "no ports of twe_top in $::env(CHECK_NETLIST)"
    }
    puts "check_floorplan: [llength $pins] pins placed by $::env(CHECK_PINS_TCL), [llength $ports] port bits in the netlist"
    judge_pins $pins $die_width $die_height $ports
  } else {
    # Outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    report [expr {abs($ratio / 1.6 - 1) <= 0.01}] \
      [format "outline %.3f x %.3f um, %.3f:1 (1.6:1 within 1%%)" [microns [$die dx]] [microns [$die dy]] $ratio]

    # Walkers and SRAMs
    set walkers {}
    set srams {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      if {[$master getName] eq "twe_walker"} {
        lappend walkers $inst
      } else {
        lappend srams $inst
      }
    }
    set stages [llength [lsearch -all -glob [lmap inst $srams {$inst getName}] [dict get $settings STAGE_MACROS]]]
    set tables [llength [lsearch -all -glob [lmap inst $srams {$inst getName}] [dict get $settings SCORE_MACRO]]]
    report [expr {[llength $walkers] == 4}] "walkers: [llength $walkers] (4)"
    report [expr {[llength $srams] == 3 && $stages == 2 && $tables == 1}] \
      "SRAMs: [llength $srams], $stages staging and $tables score table (2 and 1)"
    foreach inst [concat $walkers $srams] {
      set box [$inst getBBox]
      report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "[$inst getName] inside the core"
      report [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
    }

    # Walker array, pin edges facing west, clock pins at the horizontal channel
    if {[llength $walkers] == 4} {
      set by_row [lsort -integer -decreasing -command {apply {{a b} {
        expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $walkers]
      set north_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lrange $by_row 0 1]]
      set south_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lrange $by_row 2 3]]
      foreach inst $north_row {
        report [expr {[$inst getOrient] eq "R0"}] "[$inst getName] north row, orientation [$inst getOrient] (R0)"
      }
      foreach inst $south_row {
        report [expr {[$inst getOrient] eq "MX"}] "[$inst getName] south row, orientation [$inst getOrient] (MX)"
      }
      lassign $north_row north_west north_east
      lassign $south_row south_west south_east
      set channels [list \
        "vertical, north row" [expr {[[$north_east getBBox] xMin] - [[$north_west getBBox] xMax]}] \
        "vertical, south row" [expr {[[$south_east getBBox] xMin] - [[$south_west getBBox] xMax]}] \
        "horizontal, west column" [expr {[[$north_west getBBox] yMin] - [[$south_west getBBox] yMax]}] \
        "horizontal, east column" [expr {[[$north_east getBBox] yMin] - [[$south_east getBBox] yMax]}]]
      foreach {label width} $channels {
        report [expr {$width > 0 && [microns $width] <= 12.0}] [format "channel %s %.3f um (above 0, at most 12)" $label [microns $width]]
      }
    }

    # SRAM orientation
    # The SRAM pins are on M4 along one edge, so a quarter turn is refused.
    foreach inst $srams {
      report [expr {[$inst getOrient] in {R0 MY MX R180}}] "[$inst getName] orientation [$inst getOrient]"
    }

    # Macro overlaps
    set macros [concat $walkers $srams]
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

    # Keep-outs: no row and no cell within the halo of a macro
    set reach [expr {[ord::microns_to_dbu $halo] - 1}]
    set rows [$block getRows]
    set cells {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        lappend cells [$inst getBBox]
      }
    }
    foreach inst $macros {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      set inside_rows 0
      foreach row $rows {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
          incr inside_rows
        }
      }
      set inside_cells 0
      foreach c $cells {
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
          incr inside_cells
        }
      }
      report [expr {$inside_rows == 0 && $inside_cells == 0}] \
        "[$inst getName] keep-out $halo um: $inside_rows rows, $inside_cells cells inside"
    }

    # Pin sides
    set pins {}
    set ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend ports [$bterm getName]
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set layers [lsort -unique [lmap shape [$pin getBoxes] {[$shape getTechLayer] getName}]]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
        if {[$box xMin] == [$die xMin]} {
          set x 0.0
        }
        if {[$box yMin] == [$die yMin]} {
          set y 0.0
        } elseif {[$box yMax] == [$die yMax]} {
          set y [microns [$die dy]]
        }
        foreach layer $layers {
          lappend pins [list [$bterm getName] $layer $x $y]
        }
      }
    }
    judge_pins $pins [microns [$die dx]] [microns [$die dy]] $ports

    # Routed signal wires up to M7
    set top_level [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    set routed 0
    set high_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      incr routed
      $decoder begin [$net getWire]
      set high 0
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
          set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } else {
          continue
        }
        if {[$layer getRoutingLevel] > $top_level} {
          set high 1
          break
        }
      }
      if {$high} {
        lappend high_nets [$net getName]
      }
    }
    report [expr {$routed > 0 && [llength $high_nets] == 0}] \
      "routed signal nets: $routed, with wires above [dict get $settings MAX_ROUTING_LAYER]: [llength $high_nets] [lrange $high_nets 0 4]"
  }
}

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

# Order the scan links by the clock tree
#
# The chains are stitched by location before the tree is built. Once it is
# built, a shift link between two flops whose clock paths part high in the
# tree carries the derates of both unshared branches, which clock
# reconvergence pessimism removal cannot take back: on the placed top a link
# between two leaves read about 15 ps less hold than one inside a leaf at the
# same skew, and two in three such links took hold buffers. Within each run
# of directly linked flops, whose two ends stay where they are, the flops
# are ordered again: from each flop the next is the one within
# SCAN_ORDER_RADIUS um whose link reads the least hold cost, wire length
# breaking ties. The hold cost of a link from a to b is
#   (b - a) + d * ((a - c) + (b - c))
# with a, b the fast clock arrivals at the two flops, c that at the output of
# the last clock cell their paths share and d the derate spread
# (SCAN_ORDER_DERATE). A cost up to SCAN_ORDER_FREE ps counts as nothing,
# and every ps above it as SCAN_ORDER_WEIGHT um of wire. A run is cut where
# two linked flops stand more than SCAN_ORDER_SPLIT um apart, so that no link
# moves between the band and the channels. Ports, lockup latches, chain ends
# and chain lengths stay, so each chain keeps its length and polarity.

set block [ord::get_db_block]
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set radius $::env(SCAN_ORDER_RADIUS)
set split $::env(SCAN_ORDER_SPLIT)
set free $::env(SCAN_ORDER_FREE)
set ::scan_order_derate $::env(SCAN_ORDER_DERATE)
set ::scan_order_free $free
set ::scan_order_weight $::env(SCAN_ORDER_WEIGHT)

# Fast arrival at an instance pin in ps
proc scan_order_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
}

# Clock path of a net up to the port: a list of {cell arrival} from the root
# down. Each element names the clock cell whose output drives the next part.
array unset ::scan_order_path
array set ::scan_order_path {}
proc scan_order_path {net} {
  set id [$net getId]
  if {[info exists ::scan_order_path($id)]} {
    return $::scan_order_path($id)
  }
  set path {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set path [scan_order_path [$input getNet]]
    }
    lappend path [list [$inst getName] [scan_order_arrival $driver]]
  }
  set ::scan_order_path($id) $path
  return $path
}

# Hold cost of a link in ps
proc scan_order_cost {from to} {
  lassign $::scan_order_flop($from) x1 y1 a1 path1
  lassign $::scan_order_flop($to) x2 y2 a2 path2
  set common 0.0
  foreach step1 $path1 step2 $path2 {
    if {[lindex $step1 0] ne [lindex $step2 0] || [lindex $step1 0] eq ""} break
    set common [lindex $step1 1]
  }
  return [expr {($a2 - $a1) + $::scan_order_derate * (($a1 - $common) + ($a2 - $common))}]
}

# Scan flops and their links
array unset ::scan_order_flop
array set ::scan_order_flop {}
array set next_flop {}
array set previous_flop {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set box [$inst getBBox]
  set ::scan_order_flop($inst) [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [scan_order_arrival $clock_pin] \
    [scan_order_path [$clock_pin getNet]]]
}
foreach inst [array names ::scan_order_flop] {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && \
      [info exists ::scan_order_flop([$iterm getInst])]} {
      set next_flop([$iterm getInst]) $inst
      set previous_flop($inst) [$iterm getInst]
    }
  }
}

# Runs of directly linked flops, cut at long links
proc scan_order_distance {a b} {
  return [expr {abs([lindex $::scan_order_flop($a) 0] - [lindex $::scan_order_flop($b) 0]) + \
    abs([lindex $::scan_order_flop($a) 1] - [lindex $::scan_order_flop($b) 1])}]
}
set runs {}
foreach inst [array names ::scan_order_flop] {
  if {[info exists previous_flop($inst)]} continue
  set run [list $inst]
  while {[info exists next_flop($inst)]} {
    set next $next_flop($inst)
    if {[scan_order_distance $inst $next] > $split} {
      lappend runs $run
      set run {}
    }
    lappend run $next
    set inst $next
  }
  lappend runs $run
}

# Cost of a link as the search weighs it, in um
proc scan_order_weigh {from to} {
  set cost [scan_order_cost $from $to]
  return [expr {[scan_order_distance $from $to] + $::scan_order_weight * max(0.0, $cost - $::scan_order_free)}]
}

# Order each run again and relink it
set relinked 0
set before_cost 0
set after_cost 0
set before_wire 0.0
set after_wire 0.0
foreach run $runs {
  set count [llength $run]
  set run_wire 0.0
  set run_cost 0
  for {set i 1} {$i < $count} {incr i} {
    set from [lindex $run [expr {$i - 1}]]
    set to [lindex $run $i]
    set run_wire [expr {$run_wire + [scan_order_distance $from $to]}]
    if {[scan_order_cost $from $to] > $free} {
      incr run_cost
    }
  }
  set before_wire [expr {$before_wire + $run_wire}]
  incr before_cost $run_cost
  if {$count < 4} {
    set after_wire [expr {$after_wire + $run_wire}]
    incr after_cost $run_cost
    continue
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set left [lrange $run 1 end-1]
  set order [list $first]
  set current $first
  while {[llength $left] > 0} {
    set best -1
    set best_weight 1e30
    set nearest -1
    set nearest_distance 1e30
    set index 0
    foreach candidate $left {
      set distance [scan_order_distance $current $candidate]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      if {$distance <= $radius} {
        set value [scan_order_weigh $current $candidate]
        if {$value < $best_weight} {
          set best $index
          set best_weight $value
        }
      }
      incr index
    }
    if {$best < 0} {
      set best $nearest
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  lappend order $last

  # Relink: each flop's SI takes the QN of the one before it
  for {set i 1} {$i < $count} {incr i} {
    [[lindex $order $i] findITerm SI] disconnect
  }
  for {set i 1} {$i < $count} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    [$to findITerm SI] connect [[$from findITerm QN] getNet]
    set after_wire [expr {$after_wire + [scan_order_distance $from $to]}]
    if {[scan_order_cost $from $to] > $free} {
      incr after_cost
    }
  }
  incr relinked [expr {$count - 2}]
}
utl::info FLW 1001 [format "scan order: %d runs, %d flops relinked, links above %.1f ps of hold cost %d -> %d, link wire %.0f -> %.0f um" \
  [llength $runs] $relinked $free $before_cost $after_cost $before_wire $after_wire]

# Spacing of the supply straps on M8 and M9
# The kit's rules M8.S.8 and M9.S.8 want 1 um between any two shapes of a
# layer where one has an edge of 1 um or more, and sign-off does not judge
# them, since stock blocks break them. The top's grid and its supply ECO draw
# straps there, so every pair of supply shapes that face each other is
# measured here. Vias are left out; their metal lies inside the straps.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round(1.0 * $dbu)}]
set failures 0
foreach layer_name {M8 M9} {
  set boxes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "strap_spacing: FAIL no net $net_name"
      exit 1
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $boxes] == 0} {
    puts "strap_spacing: FAIL no supply shape on $layer_name"
    exit 1
  }
  set count [llength $boxes]
  set pairs 0
  set closest ""
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
      # Gap in each direction; a negative gap is an overlap
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x < 0 && $gap_y < 0 || $gap_x == 0 && $gap_y < 0 || $gap_y == 0 && $gap_x < 0} {
        # Touching or overlapping shapes form one polygon if they share a net
        if {$net_a ne $net_b} {
          puts [format "strap_spacing: FAIL %s %s and %s touch at (%.3f, %.3f)" $layer_name $net_a $net_b \
            [expr {max($ax0, $bx0) / double($dbu)}] [expr {max($ay0, $by0) / double($dbu)}]]
          incr failures
        }
        continue
      }
      # Only shapes that face each other are measured, as the rule's projection
      if {$gap_x >= 0 && $gap_y >= 0} continue
      set gap [expr {max($gap_x, $gap_y)}]
      incr pairs
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap < $limit} {
        puts [format "strap_spacing: FAIL %s %s at (%.3f, %.3f) and %s at (%.3f, %.3f) stand %.3f um apart" \
          $layer_name $net_a [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}] \
          $net_b [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$gap / double($dbu)}]]
        incr failures
      }
    }
  }
  puts [format "strap_spacing: %s %d supply shapes, %d facing pairs, closest %.3f um against 1.000 um" \
    $layer_name $count $pairs [expr {$closest eq "" ? -1 : $closest / double($dbu)}]]
}
if {$failures > 0} {
  puts "strap_spacing: FAIL $failures pairs"
  exit 1
}
puts "strap_spacing: PASS"

# Spoiled floorplan for the negative check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn the first bank to R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "spoil: [$inst getName] turned to R90"
    break
  }
}

# Move the clock pin to the north end of the west edge
set die [$block getDieArea]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set height [expr {[$box yMax] - [$box yMin]}]
set top [expr {[$die yMax] - [ord::microns_to_dbu 1.0]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $clock_pin $layer [$die xMin] [expr {$top - $height}] [expr {[$die xMin] + [ord::microns_to_dbu 0.2]}] $top
puts "spoil: clk moved to the north end of the west edge"

# Widen a channel by moving the last walker 3 um east
set walkers [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twe_walker"} continue
  $inst getName
}]]
if {[llength $walkers] > 0} {
  set walker [$block findInst [lindex $walkers end]]
  $walker setPlacementStatus PLACED
  lassign [$walker getLocation] x y
  $walker setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
  puts "spoil: [$walker getName] moved 3 um east"
}

# Loop one flop of a stitched chain back onto itself
if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq [[$inst findITerm QN] getNet]} {
      continue
    }
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    puts "spoil: [$inst getName] taken off its scan chain"
    break
  }
}

write_db $::env(SPOILED_ODB)

# Added straps of the top's supply mesh
# Positions are in um from the die origin, as in the grid script: each rail
# has a bump every 50 um from 25 um, VSS 25 um east of VDD, and the M8
# straps of a rail stand every 10 um, VDD from 2 um and VSS from 7 um.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bump_pitch 50.0
set bump_first 25.0

# Add an M8 strap of each rail between its straps
# The walkers draw their current through the M7 to M8 vias on their pins, so
# a second strap doubles those vias as well as the mesh.
set ::ir_m8_straps {}
for {set low 4.5} {$low + 1.6 < $die_height} {set low [expr {$low + 10.0}]} {
  lappend ::ir_m8_straps [list VDD $low 1.6]
  if {$low + 5.0 + 1.6 < $die_height} {
    lappend ::ir_m8_straps [list VSS [expr {$low + 5.0}] 1.6]
  }
}

# Fill the gaps between the bump columns with M9 straps
# Each bump column has three straps 5 um apart, so that a rail's straps
# leave 35 um without M9 between its columns. A strap 10 um each side of a
# column halves that gap.
set ::ir_m9_straps {}
for {set column [expr {$bump_first - $bump_pitch}]} {$column < $die_width + $bump_pitch} {set column [expr {$column + $bump_pitch}]} {
  foreach shift {-10.0 10.0} {
    foreach {net centre} [list VDD [expr {$column + $shift}] VSS [expr {$column + $shift + $bump_pitch / 2}]] {
      if {$centre - 1.0 > 0.0 && $centre + 1.0 < $die_width} {
        lappend ::ir_m9_straps [list $net [expr {$centre - 1.0}] 2.0]
      }
    }
  }
}

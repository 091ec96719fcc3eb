# Added straps of the top's supply mesh
# Positions are in um from the die origin, as in the grid script: each rail
# has a bump every 50 um from 25 um, VSS 25 um east of VDD, and the grid's M8
# straps of 1.6 um stand every 10 um, VSS from 1.74 um and VDD from 6.74 um.
# Every strap keeps 1 um from its neighbours (M8.S.8 and M9.S.8 of the kit's
# rules for metal over 1 um long), with 0.02 um to spare.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bump_pitch 50.0
set bump_first 25.0

# Add an M8 strap of each rail in the middle of each 3.4 um gap
# The walkers draw their current through the M7 to M8 vias on their pins, so
# a second strap adds those vias as well as mesh. A gap of 3.4 um holds a
# strap of 1.36 um.
set ::ir_m8_straps {}
for {set low 4.36} {$low + 1.36 < $die_height} {set low [expr {$low + 10.0}]} {
  lappend ::ir_m8_straps [list VDD $low 1.36]
  if {$low + 5.0 + 1.36 < $die_height} {
    lappend ::ir_m8_straps [list VSS [expr {$low + 5.0}] 1.36]
  }
}

# Fill the gaps between the bump columns with M9 straps
# Each bump column has three straps of 2 um, 5 um apart, so that the groups
# of the two rails leave 13 um between them, with no M9 over 35 um of each
# rail. Each 13 um gap takes four straps of 1.96 um, 1.032 um apart. The
# outer two, of the rail on their side, run over the whole die. The inner two
# run over the walkers only and are VDD's, since VDD drops about twice as far
# as VSS at the walkers' pins. Inside each group, the two gaps of 3 um take a
# strap of 0.96 um over the walkers.
# Offsets are from the VDD column; VSS columns stand 25 um east of it.
set m9_width 1.96
set m9_gap [expr {(13.0 - 4 * $m9_width) / 5}]
set m9_offsets {}
for {set index 0} {$index < 4} {incr index} {
  lappend m9_offsets [expr {6.0 + $m9_gap + $index * ($m9_width + $m9_gap)}]
}
lassign $m9_offsets first second third fourth
set ::ir_m9_straps {}
set ::ir_m9_walker_straps {}
for {set column [expr {$bump_first - $bump_pitch}]} {$column < $die_width + $bump_pitch} {set column [expr {$column + $bump_pitch}]} {
  set half [expr {$bump_pitch / 2}]
  foreach {net low} [list VDD [expr {$column + $first}] VSS [expr {$column + $fourth}] \
                          VSS [expr {$column + $half + $first}] VDD [expr {$column + $half + $fourth}]] {
    if {$low > 0.0 && $low + $m9_width < $die_width} {
      lappend ::ir_m9_straps [list $net $low $m9_width]
    }
  }
  foreach {net low} [list VDD [expr {$column + $second}] VDD [expr {$column + $third}] \
                          VDD [expr {$column + $half + $second}] VDD [expr {$column + $half + $third}]] {
    lappend ::ir_m9_walker_straps [list $net $low $m9_width]
  }
  foreach {net centre} [list VDD [expr {$column - 2.5}] VDD [expr {$column + 2.5}] \
                             VSS [expr {$column + $half - 2.5}] VSS [expr {$column + $half + 2.5}]] {
    lappend ::ir_m9_walker_straps [list $net [expr {$centre - 0.48}] 0.96]
  }
}

# Walker and SRAM placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Place the walker array
# North walkers stand R0 and south walkers MX, so that every clock pin lies
# at the horizontal channel. All pin edges face west.
set walkers [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "twe_walker"} continue
  $inst getName
}]]
if {[llength $walkers] != 4} {
  utl::error FLW 902 "Expected four walkers, found [llength $walkers]."
}
set east_x [expr {$band_right + $walker_width + $channel_x}]
set north_y [expr {$core_margin + $walker_height + $channel_y - $pin_snap}]
set sites [list \
  [list $band_right $north_y R0] \
  [list $east_x $north_y R0] \
  [list $band_right $core_margin MX] \
  [list $east_x $core_margin MX]]
foreach name $walkers location $sites {
  lassign $location x y orient
  puts "Place $name at ($x, $y) $orient"
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# Place the staging pair
set stages [lsort [lmap inst [$block getInsts] {
  if {![string match $::env(STAGE_MACROS) [$inst getName]]} continue
  $inst getName
}]]
if {[llength $stages] != 2} {
  utl::error FLW 903 "Expected two staging macros, found [llength $stages]."
}
lassign $stages stage0 stage1
puts "Place $stage0 and $stage1 facing each other"
place_macro -macro_name $stage0 -location [list $core_margin $stage_y] -orientation MY
place_macro -macro_name $stage1 -location [list $stage1_x $stage_y] -orientation R0

# Place the score table
set tables [lmap inst [$block getInsts] {
  if {![string match $::env(SCORE_MACRO) [$inst getName]]} continue
  $inst getName
}]
if {[llength $tables] != 1} {
  utl::error FLW 904 "Expected one score table, found [llength $tables]."
}
puts "Place [lindex $tables 0] below the staging pair"
place_macro -macro_name [lindex $tables 0] -location [list $core_margin $score_y] -orientation MY

# Check that every macro lies inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 905 "[$inst getName] lies outside the core."
  }
}

# Report the channels as placed
set boxes [lmap name $walkers { [$block findInst $name] getBBox }]
set vertical [ord::dbu_to_microns [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]
set horizontal [ord::dbu_to_microns [expr {[[lindex $boxes 0] yMin] - [[lindex $boxes 2] yMax]}]]
puts [format "Walker channels %.3f um vertical, %.3f um horizontal" $vertical $horizontal]

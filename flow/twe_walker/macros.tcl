# Walker macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find the banks by master and instance path
proc find_banks {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set node_banks [find_banks $block $::env(NODE_BANKS)]
set feature_banks [find_banks $block $::env(FEATURE_BANKS)]
if {[llength $node_banks] != 8 || [llength $feature_banks] != 2} {
  utl::error FLW 921 "macros: expected 8 node and 2 feature banks, found\
    [llength $node_banks] and [llength $feature_banks]"
}
set master [[$block findInst [lindex $node_banks 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Size the pairs and the gaps between them
# A pair is an MY bank and an R0 bank with their pins facing across a channel
# that holds the read registers. Three pairs stand in the north row, so the
# spare width is split evenly west of each pair and the east pair is flush.
set channel $::env(PAIR_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_right - $core_left - 3 * $pair_width) / 3}]
if {$gap < 2 * $::env(MACRO_HALO)} {
  utl::error FLW 922 "macros: core too narrow for three pairs ($gap um between pairs)"
}
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}
set north_y [snap [expr {$core_top - $macro_height}] $core_bottom $row_height]
set south_y $core_bottom

# Place one facing pair
proc place_pair {left right x y channel macro_width site_width core_left} {
  set left_x [snap $x $core_left $site_width]
  set right_x [snap [expr {$x + $macro_width + $channel}] $core_left $site_width]
  place_macro -macro_name $left -location [list $left_x $y] -orientation MY
  place_macro -macro_name $right -location [list $right_x $y] -orientation R0
  utl::info FLW 923 "macros: $left MY and $right R0 at y $y"
}

# Feature pair nearest the west edge
set column_x [expr {$core_left + $gap}]
place_pair {*}$feature_banks $column_x $north_y $channel $macro_width $site_width $core_left

# Node pairs east of it, north and south
set pair 0
foreach {left right} $node_banks {
  set column [expr {1 + $pair % 2}]
  set x [expr {$core_left + $column * ($gap + $pair_width) + $gap}]
  set y [expr {$pair < 2 ? $north_y : $south_y}]
  place_pair $left $right $x $y $channel $macro_width $site_width $core_left
  incr pair
}

# Keep cells off the macro edges
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach name [concat $feature_banks $node_banks] {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

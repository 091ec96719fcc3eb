# Top supply ECO
# Straps are added to the routed top's M8 and M9 mesh, with vias where they
# cross the mesh, the top's M7 straps and the walkers' M7 supply pins. Signals
# route to M7 at most, so no signal wire is near them, and the rest of the
# grid, every cell and every wire stay as they are. Every new strap keeps
# 1 um from its neighbours on M8 and M9, the spacing of wide metal in the
# kit's rules (M8.S.8, M9.S.8).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/twe_top/ir_grid.tcl

# Collect the supply shapes of each net on M7 to M9, and the vias to copy
set shapes [dict create]
set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M7 M8}} {
          dict set vias $net_name [[$via getBottomLayer] getName] $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M8 M9}} {
        dict lappend shapes $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Add the walkers' M7 supply pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "twe_walker"} continue
    foreach pair [[$inst findITerm $net_name] getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] eq "M7"} {
        dict lappend shapes $net_name,M7 [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  foreach layer {M7 M8} {
    if {![dict exists $vias $net_name $layer]} {
      utl::error FLW 992 "supply ECO: no $layer via of $net_name to copy"
    }
  }
}

# Return the overlap of two boxes, or nothing
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  list $x0 $y0 $x1 $y1
}

# Return a via of the grid's kind that fits a crossing of the given size
# The grid's via keeps its cut size, cut spacing and enclosures, and takes as
# many rows and columns of cuts as the crossing holds. Each size is made once.
proc fit_via {base width height} {
  set params [$base getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set space_x [$params getXCutSpacing]
  set space_y [$params getYCutSpacing]
  set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set columns [expr {($width - 2 * $enclosure_x + $space_x) / ($cut_x + $space_x)}]
  set rows [expr {($height - 2 * $enclosure_y + $space_y) / ($cut_y + $space_y)}]
  if {$columns < 1 || $rows < 1} {
    return NULL
  }
  set name "[$base getName]_fit_${columns}_${rows}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$base getViaGenerateRule]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  return $via
}

# Place a via at the centre of each crossing of a new strap with others
proc add_vias {swire base new others} {
  set count 0
  foreach other $others {
    set crossing [overlap $new $other]
    if {$crossing eq ""} continue
    lassign $crossing x0 y0 x1 y1
    set via [fit_via $base [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {$via eq "NULL"} continue
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
    incr count
  }
  return $count
}

# Add the straps and their vias
set m8_added 0
set m9_added 0
set via_added 0
set m9_walker_added 0
set m9_dropped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m8_old [dict get $shapes $net_name,M8]
  set m9_old [dict get $shapes $net_name,M9]
  set m8_left [tcl::mathfunc::min {*}[lmap box $m8_old {lindex $box 0}]]
  set m8_right [tcl::mathfunc::max {*}[lmap box $m8_old {lindex $box 2}]]
  set m9_bottom [tcl::mathfunc::min {*}[lmap box $m9_old {lindex $box 1}]]
  set m9_top [tcl::mathfunc::max {*}[lmap box $m9_old {lindex $box 3}]]

  set m8_new {}
  foreach strap $::ir_m8_straps {
    lassign $strap strap_net low width
    if {$strap_net ne $net_name} continue
    set box [list $m8_left [expr {round($low * $::dbu)}] $m8_right [expr {round(($low + $width) * $::dbu)}]]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] {*}$box STRIPE
    lappend m8_new $box
  }
  set m9_new {}
  foreach strap $::ir_m9_straps {
    lassign $strap strap_net low width
    if {$strap_net ne $net_name} continue
    set box [list [expr {round($low * $::dbu)}] $m9_bottom [expr {round(($low + $width) * $::dbu)}] $m9_top]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M9] {*}$box STRIPE
    lappend m9_new $box
  }
  incr m8_added [llength $m8_new]
  incr m9_added [llength $m9_new]

  # Join the new M8 straps to M7 and M9, and the new M9 straps to all of M8
  set via7 [dict get $vias $net_name M7]
  set via8 [dict get $vias $net_name M8]
  foreach box $m8_new {
    incr via_added [add_vias $swire $via7 $box [dict get $shapes $net_name,M7]]
    incr via_added [add_vias $swire $via8 $box $m9_old]
  }
  foreach box $m9_new {
    incr via_added [add_vias $swire $via8 $box [concat $m8_old $m8_new]]
  }

  # Add the M9 straps over each walker, from its south to its north edge
  # A strap that meets no M8 strap of its rail is taken out again.
  set m9_layer [[ord::get_db_tech] findLayer M9]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "twe_walker"} continue
    set walker [$inst getBBox]
    foreach strap $::ir_m9_walker_straps {
      lassign $strap strap_net low width
      if {$strap_net ne $net_name} continue
      set x0 [expr {round($low * $::dbu)}]
      set x1 [expr {round(($low + $width) * $::dbu)}]
      if {$x0 < [$walker xMin] || $x1 > [$walker xMax]} continue
      set box [list $x0 [$walker yMin] $x1 [$walker yMax]]
      set sbox [odb::dbSBox_create $swire $m9_layer {*}$box STRIPE]
      set count [add_vias $swire $via8 $box [concat $m8_old $m8_new]]
      if {$count == 0} {
        odb::dbSBox_destroy $sbox
        incr m9_dropped
        continue
      }
      incr via_added $count
      incr m9_walker_added
    }
  }
}
utl::info FLW 990 "supply ECO: $m8_added M8 straps, $m9_added M9 straps, $m9_walker_added M9 straps over the walkers ($m9_dropped left out without vias) and $via_added vias added"
if {$m8_added + $m9_added == 0 || $m9_walker_added == 0 || $via_added == 0} {
  utl::error FLW 991 "supply ECO: nothing was added"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

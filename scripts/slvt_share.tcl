# SLVT share of standard cells
set limit_pct 25.0
set failures 0

# Count standard cells and SLVT cells, leaving out taps, fill and decap
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  if {![file exists $path] || [catch {odb::read_db $db $path}]} {
    return -code error "can't read $path"
  }
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  set walkers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master getName] eq "twe_walker"} {
      incr walkers
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list [$block getName] $cells $slvt $walkers]
}

# Print one share against the limit
proc judge {label cells slvt} {
  global limit_pct failures
  if {$cells == 0} {
    puts "slvt_share: $label: no standard cells FAIL"
    incr failures
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "slvt_share: %-28s %7d cells %6d SLVT  %5.2f%% (limit %.0f%%) %s" \
    $label $cells $slvt $share $limit_pct $verdict]
}

# Read each level given
set levels {}
set given 0
foreach {level variable} {walker WALKER_ODB top TOP_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  incr given
  puts "slvt_share: reading $::env($variable)"
  if {[catch {count_cells $::env($variable)} result]} {
    puts "slvt_share: $level: $result FAIL"
    incr failures
    continue
  }
  dict set levels $level $result
  lassign $result name cells slvt
  judge "$name" $cells $slvt
}
if {$given == 0} {
  puts "slvt_share: give WALKER_ODB, TOP_ODB or both FAIL"
  incr failures
}

# Combine the top with its walker instances
if {[dict exists $levels walker] && [dict exists $levels top]} {
  lassign [dict get $levels walker] walker_name walker_cells walker_slvt
  lassign [dict get $levels top] top_name top_cells top_slvt walkers
  if {$walkers != 4} {
    puts "slvt_share: $top_name holds $walkers walker instances, expected 4 FAIL"
    incr failures
  }
  judge "block (top + $walkers x walker)" \
    [expr {$top_cells + $walkers * $walker_cells}] [expr {$top_slvt + $walkers * $walker_slvt}]
}

puts "SLVT SHARE [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]

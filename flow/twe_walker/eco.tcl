# Walker timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed wires
# The flow's estimate read up to 20 ps better than sign-off on the paths into
# the feature banks, so the ECO times the extracted parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
set_propagated_clock [all_clocks]

# Return the faster flavour of a cell, or nothing
proc faster_master {name} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $name]} {
      set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $slow]]$fast]
      if {$twin ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}

# Swap the cells of failing setup paths to faster flavours
# Only the Vt flavour changes, so the routing stays as it is. A cell is left
# alone when its hold slack at the fast corner is under ECO_HOLD_MARGIN, and
# registers are never swapped.
set swapped {}
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set path_pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend path_pins [get_property $point pin]
    }
  }
  set candidates {}
  foreach pin $path_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [faster_master [$master getName]] eq ""} continue
    set min_slack [get_property $pin slack_min]
    if {$min_slack ne "" && $min_slack < $::env(ECO_HOLD_MARGIN)} continue
    lappend swapped [$inst getName]
    lappend candidates $inst
  }
  foreach inst $candidates {
    $inst swapMaster [faster_master [[$inst getMaster] getName]]
  }
  set changed [llength $candidates]
  utl::info FLW 970 [format "eco: round %d, %d failing endpoints, %d cells swapped" $round [llength $paths] $changed]
  if {$changed == 0} {
    break
  }
}
utl::info FLW 971 "eco: [llength $swapped] cells swapped to a faster flavour"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

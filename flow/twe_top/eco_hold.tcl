# Top timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
set target $::env(ECO_HOLD_TARGET)
set step $::env(ECO_HOLD_STEP)

# Read sign-off's slack of each endpoint, worst over the modes and corners
set hold [dict create]
set setup [dict create]
set port_hold [dict create]
set tables [glob -nocomplain $::env(ECO_SIGNOFF_TIMING)/*/*/sta.tsv]
if {[llength $tables] == 0} {
  utl::error FLW 940 "timing ECO: no sign-off timing in $::env(ECO_SIGNOFF_TIMING)"
}
foreach table $tables {
  set stream [open $table]
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack"} continue
    lassign [lrange $fields 4 5] slack endpoint
    if {![string is double -strict $slack]} {
      utl::error FLW 941 "timing ECO: unreadable line in $table: $line"
    }

    # Sort the check into setup, register hold and port hold
    # Setup repair takes register, latch and output paths alike.
    switch -- [lindex $fields 2] {
      setup - {latch setup} - {output setup} { set table_name setup }
      hold { set table_name hold }
      {output hold} { set table_name port_hold }
      default { utl::error FLW 939 "timing ECO: unknown check in $table: $line" }
    }
    set ps [expr {1000.0 * $slack}]
    if {![dict exists [set $table_name] $endpoint] || $ps < [dict get [set $table_name] $endpoint]} {
      dict set $table_name $endpoint $ps
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    utl::error FLW 942 "timing ECO: no slack rows in $table"
  }
}

# Find a load pin by its sign-off name
proc find_load {name} {
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] != 1} {
    # A walker pin's bus bit is found by its plain name.
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    return NULL
  }
  return [sta::sta_to_db_pin $pin]
}

# List the endpoints below the target
# Hold checks on walker pins take ECO_HOLD_MACRO_MARGIN ps more. The flat
# timing of the hierarchy read the link-to-walker paths 9.8 to 10.1 ps below
# the top's sign-off on the walker's timing model, whose hold constraints are
# single values (runs/closure_2.rst).
set macro_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MACRO_MARGIN] ? $::env(ECO_HOLD_MACRO_MARGIN) : 0.0}]
set misses {}
set macro_misses 0
dict for {endpoint slack} $hold {
  set load [find_load $endpoint]
  set goal $target
  if {$load ne "NULL" && [[[$load getInst] getMaster] getName] eq "twe_walker"} {
    set goal [expr {$target + $macro_margin}]
  }
  if {$slack < $goal} {
    lappend misses [list $endpoint $slack $goal]
    if {$goal > $target} {
      incr macro_misses
    }
  }
}
utl::info FLW 943 [format "hold ECO: %d endpoints below %.1f ps in %d sign-off tables, %d of them walker pins below %.1f ps" \
  [llength $misses] $target [llength $tables] $macro_misses [expr {$target + $macro_margin}]]

# Report port hold misses, which the ECO leaves alone
dict for {endpoint slack} $port_hold {
  if {$slack < 0.0} {
    utl::warn FLW 938 [format "timing ECO: output %s misses hold by %.1f ps and is not repaired" $endpoint $slack]
  }
}

# List the setup misses
# An endpoint below ECO_SETUP_TARGET ps counts as a miss, so that the ECO can
# win back what the supply ECO before it cost.
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set setup_misses 0
dict for {endpoint slack} $setup {
  if {$slack < $setup_target} {
    incr setup_misses
  }
}
utl::info FLW 952 [format "timing ECO: %d endpoints below %.1f ps of setup in the sign-off tables" $setup_misses $setup_target]

# Find SRAM clock pins on leaves that also clock registers
# The clock step hung both stage SRAMs on one leaf of 30 registers, whose far
# registers then saw clock edges of up to 72 ps against 60 ps.
set shared_leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "twe_walker"} continue
  set clock_pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers > 0} {
    dict lappend shared_leaves [$net getName] $clock_pin
  }
}

# Take out the fillers and start incremental routing
set changed {}
set editing [expr {[llength $misses] > 0 || $setup_misses > 0 || $::env(ECO_REPAIR_DESIGN) || [dict size $shared_leaves] > 0}]
if {$editing} {
  remove_fillers
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  global_route -start_incremental
}

# Give those SRAM clock pins a leaf buffer of their own
# The new buffer is a twin of the leaf buffer on the same input net, so the
# SRAMs keep their clock arrival.
set clock_added {}
set clock_touched {}
dict for {name pins} $shared_leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set leaf [$driver getInst]
  set leaf_input NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] eco_sram_clk_[llength $clock_added]]
  set twin_net [odb::dbNet_create $block eco_sram_clk_[llength $clock_added]_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [$leaf_input getNet]
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $twin_net
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [[$leaf getBBox] xMin] leaf_x
  set leaf_y [[$leaf getBBox] yMin]
  $twin setLocation [expr {($leaf_x + $sum_x / [llength $pins]) / 2}] [expr {($leaf_y + $sum_y / [llength $pins]) / 2}]
  $twin setPlacementStatus PLACED
  lappend clock_added $twin
  lappend clock_touched $net [$leaf_input getNet]
  utl::info FLW 937 "timing ECO: [llength $pins] SRAM clock pins moved from [$leaf getName] to [$twin getName]"
}

# Repair slew and setup on sign-off's own extraction
# Every cell that the repairs add or resize is legalized below, and the
# nets on its pins are routed again.
if {$setup_misses > 0 || $::env(ECO_REPAIR_DESIGN)} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef $::env(ECO_SIGNOFF_PARASITICS)/$file
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  }
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  utl::info FLW 953 "timing ECO: repair added or resized [llength $changed] cells"
}

# Take detours out of the setup misses' paths
# A buffer or inverter that stands more than ECO_DETOUR_SLACK um outside the
# box of its driver and its load lengthens the path by twice that distance.
# On the worst path into each endpoint below the setup target, such a cell
# moves to the middle of its driver and its load, from the start of the path
# on. Crossing repeaters keep the places that the channels allow them.
# Placement repair left two buffers of scan_out[4] 143 um east of the
# crossing chain that they follow (runs/closure_2.rst).
set moved {}
proc pin_center {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$setup_misses > 0 && [env_var_exists_and_non_empty ECO_DETOUR_SLACK]} {
  set dbu [$block getDbUnitsPerMicron]
  set slack_dbu [expr {round($::env(ECO_DETOUR_SLACK) * $dbu)}]
  dict for {endpoint slack} $setup {
    if {$slack >= $setup_target} continue
    set end_pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $endpoint]]
    if {[llength $end_pin] != 1} {
      # A port's bus bit is found by its plain name.
      set end_pin [get_ports -quiet $endpoint]
    }
    if {[llength $end_pin] != 1} {
      utl::error FLW 976 "timing ECO: setup endpoint $endpoint is not in the database"
    }
    set ends [find_timing_paths -to $end_pin -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} continue
    # The path's pins, from its start on, without its clock network
    set data {}
    foreach pin [lreverse [[[lindex $ends 0] path] pins]] {
      if {![$pin is_top_level_port]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      }
      lappend data $pin
    }
    # Stages are output pins of single-input cells between two path pins
    for {set index 1} {$index + 2 < [llength $data]} {incr index} {
      set input [lindex $data $index]
      set output [lindex $data [expr {$index + 1}]]
      if {[$input is_top_level_port] || [$output is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $output] getInst]
      if {[[sta::sta_to_db_pin $input] getInst] ne $inst} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match crossing_* [$inst getName]]} continue
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
      }
      if {$inputs != 1 || [llength [[[sta::sta_to_db_pin $output] getNet] getITerms]] + [llength [[[sta::sta_to_db_pin $output] getNet] getBTerms]] != 2} continue
      lassign [pin_center [lindex $data [expr {$index - 1}]]] driver_x driver_y
      lassign [pin_center [lindex $data [expr {$index + 2}]]] load_x load_y
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set out_x [expr {max(min($driver_x, $load_x) - $x, $x - max($driver_x, $load_x), 0)}]
      set out_y [expr {max(min($driver_y, $load_y) - $y, $y - max($driver_y, $load_y), 0)}]
      if {$out_x <= $slack_dbu && $out_y <= $slack_dbu} continue
      set new_x [expr {($driver_x + $load_x) / 2 - ([$box xMax] - [$box xMin]) / 2}]
      set new_y [expr {($driver_y + $load_y) / 2 - ([$box yMax] - [$box yMin]) / 2}]
      utl::info FLW 977 [format "timing ECO: %s on the path into %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um outside its driver and load" \
        [$inst getName] $endpoint [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [expr {double(max($out_x, $out_y)) / $dbu}]]
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
  }
  utl::info FLW 978 "timing ECO: [llength $moved] cells moved off detours"
}

# Put a chain of delay buffers in front of each missing endpoint
# Each buffer gives at least ECO_HOLD_STEP ps at the fast corner. The chain
# is cut short where sign-off's setup slack of the endpoint has no room for
# it at ECO_HOLD_SETUP_COST ps a buffer.
set added {}
set touched {}
foreach miss $misses {
  lassign $miss endpoint slack goal
  set load [find_load $endpoint]
  if {$load eq "NULL"} {
    utl::error FLW 944 "hold ECO: endpoint $endpoint is not in the database"
  }
  set count [expr {int(ceil(($goal - $slack) / $step))}]
  set room [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : 1e9}]
  set allowed [expr {int(floor(($room - $goal) / $::env(ECO_HOLD_SETUP_COST)))}]
  if {$allowed < $count} {
    utl::warn FLW 945 [format "hold ECO: %s needs %d buffers, setup slack %.1f ps allows %d" \
      $endpoint $count $room $allowed]
    set count [expr {max(0, $allowed)}]
  }
  set net [$load getNet]
  lappend touched $net
  set location [[$load getInst] getLocation]
  if {[[[$load getInst] getMaster] isBlock]} {
    # A walker pin's buffers start at the pin, not at the walker's origin.
    set box [$load getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  for {set index 0} {$index < $count} {incr index} {
    set name eco_hold_[llength $added]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    set load [$buffer findITerm A]
  }
  utl::info FLW 946 [format "hold ECO: %s at %.1f ps gets %d buffers" $endpoint $slack $count]
}

# Legalize the new and resized cells with every other cell held in place
set moving [concat $added $changed $clock_added $moved]
lappend touched {*}$clock_touched
if {[llength $moving] > 0} {
  foreach inst [concat $changed $moved] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set touched [lsort -unique $touched]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the changed nets again, with those whose pins lost access before
  set stream [open $::env(ECO_ROUTE_PINS)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set split [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $line [expr {$split + 1}] end]] eq "NULL"} {
      utl::error FLW 936 "timing ECO: no pin $line"
    }
    lappend touched [[$inst findITerm [string range $line [expr {$split + 1}] end]] getNet]
  }
  close $stream
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Route, and take out the wires of nets whose pins lose access
  # The router can stop on a pin of a net that the ECO did not touch
  # (DRT-1231). That net is routed again with the new ones.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
      break
    }
    # The error carries only its number, so the pin is read from the log.
    set log_text ""
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    if {[file exists $log_file]} {
      set stream [open $log_file]
      set log_text [read $stream]
      close $stream
    }
    set found [regexp -all -inline {Pin (\S+) does not have access point} $log_text]
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![string match *DRT-1231* $message] || [llength $found] == 0} {
      utl::error FLW 949 "timing ECO: detailed route stopped: $message"
    }
    set pin_name [lindex $found end]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 950 "timing ECO: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    utl::warn FLW 951 "timing ECO: $pin_name has no access point, net [$net getName] is routed again"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations > 0} {
    utl::error FLW 947 "timing ECO: detailed route left $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
} elseif {$editing} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}
utl::info FLW 948 "timing ECO: [llength $added] hold buffers of $::env(ECO_HOLD_BUFFER) on [llength $misses] endpoints, [llength $changed] cells from setup repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

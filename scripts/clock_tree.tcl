# Clock insertion and skew across the hierarchy
set insertion_limit 595.0
set walker_skew_limit 80.0
set block_skew_limit 100.0
set failures 0

# Check the inputs
foreach variable {TOP_NETLIST WALKER_NETLIST TOP_SPEF WALKER_SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "clock_tree: $variable names no file FAIL"
    puts "CLOCK TREE FAIL"
    exit 1
  }
}

# Read the slow corner
puts "clock_tree: reading SS libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the walker netlist
puts "clock_tree: reading $::env(WALKER_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(WALKER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design twe_top

# Annotate each level
puts "clock_tree: reading $::env(TOP_SPEF) and $::env(WALKER_SPEF) for u_walker0 to u_walker3"
read_spef $::env(TOP_SPEF)
foreach walker {u_walker0 u_walker1 u_walker2 u_walker3} {
  read_spef -path $walker $::env(WALKER_SPEF)
}

# Apply the functional constraints with propagated clocks
set ::env(SIGNOFF_MODE) func
read_sdc constraints/twe_top.sdc
set_propagated_clock [all_clocks]

# Look for a built tree
# Before clock tree synthesis the clk net of each level drives every sink
# directly. A built tree leaves only a few buffers, walker pins and gates on it.
foreach net {clk u_walker0/clk u_walker1/clk u_walker2/clk u_walker3/clk} {
  set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
  if {$loads > 64} {
    puts "clock_tree: no clock tree, net $net drives $loads pins directly FAIL"
    incr failures
  }
}

# Collect the rise arrival at every clock pin of clk
puts "clock_tree: measuring arrivals"
set groups {top walker0 walker1 walker2 walker3 macros}
foreach group $groups {
  dict set pins $group {}
}
set unclocked 0
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  if {[string match fakeram* [[[$pin instance] cell] name]]} {
    set group macros
  } elseif {[regexp {^u_walker([0-3])/} $name -> index]} {
    set group walker$index
  } else {
    set group top
  }
  dict lappend pins $group [list $arrival $name]
}
if {$unclocked > 0} {
  puts "clock_tree: $unclocked clock pins have no arrival FAIL"
  incr failures
}

# Find the earliest arrival among a net's loads
proc earliest_load {net} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  return [expr {[llength $arrivals] > 0 ? [format %.1f [tcl::mathfunc::min {*}$arrivals]] : "none"}]
}

# Report the port's own share
# The SDC drives clk from a buffer, and its delay is part of every arrival.
# It is kept in the figures, which errs on the safe side.
puts "clock_tree: driving cell and port wire, earliest load of clk: [earliest_load clk] ps"

# Summarize one group of pins
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

# Report each group
puts [format "clock_tree: %-8s %6s %9s %9s %9s" group pins min_ps max_ps skew_ps]
foreach group $groups {
  lassign [spread [dict get $pins $group]] count early late
  if {$count == 0} {
    puts "clock_tree: $group has no clock pins FAIL"
    incr failures
    continue
  }
  puts [format "clock_tree: %-8s %6d %9.1f %9.1f %9.1f  latest %s" $group $count \
    [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $late 1]]
}

# Split each walker's latency at its clock pin
foreach index {0 1 2 3} {
  set pin_arrival [earliest_load u_walker$index/clk]
  lassign [spread [dict get $pins walker$index]] count early late
  if {$count > 0 && $pin_arrival ne "none"} {
    puts [format "clock_tree: walker%d clock pin %.1f ps, inside the walker %.1f ps" \
      $index $pin_arrival [expr {[lindex $late 0] - $pin_arrival}]]
  }
}

# Judge one figure against its limit
proc judge {label value limit} {
  global failures
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "clock_tree: %-32s %9.1f ps (limit %.0f ps) %s" $label $value $limit $verdict]
}

# Judge the registers, macros aside
set registers {}
foreach group {top walker0 walker1 walker2 walker3} {
  lappend registers {*}[dict get $pins $group]
  lassign [spread [dict get $pins $group]] count early late
  if {$count > 0 && $group ne "top"} {
    judge "skew in $group" [expr {[lindex $late 0] - [lindex $early 0]}] $walker_skew_limit
  }
}
lassign [spread $registers] count early late
if {$count > 0} {
  judge "skew across the block" [expr {[lindex $late 0] - [lindex $early 0]}] $block_skew_limit
  judge "insertion delay" [lindex $late 0] $insertion_limit
}

puts "CLOCK TREE [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]

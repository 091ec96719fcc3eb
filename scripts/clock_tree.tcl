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

# Collect the rise arrival at every clock sink of clk
# A sink is a register or an SRAM clock pin. Each goes in the group of its
# level, and SRAM pins in a group of their own.
puts "clock_tree: measuring arrivals"
set levels {top walker0 walker1 walker2 walker3}
set groups {}
foreach level $levels {
  lappend groups $level "$level SRAMs"
}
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
  set group [expr {[regexp {^u_walker([0-3])/} $name -> index] ? "walker$index" : "top"}]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append group " SRAMs"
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
set pin_arrival [earliest_load clk]
if {![string is double -strict $pin_arrival]} {
  puts "clock_tree: no arrival at the loads of clk FAIL"
  puts "CLOCK TREE FAIL"
  exit 1
}
puts "clock_tree: driving cell and port wire, earliest load of clk: $pin_arrival ps"
# Summarize one group of pins
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

# Report each group from the clock pin
puts [format "clock_tree: %-14s %6s %9s %9s %9s" group pins min_ps max_ps skew_ps]
foreach group $groups {
  lassign [spread [dict get $pins $group]] count early late
  if {$count == 0} {
    puts "clock_tree: $group has no clock pins FAIL"
    incr failures
    continue
  }
  puts [format "clock_tree: %-14s %6d %9.1f %9.1f %9.1f  latest %s" $group $count \
    [lindex $early 0] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] [lindex $late 1]]
}

# Split each walker's latency at its clock pin
foreach index {0 1 2 3} {
  set walker_pin [earliest_load u_walker$index/clk]
  lassign [spread [concat [dict get $pins walker$index] [dict get $pins "walker$index SRAMs"]]] count early late
  if {$count > 0 && $walker_pin ne "none"} {
    puts [format "clock_tree: walker%d clock pin %.1f ps, latest sink %.1f ps inside the walker" \
      $index $walker_pin [expr {[lindex $late 0] - $walker_pin}]]
  }
}

# Find the registers beside an SRAM clock pin
# These are the registers on its own leaf, or else those on the leaves that
# share the input net of its leaf buffer. Other SRAM clock pins on the same
# leaf are not registers and are left out.
proc is_sram_pin {pin} {
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}
proc leaf_registers {pin} {
  set net [get_nets -of_objects $pin]
  set registers {}
  foreach sink [get_pins -of_objects $net -filter "direction == input && is_clock"] {
    if {![is_sram_pin $sink]} {
      lappend registers [get_full_name $sink]
    }
  }
  if {[llength $registers] > 0} {
    return $registers
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set registers {}
  foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    foreach sibling [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $sibling] -filter "direction == output"] {
        foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && is_clock"] {
          if {![is_sram_pin $sink]} {
            lappend registers [get_full_name $sink]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# State each SRAM pin's offset from the registers beside it
foreach level $levels {
  set offsets {}
  foreach entry [dict get $pins "$level SRAMs"] {
    lassign $entry arrival name
    set neighbours [leaf_registers [get_pins $name]]
    if {[llength $neighbours] == 0} {
      puts "clock_tree: $name has no registers beside it FAIL"
      incr failures
      continue
    }
    set sum 0.0
    foreach neighbour $neighbours {
      set sum [expr {$sum + [get_property [get_pins $neighbour] arrival_max_rise]}]
    }
    set offset [expr {$arrival - $sum / [llength $neighbours]}]
    lappend offsets $offset
    if {$level eq "top"} {
      puts [format "clock_tree: %s %.1f ps, %+.1f ps from the registers beside it (mean of %d)" \
        $name $arrival $offset [llength $neighbours]]
    }
  }
  if {[llength $offsets] > 0} {
    puts [format "clock_tree: %s SRAM pins stand %+.1f to %+.1f ps from the registers beside them" \
      $level [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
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

# Judge skew over the registers, SRAM pins aside
set registers {}
foreach level $levels {
  lappend registers {*}[dict get $pins $level]
  lassign [spread [dict get $pins $level]] count early late
  if {$count > 0 && $level ne "top"} {
    judge "skew in $level" [expr {[lindex $late 0] - [lindex $early 0]}] $walker_skew_limit
  }
}
lassign [spread $registers] count early late
if {$count > 0} {
  judge "skew across the block" [expr {[lindex $late 0] - [lindex $early 0]}] $block_skew_limit
  puts [format "clock_tree: latest register %.1f ps, %s" [lindex $late 0] [lindex $late 1]]
}

# Judge insertion delay over every sink
set sinks {}
foreach group $groups {
  lappend sinks {*}[dict get $pins $group]
}
lassign [spread $sinks] count early late
if {$count > 0} {
  puts [format "clock_tree: latest sink %s, %.1f ps (%.1f ps after the earliest load of clk)" \
    [lindex $late 1] [lindex $late 0] [expr {[lindex $late 0] - $pin_arrival}]]
  judge "insertion delay, every sink" [lindex $late 0] $insertion_limit
}

puts "CLOCK TREE [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]

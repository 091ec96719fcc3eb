# Clock insertion and skew

set block [ord::get_db_block]
set report_corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "slow"}]
set macro_clock_pin [expr {[info exists ::env(MACRO_CLOCK_PIN)] ? $::env(MACRO_CLOCK_PIN) : "clk"}]

# Summarize a list of latencies in ps
proc latency_summary {times} {
  if {[llength $times] == 0} {
    return "none"
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%d pins, min %.1f max %.1f mean %.1f skew %.1f ps" [llength $times] \
    $low $high [expr {$sum / [llength $times]}] [expr {$high - $low}]]
}

# Read the sign-off arrival helpers where the SDC did not
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Collect the rising clock arrival at each register and macro clock pin
# Registers are the sinks that sign-off counts, macros and clock gates aside.
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict exists $corners $report_corner]} {
      lappend registers [expr {1e12 * [dict get $corners $report_corner]}]
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm $macro_clock_pin] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/$macro_clock_pin]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $report_corner]} {
      lappend macros [expr {1e12 * [dict get $corners $report_corner]}]
    }
  }
}
# Find the arrival at the clock pin itself
# The constraints give the clock port a driving cell, whose delay is part of
# the top's trunk and not of this block's tree.
set pin_arrival 0.0
set clock_net [[$block findBTerm [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]] getNet]
foreach iterm [$clock_net getITerms] {
  set pin [sta::find_pin [$iterm getName]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners $report_corner]} {
      set pin_arrival [expr {max($pin_arrival, 1e12 * [dict get $corners $report_corner])}]
    }
  }
}
set from_pin {}
foreach time $registers {
  lappend from_pin [expr {$time - $pin_arrival}]
}

puts "CLOCK $report_corner registers: [latency_summary $registers]"
puts "CLOCK $report_corner macros: [latency_summary $macros]"
puts [format "CLOCK %s clock pin arrival %.1f ps" $report_corner $pin_arrival]
puts "CLOCK $report_corner registers from the clock pin: [latency_summary $from_pin]"

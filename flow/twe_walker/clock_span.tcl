# Walker register clock span

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time the routed clock tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/clock_report.tcl

# Write the registers' span from the clock pin for the top's clock step
if {[llength $from_pin] == 0} {
  utl::error FLW 995 "clock span: no register clock pins timed"
}
set stream [open $::env(CLOCK_SPAN_FILE) w]
puts $stream [format "%.1f %.1f" [tcl::mathfunc::min {*}$from_pin] [tcl::mathfunc::max {*}$from_pin]]
close $stream
puts "clock span: [string trim [exec cat $::env(CLOCK_SPAN_FILE)]] ps written to $::env(CLOCK_SPAN_FILE)"

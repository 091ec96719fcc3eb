# Flat timing across the hierarchy
set failures 0

# Check the inputs
foreach variable {TOP_NETLIST WALKER_NETLIST TOP_SPEF WALKER_SPEF} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "flat_timing: $variable names no file FAIL"
    puts "FLAT TIMING FAIL"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "flat_timing: corner $corner or mode $mode unknown FAIL"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Read one corner
puts "flat_timing: reading $corner libraries"
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the walker netlist
puts "flat_timing: reading $::env(WALKER_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(WALKER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design twe_top

# Annotate each level
puts "flat_timing: reading $::env(TOP_SPEF) and $::env(WALKER_SPEF) for each walker"
read_spef $::env(TOP_SPEF)
foreach walker {u_walker0 u_walker1 u_walker2 u_walker3} {
  if {[info exists ::env(SKIP_WALKER_SPEF)] && $walker eq $::env(SKIP_WALKER_SPEF)} {
    puts "flat_timing: leaving $walker without parasitics"
    continue
  }
  read_spef -path $walker $::env(WALKER_SPEF)
}

# Apply the mode
# The port budgets count from the mean clock arrival only once the tree is
# taken as built. Without it they count from an ideal edge, and every port
# path read about 500 ps off.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/twe_top.sdc
set_propagated_clock [all_clocks]

# Derate the walker SRAMs too
# The top's constraints derate only the top's own macros, because the walker
# is a Liberty view there. Read flat, its banks need the walker's 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Count loaded nets without parasitics
# Unused input ports (the upper cfg_wdata bits, and scan inputs before
# stitching) drive no load and have no parasitics, so they are not counted.
set annotation_report $report_dir/${corner}_${mode}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set listing 0
set found 0
set unannotated 0
set unloaded 0
set channel [open $annotation_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    incr found
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    incr found
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    if {[incr unannotated] <= 10} {
      puts "flat_timing: no parasitics on $name"
    }
  }
}
close $channel
if {$found != 2} {
  puts "flat_timing: unparsed annotation report $annotation_report FAIL"
  incr failures
}
puts [format "flat_timing: %s %-5s %6d unannotated loaded nets (limit 0), %d drivers without load %s" \
  $corner $mode $unannotated $unloaded [expr {$unannotated == 0 ? "PASS" : "FAIL"}]]
if {$unannotated > 0} {
  incr failures
}

# Judge setup and hold
puts "flat_timing: timing $corner $mode"
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {abs($worst) > 1e6} {
    puts "flat_timing: $corner $mode $check has no constrained path FAIL"
    incr failures
    continue
  }
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "flat_timing: %s %-5s %-5s WNS %9.1f ps  TNS %12.1f ps (limit 0) %s" \
    $corner $mode $check $worst $total $verdict]
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap} -digits 1 \
    > $report_dir/${corner}_${mode}_${check}.rpt
}

puts "flat_timing: paths in $report_dir/${corner}_${mode}_*.rpt"
puts "FLAT TIMING $corner $mode [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]

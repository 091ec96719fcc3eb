# Walker partition constraints

# Select the mode
# The flow reads this file with no mode set and leaves test_mode and scan_en
# free, so that shift paths get hold repair. Sign-off reads it for func and shift.
set walker_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set walker_mode $::env(SIGNOFF_MODE)
}

# Core clock
set clock_period [expr {$walker_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold the test pins at 0 in functional mode.
if {$walker_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Hold the test pins at 1 while the chains shift.
if {$walker_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The top drives and samples every walker port from a register in the
# channel. Of the functional period the walker keeps 600 ps, and the channel
# wire and the top's register take 400 ps. In shift every port gets 30% of
# the period, as the top's test pins do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {$walker_mode eq "shift" ? 3000 : 400}]
set_input_delay {*}$outside -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

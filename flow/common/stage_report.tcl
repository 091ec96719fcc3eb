# Stage summary

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Count cells, area and threshold flavours
# Taps count toward the utilization but not toward the cells.
set cells 0
set cell_area 0.0
set macro_area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Report timing at both corners
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "STAGE cells %d area %.1f um2 utilization %.1f%% SLVT %.1f%% LVT %.1f%%" \
  $cells $cell_area $utilization [expr {100.0 * $flavour(SL) / $cells}] \
  [expr {100.0 * $flavour(L) / $cells}]]
puts [format "STAGE setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Top scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set block [ord::get_db_block]

# Follow a net through buffers to the pins that it reaches
proc reached_pins {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[reached_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# Check the walker chains
# Bits 4k to 4k+3 of the scan ports belong to walker k and are joined in the
# RTL, so they are only checked here.
set broken 0
for {set bit 0} {$bit < 16} {incr bit} {
  set walker u_walker[expr {$bit / 4}]
  set pin "scan_in\[[expr {$bit % 4}]\]"
  set reached [reached_pins [[$block findBTerm "scan_in\[$bit\]"] getNet]]
  if {$reached ne [list $walker/$pin]} {
    utl::warn FLW 971 "scan: scan_in\[$bit\] reaches {$reached}, not $walker/$pin"
    incr broken
  }
  set pin "scan_out\[[expr {$bit % 4}]\]"
  set reached [reached_pins [[[$block findInst $walker] findITerm $pin] getNet]]
  if {$reached ne [list "scan_out\[$bit\]"]} {
    utl::warn FLW 972 "scan: $walker/$pin reaches {$reached}, not scan_out\[$bit\]"
    incr broken
  }
}
if {$broken > 0} {
  utl::error FLW 973 "scan: $broken walker chain connections are wrong"
}
utl::info FLW 974 "scan: scan_in and scan_out bits 0 to 15 join the walker chains"

# Stitch the top's own flops into chains 16 to 19
# Both stages of every synchronizer are kept off the end of a chain, because
# the scan output would load a first stage, which the crossing check refuses.
set ::env(SCAN_IN_PORTS) [lmap bit {16 17 18 19} {string cat "scan_in\[$bit\]"}]
set ::env(SCAN_OUT_PORTS) [lmap bit {16 17 18 19} {string cat "scan_out\[$bit\]"}]
set ::env(SCAN_SYNC_FIRST) {*sync_stage1* *sync.q$*}
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Repeat the new chain nets that cross to the east walkers
# Stitching by location joins registers on both sides of the channels, and
# those nets were made after the placement step's crossings.
source $::env(PROJECT_DIR)/flow/twe_top/crossing.tcl

# Legalize the port buffers, lockup latches and repeaters
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/stage_end.tcl
orfs_write_db $::env(RESULTS_DIR)/3_7_scan.odb

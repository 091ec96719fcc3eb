# Constraint and supply checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_db $database
set block [ord::get_db_block]
set failures 0
puts "CHECK [$block getName]: $database"

# Read the committed constraints afresh
# Any warning fails, because a name that matches nothing only warns.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
puts "CHECK sdc: $unmatched warnings while reading [file tail $::env(SDC_FILE)]"
if {$unmatched > 0} {
  incr failures
}

# Look for unconstrained endpoints, unclocked registers and loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set problems [regexp -all -line {^Warning: } $setup_log]
puts "CHECK timing setup: $problems problems"
if {$problems > 0} {
  incr failures
}

# Every supply pin must be on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "CHECK supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr loose
    }
  }
}
puts "CHECK supply: $loose supply pins off their nets"
if {$loose > 0} {
  incr failures
}

# The grid must reach its pins and every macro
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "CHECK grid: $net is broken ($message)"
    incr failures
  } else {
    puts "CHECK grid: $net connected"
  }
}

if {$failures > 0} {
  utl::error FLW 941 "CHECK FAIL: $failures checks failed on [$block getName]"
}
puts "CHECK PASS: [$block getName]"

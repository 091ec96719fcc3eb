# Scan chain trace

set block [ord::get_db_block]
set level [$block getName]
set chains_file $::env(CHAINS_FILE)

# Read the walker's chains, which the top enters through its instances
set walker_chains {}
if {[info exists ::env(WALKER_CHAINS)] && [file exists $::env(WALKER_CHAINS)]} {
  set channel [open $::env(WALKER_CHAINS)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      lassign $line index flops inversions
      dict set walker_chains $index [list $flops $inversions]
    }
  }
  close $channel
}

# Look for stitching
# Before stitching every scan flop loops its own QN into SI and the scan
# inputs drive nothing.
set scan_flops 0
set looped 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  set scan_input [[$inst findITerm SI] getNet]
  set output [$inst findITerm QN]
  if {$output ne "NULL" && $scan_input ne "NULL" && $scan_input eq [$output getNet]} {
    incr looped
  }
}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_ports [$bterm getName]
  }
}
set scan_ports [lsort -dictionary $scan_ports]
set idle_ports 0
foreach port $scan_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    incr idle_ports
  }
}
puts "scan_shift: $level has $scan_flops scan flops and [llength $scan_ports] scan inputs"
if {$scan_flops == 0 || $looped > 0 || $idle_ports > 0} {
  puts "scan_shift: $level chains not stitched ($looped flops loop QN into SI, $idle_ports scan inputs drive nothing) FAIL"
  exit 1
}

# Find the next chain element behind a net, through buffers and inverters
# Returns the list of {kind iterm-or-bterm inversions} endpoints that it finds.
proc next_elements {net inversions depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [$master getName]
    if {[string match SDF* $name] && $pin eq "SI"} {
      lappend found [list flop $iterm $inversions]
    } elseif {[string match DLL* $name] && $pin eq "D"} {
      lappend found [list latch $iterm $inversions]
    } elseif {$name eq "twe_walker" && [string match {scan_in\[*\]} $pin]} {
      lappend found [list walker $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend found {*}[next_elements $output $inversions [expr {$depth + 1}]]
    } elseif {[string match INV* $name]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend found {*}[next_elements $output [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Follow each chain from its scan input to its scan output
# Each line of the chains file gives the chain, its flops and its inversions.
set chained 0
set failures 0
set channel [open $chains_file w]
foreach port $scan_ports {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set inversions 0
  set ended 0
  while {!$ended} {
    set elements [next_elements $net 0 0]
    if {[llength $elements] != 1} {
      set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      puts "scan_shift: $level chain $index breaks after $flops flops at net $net_name ([llength $elements] successors) FAIL"
      incr failures
      break
    }
    lassign [lindex $elements 0] kind element path_inversions
    incr inversions $path_inversions
    set inst [expr {$kind eq "port" ? "" : [$element getInst]}]
    switch $kind {
      port {
        if {[$element getName] ne "scan_out\[$index\]"} {
          puts "scan_shift: $level chain $index ends at [$element getName] FAIL"
          incr failures
        }
        set ended 1
      }
      flop {
        incr flops
        set output [$inst findITerm QN]
        if {$output ne "NULL"} {
          incr inversions
        } else {
          set output [$inst findITerm Q]
        }
        set net [$output getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      walker {
        regexp {\[(\d+)\]} [[$element getMTerm] getName] -> walker_index
        if {![dict exists $walker_chains $walker_index]} {
          puts "scan_shift: $level chain $index enters [$inst getName] chain $walker_index, which is not traced FAIL"
          incr failures
          break
        }
        lassign [dict get $walker_chains $walker_index] walker_flops walker_inversions
        incr flops $walker_flops
        incr inversions $walker_inversions
        set net [[$inst findITerm "scan_out\[$walker_index\]"] getNet]
      }
    }
    if {$flops > 100000} {
      puts "scan_shift: $level chain $index does not end FAIL"
      incr failures
      break
    }
  }
  if {$ended} {
    puts [format "scan_shift: %s chain %2d: %5d flops, %5d inversions" $level $index $flops $inversions]
    puts $channel "$index $flops $inversions"
    incr chained $flops
  }
}
close $channel

# Every scan flop of this level must sit on a chain
set own_flops $chained
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "twe_walker"} {
    set own_flops [expr {$own_flops - [tcl::mathop::+ {*}[lmap {index entry} $walker_chains {lindex $entry 0}]]}]
  }
}
if {$own_flops != $scan_flops} {
  puts "scan_shift: $level chains hold $own_flops of its $scan_flops scan flops FAIL"
  incr failures
}
exit [expr {$failures == 0 ? 0 : 1}]

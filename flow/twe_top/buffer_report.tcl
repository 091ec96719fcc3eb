# Hold and clock delay buffers of the top, by group
read_db $::env(BUFFER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_hold {inst} {
  string match -nocase {hold*} [$inst getName]
}

proc is_eco_hold {inst} {
  string match {eco_hold_*} [$inst getName]
}

# Find the root port of a clock pin's net through the buffers before it
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return none
    }
    set net $input
  }
  return none
}

# Name the clock of a register instance, or the kind of a macro
proc instance_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "twe_walker"} {
    return walker
  }
  if {[$master isBlock]} {
    return sram
  }
  foreach pin {CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return "register([clock_root [$iterm getNet]])"
    }
  }
  return logic
}

# Describe the far end of a hold chain
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set kind [instance_kind $inst]

  # Look through port and repair buffers to what they drive
  if {$kind eq "logic" && [string match BUF* [[$inst getMaster] getName]]} {
    set kinds {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend kinds [sink_kind $load]
      }
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      lappend kinds port
    }
    return [join [lsort -unique $kinds] " + "]
  }
  set pin [[$iterm getMTerm] getName]
  if {[string match register* $kind] && $pin eq "SI"} {
    return "$kind SI"
  }
  if {[string match register* $kind]} {
    return "$kind D"
  }
  return $kind
}

proc source_kind {net} {
  foreach bterm [$net getBTerms] {
    return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [instance_kind [$iterm getInst]]
    }
  }
  return none
}

# Walk each hold chain from its first buffer
set groups [dict create]
set chains 0
set hold_total 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst] && ![is_eco_hold $inst]} {
    continue
  }
  incr hold_total
  set hold_area [expr {$hold_area + [area_um2 $inst]}]
  set input [[$inst findITerm A] getNet]
  set upstream [source_kind $input]
  set driver_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && ([is_hold [$iterm getInst]] || [is_eco_hold [$iterm getInst]])} {
      set driver_hold 1
    }
  }
  if {$driver_hold} {
    continue
  }
  incr chains

  # Follow the chain to its loads
  set frontier [list $inst]
  set members {}
  set sinks {}
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend members $current
    set output [[$current findITerm Y] getNet]
    foreach bterm [$output getBTerms] {
      lappend sinks "port"
    }
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $current} {
        continue
      }
      if {[is_hold $load] || [is_eco_hold $load]} {
        lappend frontier $load
      } else {
        lappend sinks [sink_kind $iterm]
      }
    }
  }
  set sink [join [lsort -unique $sinks] " + "]
  set key "$upstream -> $sink"
  set area 0.0
  foreach member $members {
    set area [expr {$area + [area_um2 $member]}]
  }
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 0.0]
  }
  lassign [dict get $groups $key] count buffers total_area
  dict set groups $key [list [incr count] [expr {$buffers + [llength $members]}] [expr {$total_area + $area}]]
}

# Report the hold groups
puts [format "BUFFERS hold %d buffers in %d chains, %.1f um2" $hold_total $chains $hold_area]
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row key count buffers area
  puts [format "HOLD %6d buffers %5d chains %8.1f um2  %s" $buffers $count $area $key]
}

# Count the clock trunk and delay buffers by what they drive
set trunk [dict create]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![string match TAPCELL* [$master getName]] && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    if {![$master isBlock]} {
      incr cells
      set cell_area [expr {$cell_area + [area_um2 $inst]}]
    }
  }
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {[string match clk_trunk_* [$load getName]]} {
      lappend loads trunk
    } else {
      set kind [instance_kind $load]
      lappend loads [expr {[string match register* $kind] || $kind eq "logic" ? "tree" : $kind}]
    }
  }
  set key "[$master getName] -> [join [lsort -unique $loads] { + }]"
  dict incr trunk $key
}
dict for {key count} $trunk {
  puts [format "TRUNK %6d  %s" $count $key]
}
puts [format "BUFFERS cells %d without fill, taps and decaps, %.1f um2" $cells $cell_area]
if {$hold_total == 0 && [dict size $trunk] == 0} {
  puts "BUFFERS FAIL no hold or trunk buffer found"
  exit 1
}

# Walker port registers

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set gap 1.0

# Find the one other cell on a net, leaving scan pins out
proc partner {net inst} {
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [[$iterm getMTerm] getName] in {SI SE}} continue
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    return NULL
  }
  return [lindex $found 0]
}

# Find the one signal net on the other side of an inverter or buffer
proc through_inverter {cell net} {
  set other {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set next [$iterm getNet]
    if {$next eq "NULL" || $next eq $net} continue
    lappend other $next
  }
  if {[llength $other] != 1} {
    return NULL
  }
  return [lindex $other 0]
}

# Move each walker's own port registers beside its pins
# A register is the walker's own when it alone drives or loads the pin, or
# does so through one inverter, since the scan flops have only QN. Scan
# connections do not count. The register stays FIRM through global
# placement, so that the rest of the logic is placed around it, and is
# released before legalization.
foreach walker [$block getInsts] {
  if {[[$walker getMaster] getName] ne "twe_walker"} continue
  set moved 0
  foreach pin [$walker getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set other [partner $net $walker]
    if {$other eq "NULL"} continue
    set cells [list [$other getInst]]
    if {![[[$other getInst] getMaster] isSequential]} {
      set inner [through_inverter [$other getInst] $net]
      if {$inner eq "NULL" || [llength [[[$other getInst] getMaster] getMTerms]] > 4} continue
      set register [partner $inner [$other getInst]]
      if {$register eq "NULL" || ![[[$register getInst] getMaster] isSequential]} continue
      lappend cells [$register getInst]
    }

    # Stack the cells westward from the pin in its row
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {floor($pin_y / $row_height) * $row_height}]
    set x [expr {$x - $gap}]
    foreach cell $cells {
      set x [expr {$x - [ord::dbu_to_microns [[$cell getMaster] getWidth]]}]
      $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $cell setPlacementStatus FIRM
    }
    incr moved
  }
  puts "Hold [$walker getName]: $moved port registers beside its pins"
}

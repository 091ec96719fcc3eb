# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no scan_en net in [$block getName]"
}

# Replace every plain flop by its scan twin under the same name
# The twin has two more pins, so swapMaster refuses it.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop QN into SI so that no scan input floats unconstrained until the chains are stitched
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![regexp {^(SDF|ICG|DLL|DHL)} [$master getName]]} {
    utl::error FLW 903 "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 904 "scan swap: $swapped flops replaced by scan flops"

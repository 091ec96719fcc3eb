# Trial power grid on a routed database
# The supply wires and pins are replaced by the grid of a candidate script, so
# that the drop of a grid can be judged on the real placement and activity
# before the flow is run again with it. Signal wires are kept as they are, so
# the database is for power and drop runs only.
read_db $::env(TRIAL_ODB_IN)
set block [ord::get_db_block]

# Remove the supply wires and pins
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "ir_trial: removed $removed supply wires"
if {$removed == 0} {
  puts "ir_trial: FAIL the database has no supply wires"
  exit 1
}

# Build the candidate grid
source $::env(TRIAL_PDN)
pdngen
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr added [llength [$net getSWires]]
  }
}
if {$added == 0} {
  puts "ir_trial: FAIL the candidate grid added no supply wires"
  exit 1
}
puts "ir_trial: built $added supply wires from $::env(TRIAL_PDN)"
write_db $::env(TRIAL_ODB_OUT)

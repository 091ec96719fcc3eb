# Top synthesis hooks

# Keep each walker's link registers in a module of their own. Flattened, the
# equal registers of the four links merge into one, which then drives all
# four walkers from a single place.
setattr -mod -set keep_hierarchy 1 {twe_top_link$*}

# Give the walker a cost, so that hierarchical synthesis keeps the black box
# whole instead of stopping on it.
setattr -mod -set gate_cost_equivalent 100000 =twe_walker

# Drop every parameter from the walker instances. The top uses the walker's
# defaults, and OpenROAD reads no parameters on a cell.
set walker_parameters {}
foreach line [split [tee -q -s result.string dump t:twe_walker] "\n"] {
  if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
    dict set walker_parameters $name 1
  }
}
foreach name [dict keys $walker_parameters] {
  setparam -unset $name t:twe_walker
}
puts "Walker parameters dropped: [dict keys $walker_parameters]"

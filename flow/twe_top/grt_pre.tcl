# Top global route preparation

# Let legalization reach a row from over a walker
# Repair after global routing buffers the long nets to the east walkers along
# their routes, which cross the walkers on M7. The flow's legalization keeps
# within 100 rows and 500 sites (27 um) and failed on 39 such buffers
# (DPL-0036), so each call here may move a cell 100 um, which reaches a row
# from anywhere over a walker.
if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement {args} {
    ::orfs_detailed_placement -max_displacement {100 100} {*}$args
  }
}

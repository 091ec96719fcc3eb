# Top global route preparation

# Let legalization reach a row from over a walker
# Repair after global routing buffers the long nets to the east walkers along
# their routes, which cross the walkers on M7. The flow's legalization keeps
# within 100 rows and 500 sites and failed on 39 such buffers (DPL-0036), so
# each call here may move a cell up to 500 rows and 4000 sites.
if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement {args} {
    ::orfs_detailed_placement -max_displacement {4000 500} {*}$args
  }
}

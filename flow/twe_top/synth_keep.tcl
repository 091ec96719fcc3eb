# Link stage hierarchy

# Keep each walker's link registers in a module of their own. Flattened, the
# equal registers of the four links merge into one, which then drives all
# four walkers from a single place.
setattr -mod -set keep_hierarchy 1 {twe_top_link$*}

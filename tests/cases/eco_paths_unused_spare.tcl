# Bad input for scripts/eco_paths.tcl: a patch that names a spare which the
# change leaves tied, so no timed path runs through it.
spare spare_eco00_xor2_1 {} "left tied: no path"

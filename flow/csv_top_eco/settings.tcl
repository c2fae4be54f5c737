# The top of release 1.2 is an ECO on release 1.1's final top. Its stages run
# with the top's settings and write into their own folder.
set build build/csv_top_eco

# NEW SPARE CLUSTERS
set spare_reach 100.0      ;# checker and output-stage cells to the nearest spare cell (um, Manhattan)
set spare_site_reach 80.0  ;# cell to a new cluster's site, leaving room for the cluster's spread

# A hold share limit above the partition's repair_timing cells alone (1.22%
# on the final layout) and below them with one output hold cell per output
# (1.81%), so that only the output hold cells take the share over it.
set limit(hold_share_pct) 1.5

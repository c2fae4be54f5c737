source flow/common.tcl
set_thread_count 4

# CORNERS
# All three corners with their signed-off parasitics in one session, so that
# at_mean_arrival picks the reference register nearest the mean at every
# corner. The sign-off picks one for each corner, within a few ps of this one.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
  if {$level eq "csv_top"} {
    read_liberty -corner $corner build/csv_top/sram/${sram}_TT_1p8V_25C.lib
    read_liberty -corner $corner $sector_views/csv_sector_$corner.lib
  }
}
read_db $build/final.odb

# PARASITICS
# Those of another layout would move the reference registers, so a name that
# they miss stops the hand-off.
foreach corner $corners {
  tee -variable spef_messages [list read_spef -corner $corner $::env(PARASITICS)/$corner.spef]
  if {[regexp {not found|not connected} $spef_messages]} {
    error "$::env(PARASITICS)/$corner.spef does not match $build/final.odb"
  }
}

# CONSTRAINTS
# Read as the sign-off reads them, on the built tree, and written out with the
# helper procs resolved into plain commands.
set ::clock_tree_built 1
read_constraints $::env(MODE)
write_sdc -no_timestamp $::env(OUT)

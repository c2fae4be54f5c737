source flow/common.tcl
load_db 4_place.odb

# PLACED VIEWS
# CI has no routed partition, so the top's early checks and floorplan read
# views of the placed one. One corner a session, as for the routed views.
set views $build/ci_views
file mkdir $views

if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.plain.lef
  set source [open $views/$level.plain.lef]
  set target [open $views/$level.lef w]
  while {[gets $source line] >= 0} {
    puts $target $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
      puts $target "    ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $source
  close $target
  file delete $views/$level.plain.lef
}

set ::csv_view 1
read_constraints func
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

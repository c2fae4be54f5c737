source flow/common.tcl
load_db final.odb

# ABSTRACT
# Every layer that the block uses is blocked whole for the top.
write_abstract_lef -bloat_occupied_layers $build/$level.plain.lef

# OpenROAD writes no antenna values, so the top's router would never protect
# the gates behind the block's inputs. Each input gets the gate area of a small cell.
set source [open $build/$level.plain.lef]
set target [open $build/$level.lef w]
set inputs 0
while {[gets $source line] >= 0} {
  puts $target $line
  if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
    puts $target "    ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
close $source
close $target
file delete $build/$level.plain.lef
if {!$inputs} {
  error "the abstract has no input pins"
}

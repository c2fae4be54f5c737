source flow/common.tcl
set_thread_count 4
load_db final.odb

# PHYSICAL-ONLY CELLS
# Fill, decap, tap and antenna diode cells carry no logic. They are named by
# pattern because the diodes and decaps have Liberty views, and because the
# LEF classes mark some level shifters as taps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sky130_[a-z]+_sc_hd__(fill|decap|lpflow_decapkapwr|tap|tapvgnd2?|tapvpwrvgnd|diode|fakediode)_[0-9]+$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "no physical-only master found in the libraries of $build/final.odb"
}

write_verilog -remove_cells $physical $::env(OUT)

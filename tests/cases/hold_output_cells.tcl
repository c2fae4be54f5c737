# Delay cells inserted and named as the top's partition output padding does
# (flow/csv_top/clock_align.tcl), one ahead of each output buffer. They are
# not legalized, since the layout check reads no placement.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^output[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  error "no output buffer in $::env(DATABASE)"
}
foreach inst $buffers {
  set pin [get_pins [$inst getName]/A]
  set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
    -location $location -buffer_name output_hold -net_name output_hold
}
puts "[llength $buffers] output hold cells"
write_db $::env(OUTPUT)

# BUFFERS BESIDE MACRO PINS
# Every signal pin of the named macros gets a buffer of its own just outside
# the macro's halo: an input is driven from there over a short stub, and an
# output drives only that buffer's gate. The long wires then hang on standard
# cells, which repair can size and whose gates the antenna rule knows. Clock
# pins and pins tied to a constant are left alone.
proc buffer_macro_pins {master_name input_cell output_cell offset} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} {
        continue
      }
      set pin_name [$inst getName]/[$mterm getName]
      set pin [get_pins $pin_name]
      set sta_net [get_nets -of_objects $pin]
      set drivers [get_pins -of_objects $sta_net -filter "direction == output"]
      if {[llength $drivers] && [string match *conb_1 [get_property [get_cells -of_objects $drivers] ref_name]]} {
        continue
      }
      # Just outside the nearest macro edge.
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
      set edges [list \
        west  [expr {$x - [$box xMin] / 1000.0}] east  [expr {[$box xMax] / 1000.0 - $x}] \
        south [expr {$y - [$box yMin] / 1000.0}] north [expr {[$box yMax] / 1000.0 - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      switch $side {
        west  { set x [expr {[$box xMin] / 1000.0 - $offset}] }
        east  { set x [expr {[$box xMax] / 1000.0 + $offset}] }
        south { set y [expr {[$box yMin] / 1000.0 - $offset}] }
        north { set y [expr {[$box yMax] / 1000.0 + $offset}] }
      }
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $input_cell -net $sta_net -load_pins $pin -location [list $x $y] \
          -buffer_name macro_in -net_name macro_in
        lappend ::macro_pin_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        incr added
      } else {
        set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        if {![llength $loads]} {
          continue
        }
        insert_buffer -buffer_cell $output_cell -net $sta_net -load_pins $loads -location [list $x $y] \
          -buffer_name macro_out -net_name macro_out
        lappend ::macro_pin_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
        incr added
      }
    }
  }
  return $added
}

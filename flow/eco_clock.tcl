# CLOCK EDITS ON THE EXTRACTED LAYOUT
# Procedures for the ECO stage's level hooks.

# Delay cells ahead of a pin until the measure reaches the target within
# 0.05 ns. Where even the smallest cell overshoots, it is taken out again, or,
# with keep_nearer, kept if it ends nearer the target than the group was
# without it. New nets have no extracted wires, and the cells stand beside the pin.
proc pad_extracted {pin_name measure target {keep_nearer 0}} {
  set cells {
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  }
  set added 0
  while {[set deficit [expr {$target - [{*}$measure]}]] >= 0.05} {
    set pin [get_pins $pin_name]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name clock_align -net_name clock_align
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_cells -of_objects $driver]
    foreach cell $cells {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      if {[{*}$measure] < $target + 0.05} {
        break
      }
    }
    set overshoot [expr {[{*}$measure] - $target}]
    if {$overshoot >= 0.05} {
      if {$keep_nearer && $overshoot < $deficit} {
        incr added
      } else {
        remove_buffers [get_full_name $inst]
      }
      break
    }
    incr added
    if {$added > 20} {
      error "$pin_name is still early after 20 delay cells"
    }
  }
  return $added
}

# Mean clock arrival over a list of pins at the slow corner, in ns.
proc pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Later clock for a group of registers: each clock net among their pins gets a
# buffer of its own for them, of the driver's kind and at the driver's place,
# and delay cells ahead of it until the group's mean arrival reaches the
# target (ns). Returns the cells added.
proc delay_registers {clock_pins target} {
  set groups [dict create]
  foreach pin $clock_pins {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set added 0
  dict for {net pins} $groups {
    set before [pins_mean $pins]
    if {$before >= $target - 0.05} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set cell [get_property $driver ref_name]
    if {![string match sky130_fd_sc_hd__clkbuf_* $cell]} {
      set cell sky130_fd_sc_hd__clkbuf_4
    }
    set location [lmap value [[sta::sta_to_db_inst $driver] getLocation] {expr {$value / 1000.0}}]
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $pins] -location $location \
      -buffer_name useful_skew -net_name useful_skew
    set head [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]
    incr added
    incr added [pad_extracted [get_full_name $head]/A [list pins_mean $pins] $target]
    puts $::report [format "useful skew: %d registers on %s from %.3f to %.3f ns" [llength $pins] $net $before [pins_mean $pins]]
  }
  return $added
}

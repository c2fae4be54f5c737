# STEPS OF THE ECO'S SECOND ROUND AT THE TOP

# Nothing to do before the second extraction. Renaming the nets that bear
# their instances' names here, inside the timing session, left the session's
# timing wrong (hold -1.04 ns at ss where a fresh session read -0.05 ns), so
# the new nets keep their names until the final stage renames them.
proc second_round_before_extraction {} {
}

# DIODE PILES
# Where the antenna repair stacked eight or more diodes on one net (34 on a
# 470 um net into one register of the stub delay line, 1.4 ns of slew at ss),
# the diodes go and a buffer halfway between driver and loads splits the wire.
# The antenna repair after this round protects the two halves.
proc second_round_repair {} {
  set piles [dict create]
  foreach diode [get_cells -filter "ref_name == sky130_fd_sc_hd__diode_2" *] {
    set net [get_nets -of_objects [get_pins -of_objects $diode]]
    dict lappend piles [get_full_name $net] $diode
  }
  set split 0
  dict for {name diodes} $piles {
    if {[llength $diodes] < 8} {
      continue
    }
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    foreach diode $diodes {
      odb::dbInst_destroy [sta::sta_to_db_inst $diode]
    }
    set load_pins [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $load_pins]} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set lx 0.0
    set ly 0.0
    foreach pin $load_pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
    }
    set lx [expr {$lx / [llength $load_pins]}]
    set ly [expr {$ly / [llength $load_pins]}]
    set middle [list [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $load_pins \
      -location $middle -buffer_name diode_split -net_name diode_split
    puts $::report [format "second round: %s had %d diodes; buffer at %.1f %.1f um" $name [llength $diodes] {*}$middle]
    incr split
  }
  puts $::report "second round: $split nets split"
}

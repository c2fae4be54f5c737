# STEPS OF THE ECO'S SECOND ROUND AT THE TOP

# Nets that the first round made bear their instances' names (insert_buffer
# gives both the same one), and SPEF readers then drop their wires; they are
# renamed before the layout is extracted again.
proc second_round_before_extraction {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts $::report "second round: $renamed nets renamed before extraction"
}

# DIODE PILES
# Where the antenna repair stacked eight or more diodes on one net (34 on a
# 470 um net into one register of the stub delay line, 1.4 ns of slew at ss),
# the diodes go and a buffer halfway between driver and loads splits the wire.
# The antenna repair after this round protects the two halves.
proc second_round_repair {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set diodes {}
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lappend diodes $inst
      } elseif {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $diodes] < 8 || $driver eq "" || ![llength $loads]} {
      continue
    }
    set name [$net getName]
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    set load_pins [get_pins $loads]
    lassign [$driver getLocation] dx dy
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
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $name] -load_pins $load_pins \
      -location $middle -buffer_name diode_split -net_name diode_split
    puts $::report [format "second round: %s had %d diodes; buffer at %.1f %.1f um" $name [llength $diodes] {*}$middle]
    incr split
  }
  puts $::report "second round: $split nets split"
}

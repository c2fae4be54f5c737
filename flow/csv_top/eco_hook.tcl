# CLOCK ALIGNMENT ON THE EXTRACTED LAYOUT
# The tree was balanced on placement parasitics, against the partition's
# insertion delay from its own view. Extracted wires move the branches apart
# (an earlier layout put the partition registers 0.6 ns after the top's), so
# the groups are aligned again here, at the slow corner. A group's window runs
# from its earliest to its latest register: the top registers of each clock,
# each map macro's clk0 pin, and each partition's registers, which are its pin
# arrival plus its own earliest and latest insertion (measured by the partition
# with the slew that a top leaf gives its pin). Delay cells go in ahead of the
# early groups' branch buffers until every window's midpoint meets the latest
# one, within 0.05 ns. Only delay is added; nothing is taken out.

set channel [open build/csv_sector/csv_sector_ss_100C_1v60.insertion]
lassign [read $channel] sector_mean sector_min sector_max
close $channel
set sector_middle [expr {($sector_min + $sector_max) / 2.0}]

# Midpoint of the top registers' window of one clock, in ns.
proc register_middle {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {dict get $corners slow}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}
proc sector_middle {pin} {
  return [expr {[clock_arrival $pin slow] + $::sector_middle}]
}

# The input pin of the one instance whose name matches the pattern.
proc branch_input {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]/A
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Delay cells ahead of a pin until the measure reaches the target within
# 0.05 ns. New nets have no extracted wires, and the cells stand beside the pin.
proc pad_extracted {pin_name measure target} {
  set cells {
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  }
  set added 0
  while {[expr {$target - [{*}$measure]}] >= 0.05} {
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
    if {[{*}$measure] >= $target + 0.05} {
      remove_buffers [get_full_name $inst]
      break
    }
    incr added
    if {$added > 20} {
      error "$pin_name is still early after 20 delay cells"
    }
  }
  return $added
}

set groups {}
foreach clock {clk aclk} {
  lappend groups [list "$clock registers" [branch_input "^${clock}_root\[0-9\]+\$"] [list register_middle $clock]]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "csv_sector"} {
    lappend groups [list [$inst getName] clk_[$inst getName]_leaf/A [list sector_middle [$inst getName]/clk]]
  } elseif {[$master isBlock]} {
    lappend groups [list [$inst getName] clk_[$inst getName]_leaf/A [list clock_arrival [$inst getName]/clk0 slow]]
  }
}

set latest 0.0
foreach group $groups {
  lassign $group name pin measure
  set middle [{*}$measure]
  puts $report [format "clock window midpoint before alignment: %-28s %.3f ns" $name $middle]
  set latest [expr {max($latest, $middle)}]
}
foreach group $groups {
  lassign $group name pin measure
  set added [pad_extracted $pin $measure $latest]
  puts $report [format "clock window midpoint after alignment:  %-28s %.3f ns, %d delay cells" $name [{*}$measure] $added]
}
flush $report

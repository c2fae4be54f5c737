source flow/common.tcl
load_db_corners 6_fix.odb
source flow/csv_top/clock_align.tcl

# PARTITION CLOCK PINS ON THE ROUTED TOP
# The ECO pads each partition pin that is early against the latest pin, and
# the finest cell it has there is a clkbuf_16 of about 0.18 ns. On the top of
# the mended sources that overshot on u_sector1 and u_sector2 (0.11 ns short,
# 0.18 ns added), and their routed pad wires came out longer than the ECO's
# estimate, so both pins stood 0.17 and 0.30 ns late against T - I in the
# flat timing, outside the 0.1 ns clock-pin budget, and their inputs missed
# the hold budget at ff. Here each partition pin gets its delay cells ahead
# of its leaf buffer taken out while that brings it nearer T - I, judged on
# the routed layout extracted at each corner's own rules. A cell and its
# leaf buffer are both clkbuf_16, so the net ahead sees the same load and the
# pin moves by the cell's own delay.
set block [ord::get_db_block]
set report [open [report_file clock_pins.txt] w]

set ::csv_flow 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

proc read_extraction {database} {
  global level build
  foreach sta_corner {slow fast} corner_name {ss_100C_1v60 ff_n40C_1v95} {
    exec env LEVEL=$level CORNER=$corner_name DATABASE=$database SPEF=$build/clock_pins_$corner_name.spef \
      openroad -no_init -exit flow/extract_corner.tcl >@ stdout 2>@ stderr
    read_spef -corner $sta_corner $build/clock_pins_$corner_name.spef
  }
}

proc report_pins {label} {
  set due [expr {[top_mean] - $::sector_mean}]
  foreach pin [sector_pins] {
    set arrival [clock_arrival $pin slow]
    puts $::report [format "%s: %s %.3f ns, T - I %.3f ns, %+.3f ns off" $label $pin $arrival $due [expr {$arrival - $due}]]
  }
  foreach corner {slow fast} {
    puts $::report [format "%s: %s setup wns %.3f ns, hold wns %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  flush $::report
}

read_extraction 6_fix.odb
report_pins "routed"

# DELAY CELLS OUT
# The cell ahead of a leaf buffer, if the ECO put it there for this pin and it
# drives nothing else: its name, else "".
proc pin_pad_ahead {inst_name} {
  set net [get_nets -of_objects [get_pins $inst_name/A]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match clock_align* [get_full_name $cell]] || [get_property $cell ref_name] ni $::pin_pad_cells} {
    return ""
  }
  return [get_full_name $cell]
}

# A cell of delay d goes while the pin lies more than d/2 after its due time.
proc unpad_pin {leaf pin due} {
  set removed 0
  while {[set cell [pin_pad_ahead $leaf]] ne ""} {
    set delay [expr {[clock_arrival $leaf/A slow] - [clock_arrival $cell/A slow]}]
    set late [expr {[clock_arrival $pin slow] - $due}]
    if {$late < $delay / 2.0} {
      break
    }
    remove_delay_cell $cell
    incr removed
    puts $::report [format "%s: %s taken out ahead of %s (%.3f ns), was %+.3f ns off, now %+.3f ns" \
      $pin $cell $leaf $delay $late [expr {[clock_arrival $pin slow] - $due}]]
  }
  return $removed
}

set pin_pad_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set due [expr {[top_mean] - $sector_mean}]
set touched {}
foreach pin [sector_pins] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] != 1} {
    error "$pin has [llength $driver] drivers and its net [llength $loads] loads, not one leaf of its own"
  }
  set leaf [get_full_name [get_cells -of_objects $driver]]
  set removed [unpad_pin $leaf $pin $due]
  puts $report "$pin: $removed delay cells taken out ahead of $leaf"
  if {$removed} {
    lappend touched [[[$block findInst $leaf] findITerm A] getNet]
  }
}
flush $report

# ROUTING
# Only the nets ahead of the leaves lose their wires. A full global route
# gives every net a guide, and the detailed router keeps the existing wires.
remove_fillers
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $touched]} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  global_route -allow_congestion -congestion_report_file [report_file congestion_clock_pins.rpt]
  detailed_route -output_drc [report_file clock_pins_drc.rpt] -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_passes
    detailed_route -output_drc [report_file clock_pins_drc.rpt] -droute_end_iter 64 -verbose 1
  }
  set antennas [check_antennas -report_file [report_file clock_pins_antenna.rpt]]
  if {$antennas} {
    error "$antennas antenna violations after the routing of the partition clock nets"
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    error "net [$net getName] has no wire"
  }
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}
save_db 6_clock.odb

read_extraction 6_clock.odb
report_pins "after"
close $report

source flow/common.tcl

# Slow, typical and fast corners in one session: slew is judged at the slow
# corner, clock slew at the typical one, as the specification's limits are.
define_corners slow typical fast
foreach view_corner {slow typical fast} library {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  read_liberty -corner $view_corner $cell_libs/sky130_fd_sc_hd__$library.lib
  read_liberty -corner $view_corner build/csv_top/sram/${sram}_TT_1p8V_25C.lib
  read_liberty -corner $view_corner $sector_views/csv_sector_$library.lib
}
read_db $build/6_eco.odb

# REPAIRS AFTER THE ECO
# The ECO routes its changes inside OpenROAD's incremental global router and
# judges slew on the flow's single extraction. On a top rebuilt from scratch
# that left four kinds of fault that only sign-off saw (record "Partition
# views per corner, and a clean run with them"):
#   1. nets made by the ECO that got no route guide, and so no wire;
#   2. nets whose slew met the 1.0 ns limit on the flow's extraction and broke
#      it on the slow corner's maximum rules (1.062 ns behind one delay cell
#      with 20 loads);
#   3. a register about 310 um from its leaf clock buffer, whose clock slew
#      broke the 150 ps limit at tt;
#   4. an antenna that the last diode round left behind.
# This stage finds each kind on the layout by a rule of its own, mends it with
# new cells, places those with every other cell locked, gives every net a
# guide by a full global route, and lets the detailed router route what has
# no wire. What it did goes to reports/eco_fix.txt.
set block [ord::get_db_block]
set report [open [report_file eco_fix.txt] w]
proc note {text} {
  puts $::report $text
  puts "eco_fix: $text"
  flush $::report
}

set touched_nets {}
set new_insts {}
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Nets with two or more pins and no wire.
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}
set open_nets [unrouted_nets]
note "1. nets without wire after the ECO: [llength $open_nets] [lrange $open_nets 0 9]"

# UNIQUE NAMES
# A net that bears an instance's name loses its wires in SPEF readers.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
save_db eco_fix_named.odb

# 2. SLEW ON THE SLOW CORNER'S MAXIMUM RULES
# The routed layout is extracted in a session of its own with the slow
# corner's rules. A net whose slowest load lies over $slew_limit gets a buffer
# beside its driver for all its loads: buf_4 for up to eight loads, buf_8 for
# more. The limit is 5% under the 1.0 ns of the specification, since the new
# buffer's own wires and the last diodes come after this reading.
set slew_limit 0.95
set ::clock_tree_built 1
set ::csv_flow 1
read_constraints func
set_propagated_clock [all_clocks]
exec env LEVEL=$level CORNER=ss_100C_1v60 DATABASE=eco_fix_named.odb SPEF=$build/eco_fix_ss.spef \
  openroad -no_init -exit flow/extract_corner.tcl >@ stdout 2>@ stderr
exec env LEVEL=$level CORNER=tt_025C_1v80 DATABASE=eco_fix_named.odb SPEF=$build/eco_fix_tt.spef \
  openroad -no_init -exit flow/extract_corner.tcl >@ stdout 2>@ stderr
exec env LEVEL=$level CORNER=ff_n40C_1v95 DATABASE=eco_fix_named.odb SPEF=$build/eco_fix_ff.spef \
  openroad -no_init -exit flow/extract_corner.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build/eco_fix_ss.spef
read_spef -corner typical $build/eco_fix_tt.spef
read_spef -corner fast $build/eco_fix_ff.spef
foreach corner {slow typical fast} {
  note [format "after the ECO, %s corner on its own rules: setup wns %.3f ns, hold wns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# Nets over the limit, by their slowest load pin (STA objects).
set slow_nets [dict create]
# Worst slew at a pin at one corner, in ns, as report_slews gives it.
proc corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {all low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    set worst [expr {max($worst, $high)}]
  }
  return $worst
}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set slew [corner_slew $pin slow]
  if {$slew <= $slew_limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $slow_nets $name] || [dict get $slow_nets $name] < $slew} {
    dict set slow_nets $name $slew
  }
}
set buffered 0
dict for {name slew} $slow_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    note [format "2. net %s: slew %.3f ns, not driven by one cell pin; left to sign-off" $name $slew]
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set cell [expr {[llength $loads] > 8 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
    -buffer_name slew_fix -net_name slew_fix
  set new [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
  lappend ::new_insts [$block findInst [get_full_name $new]]
  lappend ::touched_nets [sta::sta_to_db_net $net] [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  note [format "2. net %s: slew %.3f ns at the slow corner's rules, %d loads, %s %s at %.1f %.1f um" \
    $name $slew [llength $loads] [get_full_name $new] $cell {*}$location]
  incr buffered
}
note "2. nets over $slew_limit ns of slew: [dict size $slow_nets], buffered $buffered"

# 3. CLOCK SINKS FAR FROM THEIR LEAF BUFFER
# On a clock net whose slew is too slow, a register or clock gate whose clock
# pin lies more than $clock_reach um (Manhattan) from the buffer that drives
# it, and which is not that net's only load, moves to the nearest net of the
# same tree (below the same clock gate or port, through buffers only) whose
# driver lies within that reach and whose clock, at the driver's output on
# the slow corner, arrives within $clock_match ns of the pin's present clock.
# Buffers of one tree differ: some stand behind delay cells that the
# alignment added, so a host is chosen by its arrival as well as its distance.
# Diodes that the antenna repair put on the old net's far wire would keep
# that wire: a diode more than $diode_reach um from every other pin of its
# net moves beside the net's driver, and round 4 below adds what the new
# wires need. (Destroying the diodes here made the later antenna repair
# crash in dbInst::getBBox.)
# A far pin that no host serves goes, with the other such pins of its net,
# to a clkbuf_8 beside the net's driver: the long wire then loads that buffer
# alone, and the pins' clock comes later by the buffer's delay, which this
# report gives.
set clock_reach 200
set clock_match 0.05
set diode_reach 30
proc is_clock_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s|dlygate4sd|buf)_} [[$inst getMaster] getName]]
}
proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# The topmost buffer above a buffer, through buffers only.
proc tree_root {inst} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $inst
    }
    set up [driver_inst $input]
    if {$up eq "NULL" || ![is_clock_buffer $up]} {
      return $inst
    }
    set inst $up
  }
}
# Every buffer below a root, the root included, through buffers only.
proc tree_buffers {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    lappend found $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  return $found
}
# Clock arrival at a buffer's output pin on the slow corner, in ns.
proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] slow]
    }
  }
  error "no output pin on [$inst getName]"
}
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [um [expr {abs($ix - $x) + abs($iy - $y)}]]
}
# Loads of a net other than diodes.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# Only the nets where a register clock pin lies over $clock_slew_limit ns at
# the typical corner are changed: 10% under the specification's 150 ps.
set clock_slew_limit 0.135
set slow_clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [corner_slew $pin typical]
  if {$slew > $clock_slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $slow_clock_nets $net] < 0} {
      lappend slow_clock_nets $net
      note [format "3. clock net %s: %s at %.3f ns at the typical corner" [$net getName] [get_full_name $pin] $slew]
    }
  }
}
set moved 0
set moved_diodes 0
set far_buffers 0
foreach net $slow_clock_nets {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
    note "3. clock net [$net getName] is not driven by a clock buffer; left to sign-off"
    continue
  }
  set sinks {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_clock_buffer [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [distance $driver $x $y] $iterm]
  }
  set remaining [llength [net_loads $net]]
  set unserved {}
  set lost 0
  foreach entry [lsort -real -decreasing -index 0 $sinks] {
    lassign $entry far iterm
    set sink [$iterm getInst]
    set pin_name [$sink getName]/[[$iterm getMTerm] getName]
    lassign [$sink getLocation] x y
    if {$far <= $clock_reach} {
      break
    }
    if {$remaining <= 1} {
      note [format "3. %s: %.0f um from %s, the net's only load; left to sign-off" $pin_name $far [$driver getName]]
      continue
    }
    set present [clock_arrival $pin_name slow]
    set best ""
    foreach host [tree_buffers [tree_root $driver]] {
      if {$host eq $driver} {
        continue
      }
      set d [distance $host $x $y]
      if {$d > $clock_reach || ($best ne "" && $d >= [lindex $best 0])} {
        continue
      }
      set arrival [output_arrival $host]
      if {abs($arrival - $present) <= $clock_match} {
        set best [list $d $host $arrival]
      }
    }
    if {$best eq ""} {
      note [format "3. %s: %.0f um from %s, clock at %.3f ns; no buffer of its tree within %d um and %.2f ns" \
        $pin_name $far [$driver getName] $present $clock_reach $clock_match]
      lappend unserved [list $iterm $present]
      continue
    }
    lassign $best d host arrival
    set target [output_net $host]
    $iterm disconnect
    $iterm connect $target
    lappend ::touched_nets $net $target
    note [format "3. %s: %.0f um from %s, clock at %.3f ns, moved to %s at %.0f um, its output at %.3f ns" \
      $pin_name $far [$driver getName] $present [$host getName] $d $arrival]
    incr moved
    incr remaining -1
    incr lost
  }
  if {[llength $unserved] && [llength $unserved] < $remaining} {
    set name clock_far_$far_buffers
    set buffer [odb::dbInst_create $block [master sky130_fd_sc_hd__clkbuf_8] $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach entry $unserved {
      lassign $entry iterm present
      $iterm disconnect
      $iterm connect $far_net
      note [format "3. %s/%s: clock at %.3f ns, now behind %s beside %s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $present $name [$driver getName]]
    }
    lappend ::new_insts $buffer
    lappend ::touched_nets $net $far_net
    incr far_buffers
    incr lost
  }
  if {$lost} {
    # Diodes left on the old net's far wire.
    set pins {}
    foreach iterm [$net getITerms] {
      if {![is_diode [$iterm getInst]]} {
        lappend pins [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      if {![is_diode $diode]} {
        continue
      }
      lassign [$diode getLocation] x y
      set near [tcl::mathfunc::min {*}[lmap inst $pins {distance $inst $x $y}]]
      if {$near > $diode_reach} {
        $diode setLocation {*}[[driver_inst $net] getLocation]
        $diode setPlacementStatus PLACED
        lappend ::new_insts $diode
        note [format "3. diode %s on %s, %.0f um from its nearest pin, moved beside %s" \
          [$diode getName] [$net getName] $near [[driver_inst $net] getName]]
        incr moved_diodes
      }
    }
    lappend ::touched_nets $net
  }
}
note "3. clock pins moved to a nearer buffer: $moved; clock buffers for far pins: $far_buffers; diodes moved: $moved_diodes"

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked, so that only the new buffers move.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING
# A full global route gives every net a guide; the detailed router keeps the
# existing wires and routes the nets that have none.
proc route_open {label} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  global_route -allow_congestion -congestion_report_file [report_file congestion_eco_fix.rpt]
  set start [clock seconds]
  detailed_route -output_drc [report_file eco_fix_drc.rpt] -droute_end_iter 64 -verbose 1
  note "$label: detailed route in [expr {[clock seconds] - $start}] s"
}
route_open "routing of the open and touched nets"

# 4. ANTENNAS
# Diodes where a rule is broken after routing, at most three rounds; a net
# that the repair leaves gets a diode beside each gate that it drives.
# Passes as in the route stage (repair_antennas_passes in flow/common.tcl).
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_passes
  detailed_route -output_drc [report_file eco_fix_drc.rpt] -droute_end_iter 64 -verbose 1
  note "4. antenna round [expr {$round + 1}] done"
}
if {[check_antennas -report_file [report_file eco_fix_antenna.rpt]]} {
  set channel [open [report_file eco_fix_antenna.rpt]]
  set lines [split [read $channel] \n]
  close $channel
  set diodes {}
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
      dict set diodes $pin $net
    }
  }
  set count 0
  set added {}
  dict for {pin name} $diodes {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set sink [$block findInst [string map {\\ {}} $inst_name]]
    set dbnet [$block findNet [string map {\\ {}} $name]]
    if {$sink eq "NULL" || $dbnet eq "NULL"} {
      error "antenna report names $pin on $name, which the database does not hold"
    }
    set diode [odb::dbInst_create $block [master sky130_fd_sc_hd__diode_2] eco_fix_diode_$count]
    $diode setLocation {*}[$sink getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $dbnet
    lappend added $diode
    if {[$dbnet getWire] ne "NULL"} {
      odb::dbWire_destroy [$dbnet getWire]
    }
    note "4. diode $count beside $pin on $name"
    incr count
  }
  if {$count} {
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    route_open "4. routing of the nets with new diodes"
  }
  note "4. antenna violations after the diode rounds: [check_antennas]"
}

set still [unrouted_nets]
if {[llength $still]} {
  error "[llength $still] nets still have no wire, first [lindex $still 0]"
}
note "nets without wire after this stage: 0"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}
save_db 6_fix.odb
close $report

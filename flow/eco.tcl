source flow/common.tcl
load_db_corners 6_route.odb

# ECO ON THE ROUTED DATABASE
# Antenna diodes and the router's detours come after the last repair on
# estimated wires. This stage repairs slew, capacitance, setup and hold on the
# extracted wires of the routed layout, moves only new and resized cells, and
# routes again only the nets whose pins changed.
set block [ord::get_db_block]

# UNIQUE NAMES
# A net that bears an instance's name loses its wires in SPEF readers, so it
# is renamed before the first extraction.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}
save_db eco_named.odb

set ::csv_flow 1
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__clkdlybuf4s*}]

# Extraction rewrites the wires in an order that the router cannot read back,
# so the routed layout is extracted in a session of its own.
exec env LEVEL=$level DATABASE=eco_named.odb SPEF=$build/eco_before.spef \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_before.spef
}

proc report_slack {label} {
  global report
  foreach corner {slow fast} {
    puts $report [format "%s: %s setup wns %.3f ns, hold wns %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts $report "$label: $slews slew and $caps capacitance violations"
  flush $report
}

set report [open [report_file eco.txt] w]
report_slack "routed"

# Each net's pins and each instance's master and place, to find what the repair touched.
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
# Signal nets of two or more pins without wire.
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found $net
    }
  }
  return $found
}
proc unguided_nets {} {
  set found {}
  foreach net [open_nets] {
    if {[llength [$net getGuides]] == 0} {
      lappend found [$net getName]
    }
  }
  return $found
}
proc net_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Places the new and resized cells, with the unchanged ones locked, takes the
# wires off every net whose pins changed or whose cells moved, and routes them
# again. Returns the number of cells that changed.
proc place_and_route_changes {before pins_before label} {
  global report min_layer max_layer clock_min_layer
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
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

  set after [snapshot]
  set moved {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend moved $name
    }
  }
  set routed [dict create]
  set new_nets 0
  set taken_off 0
  set lost_before 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $moved} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      continue
    }
    dict set routed $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken_off
    } elseif {![dict exists $pins_before $name]} {
      incr new_nets
    } else {
      incr lost_before
    }
  }
  set open_before [dict create]
  foreach net [open_nets] {
    dict set open_before [$net getName] 1
  }
  global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]

  # WIRES TAKEN OFF BY THE ROUTER
  # The router takes the wire off every net that it marks dirty, at its end
  # and, on a routed design, inside repair_timing, so those nets count too.
  set lost_after 0
  foreach net [open_nets] {
    set name [$net getName]
    if {![dict exists $routed $name] && ![dict exists $open_before $name]} {
      incr lost_after
    }
  }
  puts $report "$label: [llength $moved] cells new, resized or moved; [expr {[dict size $routed] + $lost_after}] nets routed again"
  puts $report "$label: of these, $new_nets new, $taken_off wires taken off here, $lost_before taken off by the router before and $lost_after at its end"

  # NETS WITHOUT A GUIDE
  # The incremental router routes a dirty net only if a pin changed gcell
  # since the net was first marked, so a net that remove_buffers merged can be
  # left with no guide. Its pins move to a new net of the same name, which a
  # second incremental pass routes. A full global route would reroute every
  # open net and doubled the antenna diodes after it.
  set unguided [unguided_nets]
  puts $report "$label: [llength $unguided] nets without a guide after the incremental global route [lrange $unguided 0 9]"
  flush $report
  if {[llength $unguided]} {
    global_route -start_incremental
    foreach name $unguided {
      set net [$block findNet $name]
      set fresh [odb::dbNet_create $block ${name}_guide]
      $fresh setSigType [$net getSigType]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
      }
      odb::dbNet_destroy $net
      $fresh rename $name
    }
    global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]
    set still [unguided_nets]
    if {[llength $still]} {
      error "[llength $still] nets have no guide after a second incremental global route, first [lindex $still 0]"
    }
  }
  if {[llength $moved]} {
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    route_with_access_retry
  }
  return [llength $moved]
}

# OpenROAD's detailed router can stop in an ECO (DRT-1231) on a pin that it
# finds no access point for, on a net the ECO did not touch. The wires of
# every net on that pin's cell come off, and the router runs again, at most
# three times.
proc route_with_access_retry {} {
  global report
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set ::route_messages ""
    set failed [catch {tee -variable ::route_messages [list detailed_route -output_drc [report_file eco_drc.rpt] \
      -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1]} message]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_messages]
    if {!$failed && ![llength $pins]} {
      return
    }
    if {![llength $pins] || $attempt == 3} {
      error "detailed route stopped: $message"
    }
    foreach {- pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "the router names $pin, whose cell the database does not hold"
      }
      set cleared {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
      puts $report "detailed route attempt $attempt: no access point for $pin; wires taken off [llength $cleared] nets of its cell: $cleared"
      flush $report
    }
  }
}

# Detailed routing can lengthen a net past the rule that global routing met.
# Passes as in the route stage (repair_antennas_passes in flow/common.tcl).
proc repair_antennas_routed {} {
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas_passes
    detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -verbose 1
  }
}

# The flow repairs hold at ss and ff only; a level may widen the margin
# ($eco_hold_margin in its settings) where typical hold lags the fast corner.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.02
}

# FIRST ROUND
# Nets made before the incremental router starts get no guides and stay
# unrouted, so the level's own steps come after it.
set before [snapshot]
set pins_before [net_snapshot]
remove_fillers
global_route -start_incremental
if {[file exists flow/$level/eco_hook.tcl]} {
  source flow/$level/eco_hook.tcl
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20
place_and_route_changes $before $pins_before "first round"
repair_antennas_routed

# SECOND ROUND
# The diodes of the antenna repair load their nets after repair_design has
# sized the drivers (1.8 ns of slew on one top net with 34 diodes), so the
# routed layout is extracted again and slew and capacitance are repaired once
# more; only a round that changes a cell routes again. A level may add its own
# steps to this round.
set second_hook flow/$level/eco_second_hook.tcl
if {[file exists $second_hook]} {
  source $second_hook
  second_round_before_extraction
}
save_db eco_mid.odb
exec env LEVEL=$level DATABASE=eco_mid.odb SPEF=$build/eco_mid.spef \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_mid.spef
}
report_slack "after the first round"
set before [snapshot]
set pins_before [net_snapshot]
global_route -start_incremental
if {[file exists $second_hook]} {
  second_round_repair
}
# repair_design runs only where the extracted layout breaks a slew or
# capacitance limit: on a clean partition it stopped on a net whose global
# route the incremental router had not rebuilt (RSZ-0074).
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {[file exists $second_hook]} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 20
}
if {[place_and_route_changes $before $pins_before "second round"]} {
  repair_antennas_routed
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}

save_db 6_eco.odb

# The database is saved before extraction, which rewrites its wires.
exec env LEVEL=$level DATABASE=6_eco.odb SPEF=$build/eco_after.spef \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_after.spef
}
report_slack "after the ECO"
close $report

source flow/common.tcl
source flow/eco_spares.tcl

# CHANGE OF FUNCTION ON THE ROUTED TOP
# The patch file joins spare cells and new cells to the change; new spare
# clusters go where the checkers and the output stage have none near. Every
# cell of the start database stays where it is, new cells take free sites, and
# only the fillers under them go. Nets whose pins changed are routed again.
read_libraries
read_db $::env(START)
set block [ord::get_db_block]
set report [open [report_file eco_change.txt] w]
proc note {text} {
  puts $::report $text
  puts "eco_change: $text"
  flush $::report
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc is_filler {inst} {
  return [[$inst getMaster] isFiller]
}

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
note "start [file tail $::env(START)]: [dict size $start_cells] instances, [dict size $start_pins] signal nets"

# Row length that standard cells, taps and fillers cover: new cells and fill
# must take exactly the place of the filler that goes.
proc row_cover {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      incr total [expr {([$box xMax] - [$box xMin]) * (([$box yMax] - [$box yMin]) / 2720)}]
    }
  }
  return $total
}
set start_cover [row_cover]

# FREE SITES
# Each row's runs of sites that hold only filler. A tie cell keeps a site free
# on each side, as in placement, because conb_1 beside some cells breaks npc.2.
set site_width 460
set row_height 2720
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[[$inst getMaster] isBlock]} {
    set x0 [expr {$x0 - round($halo * 1000)}]
    set x1 [expr {$x1 + round($halo * 1000)}]
    set y0 [expr {[$box yMin] - round($halo * 1000)}]
    set y1 [expr {[$box yMax] + round($halo * 1000)}]
  } else {
    set y0 [$box yMin]
    set y1 [$box yMax]
  }
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set x0 [expr {$x0 - $site_width}]
    set x1 [expr {$x1 + $site_width}]
  }
  foreach y [dict keys $rows] {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
set free [dict create]
dict for {y spans} $rows {
  set occupied [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set runs {}
  foreach span $spans {
    lassign $span row_x0 row_x1 orient
    set cursor $row_x0
    foreach box $occupied {
      lassign $box x0 x1
      if {$x1 <= $cursor || $x0 >= $row_x1} {
        continue
      }
      if {$x0 > $cursor} {
        lappend runs [list $cursor $x0 $orient $row_x0]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $row_x1} {
      lappend runs [list $cursor $row_x1 $orient $row_x0]
    }
  }
  dict set free $y $runs
}

# A new cell goes to the free run nearest to its target (Manhattan, in dbu),
# on the row's site grid, and the run is cut.
set new_cells {}
proc allocate {inst target_x target_y} {
  global free site_width row_height new_cells
  set width [[$inst getMaster] getWidth]
  set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  set need [expr {$width + 2 * $pad}]
  set best {}
  set order [lmap y [dict keys $free] {list $y [expr {abs($y + $row_height / 2 - $target_y)}]}]
  foreach pair [lsort -integer -index 1 $order] {
    lassign $pair y dy
    if {[llength $best] && $dy >= [lindex $best 0]} {
      break
    }
    set index 0
    foreach run [dict get $free $y] {
      lassign $run x0 x1 orient origin
      if {$x1 - $x0 >= $need} {
        set x [expr {$target_x - $width / 2 - $pad}]
        set x [expr {max($x0, min($x, $x1 - $need))}]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $need <= $x1} {
          set cost [expr {$dy + abs($x + $pad + $width / 2 - $target_x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost y index x orient
  set runs [dict get $free $y]
  lassign [lindex $runs $index] x0 x1 run_orient origin
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $run_orient $origin]
  }
  if {$x + $need < $x1} {
    lappend pieces [list [expr {$x + $need}] $x1 $run_orient $origin]
  }
  dict set free $y [lreplace $runs $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation [expr {$x + $pad}] $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return [expr {$cost / 1000.0}]
}

set_parasitics

# PATCH
# 'spare' and 'reconnect' lines as in a metal-only change; 'cell' lines add a
# new cell beside the instances that it joins.
set placements {}
proc cell {name master_name connections near reason} {
  global block placements
  set inst [odb::dbInst_create $block [master sky130_fd_sc_hd__$master_name] $name]
  if {$inst eq "NULL"} {
    error "cell $name cannot be made"
  }
  set xs {}
  set ys {}
  # An anchor is an instance, net:NAME for every cell on that net, or
  # driver:NAME for the cell that drives it.
  foreach anchor $near {
    if {[string match driver:* $anchor]} {
      set net [$block findNet [string range $anchor 7 end]]
      if {$net eq "NULL"} {
        error "cell $name is placed beside $anchor, which is not in the database"
      }
      set others [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $others] != 1} {
        error "cell $name is placed beside $anchor, which has [llength $others] drivers"
      }
    } elseif {[string match net:* $anchor]} {
      set net [$block findNet [string range $anchor 4 end]]
      if {$net eq "NULL"} {
        error "cell $name is placed beside $anchor, which is not in the database"
      }
      set others [lmap iterm [$net getITerms] {$iterm getInst}]
    } else {
      set others [list [$block findInst $anchor]]
      if {[lindex $others 0] eq "NULL"} {
        error "cell $name is placed beside $anchor, which is not in the database"
      }
    }
    foreach other $others {
      lassign [centre $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lappend placements $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach {pin net} $connections {
    eco_connect $name $pin $net
  }
}
eco_begin
source $::env(PATCH)
eco_end
eco_check
note "patch [file tail $::env(PATCH)]: [llength $::eco_used_spares] spares used, [expr {[llength $placements] / 3}] new cells"
foreach {inst x y} $placements {
  set distance [allocate $inst $x $y]
  lassign [centre $inst] cx cy
  note [format "new %s %s at %.2f %.2f, %.1f um from the centre of what it joins" [$inst getName] \
    [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] [um $cx] [um $cy] $distance]
}

# SPARE CLUSTERS
# Sites come from scripts/spare_sites.py, which finds the checker and output
# stage cells with no spare within $spare_reach um and covers them greedily.
set spare_cells {
  inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2
  xor2_1 mux2_2 buf_2 buf_8 sdfxtp_1 sdfrtp_1
}
set cluster_area 0.0
foreach kind [concat conb_1 $spare_cells] {
  set cluster_area [expr {$cluster_area + [area_um2 [master sky130_fd_sc_hd__$kind]]}]
}
set dump $build/eco_cells.tsv
set channel [open $dump w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $channel [join [list row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isFiller]} {
    set kind filler
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName]=[$net getName]=[expr {[$iterm isOutputSignal] ? "o" : "i"}]
  }
  puts $channel [join [list inst [$inst getName] [$master getName] $kind \
    "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" [join $pins " "]] \t]
}
close $channel
exec python3 scripts/spare_sites.py $dump --reach $spare_reach --site-reach $spare_site_reach \
  --cluster-area $cluster_area --halo $halo --out $build/eco_sites.txt >@ stdout 2>@ stderr
set spare_sites {}
set channel [open $build/eco_sites.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\w+) ([0-9.]+) ([0-9.]+)$} $line -> site x y]} {
    lappend spare_sites $site $x $y
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "eco_sites.txt: cannot read '$line'"
  }
}
close $channel
note "[expr {[llength $spare_sites] / 3}] new spare clusters"

# SCAN CHAINS OF THE START
# Each cluster's two flops go into a clk chain after a chain flop whose clock
# comes from a buffer of the tree, and take its clock leaf and scan enable, so
# that shift adds no skew across the new links. The flop is chosen for a leaf
# buffer near the site, so that the leaf's wire to the new flops stays short
# (a leaf 60 um away broke the 150 ps clock slew limit at tt).
set chains {}
set channel [open [file dirname $::env(START)]/scan_chains.txt]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
set chain_clock ""
set previous ""
set successor [dict create]
foreach line $chain_lines {
  if {[regexp {^chain \S+ clock (\S+)} $line -> chain_clock] || $line eq ""} {
    set previous ""
    continue
  }
  if {$chain_clock eq "clk" && $previous ne ""} {
    dict set successor $previous $line
  }
  set previous $line
}
proc leaf_buffer {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*clkbuf*" [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set spans [dict create]
proc leaf_span {leaf} {
  global spans
  set name [$leaf getName]
  if {![dict exists $spans $name]} {
    lassign [centre $leaf] lx ly
    set span 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      lassign [centre [$iterm getInst]] x y
      set span [expr {max($span, abs($x - $lx) + abs($y - $ly))}]
    }
    dict set spans $name $span
  }
  return [dict get $spans $name]
}
set by_plain_name [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set by_plain_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set links {}
dict for {name next} $successor {
  if {[regexp {\.stage\[} "$name $next"]} {
    continue
  }
  if {![dict exists $by_plain_name $name] || ![dict exists $by_plain_name $next]} {
    error "scan_chains.txt names $name or $next, which is not in the database"
  }
  set inst [dict get $by_plain_name $name]
  set after [dict get $by_plain_name $next]
  # A hop that the design repair buffered is left as it is. A leaf that
  # already reaches a sink more than 100 um from its buffer is near the clock
  # slew limit and takes no new flop (a trial put two on a leaf whose farthest
  # sink stood 280 um away, and its slew rose to 218 ps at tt).
  set leaf [leaf_buffer $inst]
  if {$leaf ne "" && [[$after findITerm SCD] getNet] eq [[$inst findITerm Q] getNet] && [leaf_span $leaf] <= 100000} {
    lappend links $inst $after $leaf
  }
}
set used_links [dict create]
set inserted [dict create]

set cluster_count 0
set fixed {}
foreach {site x y} $spare_sites {
  set target_x [expr {round($x * 1000)}]
  set target_y [expr {round($y * 1000)}]
  set best {}
  foreach {inst after leaf} $links {
    if {[dict exists $used_links [$inst getName]]} {
      continue
    }
    lassign [centre $inst] ix iy
    lassign [centre $leaf] lx ly
    set distance [expr {2 * (abs($lx - $target_x) + abs($ly - $target_y)) + abs($ix - $target_x) + abs($iy - $target_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst $after $leaf]
    }
  }
  lassign $best distance link_from link_to link_leaf
  dict set used_links [$link_from getName] 1
  set clock_net [[$link_from findITerm CLK] getNet]
  set enable_net [[$link_from findITerm SCE] getNet]

  set tie [odb::dbInst_create $block [master sky130_fd_sc_hd__conb_1] spare_${site}_tie]
  set low [odb::dbNet_create $block spare_${site}_low]
  set high [odb::dbNet_create $block spare_${site}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]
  set flops {}
  set index [dict create]
  foreach kind $spare_cells {
    set base [lindex [split $kind _] 0]
    dict incr index $base
    set inst [odb::dbInst_create $block [master sky130_fd_sc_hd__$kind] spare_${site}_${base}_[dict get $index $base]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK     { $iterm connect $clock_net }
        SCE     { $iterm connect $enable_net }
        RESET_B { $iterm connect $high }
        SCD     { }
        default { $iterm connect $low }
      }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
    lappend members $inst
  }

  # CHAIN LINK
  set link_net [[$link_from findITerm Q] getNet]
  set feed $link_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $feed
    set feed [odb::dbNet_create $block [$flop getName]_q]
    [$flop findITerm Q] connect $feed
  }
  set next_input [$link_to findITerm SCD]
  if {[$next_input getNet] ne $link_net} {
    error "[$link_to getName]/SCD is not on [$link_from getName]'s Q net"
  }
  $next_input disconnect
  $next_input connect $feed
  dict set inserted [string map {\\ ""} [$link_from getName]] [lmap flop $flops {$flop getName}]

  # The flops stand halfway to the leaf buffer, the rest around the site.
  lassign [centre $link_leaf] leaf_x leaf_y
  set worst 0.0
  foreach inst [lsort -command [list apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}] $members] {
    if {[$inst findITerm SCD] ne "NULL"} {
      allocate $inst [expr {($target_x + $leaf_x) / 2}] [expr {($target_y + $leaf_y) / 2}]
    } else {
      set worst [expr {max($worst, [allocate $inst $target_x $target_y])}]
    }
  }
  # Cells marked dont_touch get no supply from global_connect, so the marks
  # come after it.
  foreach inst $members {
    if {[$inst findITerm SCD] eq "NULL"} {
      lappend fixed $inst
    }
  }
  lappend fixed $low $high
  incr cluster_count
  note [format "cluster %s at %.1f %.1f: gates within %.1f um of the site; flops after %s on %s, leaf buffer %.1f um from the site" \
    $site $x $y $worst [$link_from getName] [$clock_net getName] [um [expr {abs($leaf_x - $target_x) + abs($leaf_y - $target_y)}]]]
}

# SCAN CHAIN LIST
set channel [open $build/scan_chains.txt w]
set lengths [dict create]
set current ""
set lines {}
foreach line $chain_lines {
  if {[regexp {^chain} $line] || $line eq ""} {
    set current $line
    lappend lines $line
    continue
  }
  lappend lines $line
  dict incr lengths $current
  if {[dict exists $inserted $line]} {
    foreach name [dict get $inserted $line] {
      lappend lines $name
      dict incr lengths $current
    }
  }
}
foreach line $lines {
  if {[regexp {^(chain .* length )[0-9]+$} $line -> head]} {
    set line $head[dict get $lengths $line]
  }
  puts $channel $line
}
close $channel

# FILLER UNDER NEW CELLS
proc remove_fillers_under {cells} {
  global block
  set by_row [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set names {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} {
      continue
    }
    foreach span [dict get $by_row [$box yMin]] {
      if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
        lappend names [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $names
}
set removed [remove_fillers_under $new_cells]
note "[llength $new_cells] cells added, [llength $removed] fillers removed under them"
global_connect
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}
foreach object $fixed {
  $object setDoNotTouch 1
}
check_placement -verbose

# ESTIMATED SLEW OF THE CHANGED NETS
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
set removed_nets [lmap name [dict keys $start_pins] {expr {[$block findNet $name] eq "NULL" ? $name : [continue]}}]
note "[llength $changed] nets new or with changed pins; [llength $removed_nets] nets removed [lrange $removed_nets 0 9]"
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set limit [sta::max_slew_check_limit]
set slews {}
foreach net $changed {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend slews [list [$net getName] $slew]
  if {$slew > 0.8 * $limit} {
    note [format "estimated slew %.3f ns on %s, within 20%% of the %.1f ns limit" $slew [$net getName] $limit]
  }
}
set channel [open [report_file eco_change_slew.txt] w]
puts $channel "# Estimated slew (ns, ss, placement parasitics) of each net new or with changed pins, worst first."
foreach item [lsort -real -decreasing -index 1 $slews] {
  puts $channel [format "%.3f %s" [lindex $item 1] [lindex $item 0]]
}
close $channel
set leaves [dict create]
foreach inst $new_cells {
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}
foreach name [dict keys $leaves] {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew > 0.2} {
    note [format "estimated clock slew %.3f ns on leaf %s at ss" $slew $name]
  }
}

# A trial may stop here, before any wire is touched, to judge the places and
# estimated slews (ECO_UNTIL=placement).
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "placement"} {
  save_db 6_change_placed.odb
  note "stopped after placement, as ECO_UNTIL asks"
  close $report
  exit 0
}

# ROUTING
# The changed nets lose their wires. A full global route gives every net a
# guide; the detailed router keeps the existing wires and routes the nets that
# have none.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
proc route_open {label} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  global_route -allow_congestion -congestion_report_file [report_file congestion_eco_change.rpt]
  set start [clock seconds]
  detailed_route -output_drc [report_file eco_change_drc.rpt] -droute_end_iter 64 -verbose 1
  note "$label: detailed route in [expr {[clock seconds] - $start}] s"
}
route_open "changed nets"

# DETOURS
# A changed net whose wires span more than 100 um beyond its pins' box has
# been detoured (a trial routed a 20 um read-back net through 120 fF); its
# wires go and it is routed again, once.
proc wire_span {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc detoured {nets} {
  set found {}
  foreach net $nets {
    if {[wire_span $net] > [pin_span $net] + 100000} {
      lappend found $net
    }
  }
  return $found
}
set detours [detoured $changed]
if {[llength $detours]} {
  note "detoured: [lmap net $detours {format "%s (wires over %.1f um, pins over %.1f um)" [$net getName] [um [wire_span $net]] [um [pin_span $net]]}]"
  foreach net $detours {
    odb::dbWire_destroy [$net getWire]
  }
  route_open "detoured nets"
  note "still detoured: [lmap net [detoured $detours] {$net getName}]"
}

# ANTENNAS
# The repair's own diodes need free sites that the fillers hold, and it would
# legalize them by moving start cells, so each violating pin gets a diode in
# the nearest free site instead, and its net is routed again.
set diodes {}
set protected [dict create]
for {set round 1} {$round <= 3 && [check_antennas -report_file [report_file eco_change_antenna.rpt]]} {incr round} {
  set channel [open [report_file eco_change_antenna.rpt]]
  set lines [split [read $channel] \n]
  close $channel
  set violated [dict create]
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
      dict set violated $pin $net
    }
  }
  if {![dict size $violated]} {
    error "check_antennas reports violations that [report_file eco_change_antenna.rpt] does not name"
  }
  set added {}
  dict for {pin name} $violated {
    # A pin gets a diode a round, at most two: a partition pin whose abstract
    # has no antenna figures may violate whatever stands beside it.
    dict incr protected $pin
    if {[dict get $protected $pin] > 2} {
      note "antenna round $round: $pin on $name still violates beside two diodes; no third"
      continue
    }
    set sink [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set dbnet [$block findNet $name]
    if {$sink eq "NULL" || $dbnet eq "NULL"} {
      error "antenna report names $pin on $name, which the database does not hold"
    }
    set iterm [$sink findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL"} {
      error "antenna report names $pin, which [$sink getName] does not have"
    }
    set diode [odb::dbInst_create $block [master sky130_fd_sc_hd__diode_2] eco_change_diode_[llength $diodes]]
    set box [$iterm getBBox]
    set distance [allocate $diode [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    # A tie net of a new cluster is dont_touch, which connect refuses.
    set kept [$dbnet isDoNotTouch]
    $dbnet setDoNotTouch 0
    [$diode findITerm DIODE] connect $dbnet
    $dbnet setDoNotTouch $kept
    lappend diodes $diode
    lappend added $diode
    if {[$dbnet getWire] ne "NULL"} {
      odb::dbWire_destroy [$dbnet getWire]
    }
    note [format "antenna round %d: %s %.1f um from %s on %s" $round [$diode getName] $distance $pin $name]
  }
  if {![llength $added]} {
    break
  }
  lappend removed {*}[remove_fillers_under $added]
  global_connect
  route_open "antenna round $round"
}
note "antenna violations left: [check_antennas]"
note "changed nets detoured after the antenna rounds: [lmap net [detoured $changed] {$net getName}]"

# FILL
# New fillers take a prefix of their own: the default names follow the site
# and would reuse the names of the fillers taken out.
# The placer keeps the cells it read at its last check, and would fill over
# the diodes and leave the sites of removed filler empty: it reads them again.
check_placement -verbose
filler_placement -prefix ECO_FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
if {[catch {check_placement -verbose} message]} {
  foreach diode $diodes {
    set box [$diode getBBox]
    note [format "diode %s at %.3f %.3f %.3f %.3f %s %s" [$diode getName] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]] [$diode getOrient] [$diode getPlacementStatus]]
  }
  save_db 6_change_failed.odb
  error "placement check after fill: $message"
}
set end_cover [row_cover]
if {$end_cover != $start_cover} {
  save_db 6_change_failed.odb
  error [format "cells and fill cover %.2f um of rows, against %.2f um at the start" [um $end_cover] [um $start_cover]]
}
note [format "cells and fill cover %.2f um of rows, as at the start" [um $end_cover]]
global_connect
set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}

# WHAT MOVED
# Only fillers under new cells may have gone, and no start cell may have moved.
set found [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    dict set found $name 1
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
      lappend moved $name
    }
  }
}
set gone [lmap name [dict keys $start_cells] {expr {[dict exists $found $name] ? [continue] : $name}}]
set unexpected [lmap name $gone {expr {$name in $removed ? [continue] : $name}}]
note "start cells moved or resized: [llength $moved] [lrange $moved 0 9]"
note "start cells removed: [llength $gone], of them fillers under new cells [llength $removed]"
if {[llength $moved] || [llength $unexpected]} {
  error "start cells moved or removed beyond the fillers under new cells: [lrange [concat $moved $unexpected] 0 9]"
}
set channel [open [report_file eco_change_fillers.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel
save_db 6_change.odb
close $report

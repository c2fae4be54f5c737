source flow/common.tcl
load_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {rule ok detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc box_um {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Edge of the die that a port's pin lies on.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc check_sides {rule patterns side} {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {![llength [$bterm getBPins]] || [pin_side $bterm] ne $side} {
          lappend wrong [$bterm getName]
        }
        break
      }
    }
  }
  result $rule [expr {$count && ![llength $wrong]}] "$count pins on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "csv_sector"} {
  # The core is sized so that the routed cells and taps fill 50% of it (held
  # within 45% to 55% by the layout targets on the final database); taps,
  # repair, the clock tree, hold buffers and diodes add about 7 to 9 points
  # after placement, so a placed partition fills 40% to 46%.
  result utilization [expr {$used >= 0.40 && $used <= 0.46}] [format "%.1f%% of the core at placement, target 40%% to 46%% for 50%% routed" [expr {100 * $used}]]
  set shape [expr {double([$core dx]) / [$core dy]}]
  result aspect [expr {$shape >= 1.8 && $shape <= 2.2}] [format "core %.2f:1 east-west, target about 2:1" $shape]
} else {
  set shape [expr {double([$die dx]) / [$die dy]}]
  result aspect [expr {$shape >= 1.0 && $shape <= 1.2}] [format "die %.3f:1 east-west, target 1:1 to 1.2:1" $shape]
  puts [format "NOTE utilization %.1f%% of the core with macros" [expr {100 * $used}]]
}

# ROUTING LAYERS
# The partition routes on met1 to met4, the top on met1 to met5. The settings
# must say so, and no pin or supply wire of the design may lie above that.
set allowed [expr {$level eq "csv_sector" ? "met4" : "met5"}]
set top_routing [[$tech findLayer $allowed] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
        lappend above [$net getName]
      }
    }
  }
}
result routing [expr {$max_layer eq $allowed && $min_layer eq "met1" && ![llength $above]}] \
  "settings route $min_layer to $max_layer, target met1 to $allowed, [llength [lsort -unique $above]] objects above $allowed"

# SCAN
# Every edge-triggered register is a scan flop whose enable comes from the
# scan_en port, through buffers only.
proc buffered_from {net port_net} {
  global buffer_source
  set seen 0
  while {$net ne $port_net} {
    if {[dict exists $buffer_source $net]} {
      return [dict get $buffer_source $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![[get_lib_cells */[[[$driver getInst] getMaster] getName]] is_buffer] || [incr seen] > 64} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

set buffer_source [dict create]
set plain {}
set unconnected {}
set scan_enable [[$block findBTerm scan_en] getNet]
set registers 0
foreach inst [all_registers -edge_triggered -cells] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} {
    continue
  }
  incr registers
  set enable [$db_inst findITerm SCE]
  if {$enable eq "NULL" || [$db_inst findITerm SCD] eq "NULL"} {
    lappend plain [$db_inst getName]
    continue
  }
  set net [$enable getNet]
  set ok [expr {$net ne "NULL" && [buffered_from $net $scan_enable]}]
  if {$net ne "NULL"} {
    dict set buffer_source $net $ok
  }
  if {!$ok} {
    lappend unconnected [$db_inst getName]
  }
}
result scan [expr {$registers && ![llength $plain] && ![llength $unconnected]}] \
  "$registers flops, [llength $plain] without scan [lrange $plain 0 2], [llength $unconnected] with the enable elsewhere"

# PINS
if {$level eq "csv_sector"} {
  check_sides "pins west" {hit_data*} west
  check_sides "pins east" {clk rst_n scan_* phase_first lc_* cfg_*} east
} else {
  check_sides "pins west" {hit_* stub_*} west
  check_sides "pins east" {vstub_*} east
  check_sides "pins north" {clk aclk rst_n aresetn test_mode scan_* s_axi_*} north
}

# TOP FLOORPLAN
if {$level eq "csv_top"} {
  set sectors [macros_of csv_sector]
  set maps [macros_of $sram]

  # Partitions in one column on the west edge, sector 0 in the south, all R0.
  set ok [expr {[llength $sectors] == 4}]
  set detail {}
  set previous ""
  foreach inst $sectors {
    set box [$inst getBBox]
    lappend detail "[$inst getName] [$inst getOrient] [box_um $box]"
    if {[$inst getOrient] ne "R0" || [um [expr {[$box xMin] - [$die xMin]}]] > $partition_inset + 1.0} {
      set ok 0
    }
    if {$previous ne ""} {
      set channel_width [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
      lappend detail [format "channel %.2f um" $channel_width]
      if {$channel_width <= 0 || $channel_width > 40.0 || $channel_width > $channel + 0.01} {
        set ok 0
      }
    }
    set previous $inst
  }
  result partitions $ok [join $detail ", "]

  # Map macros in one column on the east edge, south to north a0 b0 a1 b1.
  set expected {a0 MX b0 R0 a1 MX b1 R0}
  set ok [expr {[llength $maps] == 4 && $sram_orient eq $expected}]
  set detail {}
  set by_name [dict create]
  foreach inst $maps {
    if {![regexp {u_map_([ab][01])} [$inst getName] -> copy]} {
      set ok 0
      continue
    }
    dict set by_name $copy $inst
    lappend detail "$copy [$inst getOrient]"
    if {[$inst getOrient] ne [dict get $expected $copy]} {
      set ok 0
    }
    if {[um [expr {[$die xMax] - [[$inst getBBox] xMax]}]] > $east_strip + 1.0} {
      set ok 0
    }
  }
  set order {}
  foreach copy {a0 b0 a1 b1} {
    if {[dict exists $by_name $copy]} {
      lappend order [[[dict get $by_name $copy] getBBox] yMin]
    }
  }
  if {$order ne [lsort -integer $order]} {
    set ok 0
  }
  result "macro orientation" $ok [join $detail ", "]

  # Keep-outs: no cell within the halo of a macro.
  set halo_dbu [expr {round($halo * 1000)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo_dbu && [$keep xMin] - $halo_dbu < [$box xMax] &&
          [$box yMin] < [$keep yMax] + $halo_dbu && [$keep yMin] - $halo_dbu < [$box yMax]} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  result "keep-outs" [expr {$halo >= 2.0 && ![llength $intruders]}] \
    "halo $halo um, [llength $intruders] cells inside [lrange $intruders 0 2]"

  # Bands: standard-cell rows run along the data edge of both macros of a copy.
  set ok [expr {[dict size $by_name] == 4}]
  set detail {}
  foreach {south north} {a0 b0 a1 b1} {
    if {!$ok} {
      break
    }
    set low [[dict get $by_name $south] getBBox]
    set high [[dict get $by_name $north] getBBox]
    set width [um [expr {[$high yMin] - [$low yMax]}]]
    set along_south 0
    set along_north 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] <= [$low xMin] || [$box xMin] >= [$low xMax]} {
        continue
      }
      set span [expr {min([$box xMax], [$low xMax]) - max([$box xMin], [$low xMin])}]
      if {$span < [$low getDX] / 2} {
        continue
      }
      if {[$box yMin] >= [$low yMax] && [$box yMin] - [$low yMax] <= $halo_dbu + 3000} {
        set along_south 1
      }
      if {[$box yMax] <= [$high yMin] && [$high yMin] - [$box yMax] <= $halo_dbu + 3000} {
        set along_north 1
      }
    }
    lappend detail [format "%s-%s band %.1f um, rows %s/%s" $south $north $width $along_south $along_north]
    if {!$along_south || !$along_north} {
      set ok 0
    }
  }
  result "band rows" $ok [join $detail ", "]

  # Stub pins sit in one channel, one track apart.
  set stub_y {}
  foreach bterm [$block getBTerms] {
    if {[string match stub_* [$bterm getName]]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend stub_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set stub_y [lsort -integer $stub_y]
  set pitch [lindex [[$block findTrackGrid [$tech findLayer $pin_layer]] getGridPatternY 0] 2]
  set ok [expr {[llength $stub_y] == 48}]
  for {set index 1} {$index < [llength $stub_y]} {incr index} {
    if {[lindex $stub_y $index] - [lindex $stub_y [expr {$index - 1}]] != $pitch} {
      set ok 0
    }
  }
  set inside 0
  for {set index 1} {$index < [llength $sectors]} {incr index} {
    set low [[lindex $sectors [expr {$index - 1}]] getBBox]
    set high [[lindex $sectors $index] getBBox]
    if {[lindex $stub_y 0] > [$low yMax] && [lindex $stub_y end] < [$high yMin]} {
      set inside 1
    }
  }
  result "stub pins" [expr {$ok && $inside}] "[llength $stub_y] pins, one track apart $ok, inside one channel $inside"
}

if {$failures} {
  error "$failures floorplan or scan rules failed"
}

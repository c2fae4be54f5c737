set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set output $::env(OUTPUT)
set reach_um 100.0   ;# register to the nearest spare cluster, partition only

set failures 0
proc result {name ok detail} {
  global failures level
  if {$ok} {
    puts "PASS $name $level: $detail"
  } else {
    puts "FAIL $name $level: $detail"
    incr failures
  }
}

proc stop {message} {
  global level
  puts "FAIL spares $level: $message"
  exit 1
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {![file readable $database]} {
  stop "$database is missing"
}

if {[catch {

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no design"
}

# SPARES TAKEN INTO USE
# With ECO_SPARE_PATCH, the spares that an ECO patch names on its 'spare' lines
# are logic now: they are listed apart and not held to a spare's ties. The
# patch is read in an interpreter of its own whose commands only note names.
set used [dict create]
if {[info exists ::env(ECO_SPARE_PATCH)]} {
  if {[catch {open $::env(ECO_SPARE_PATCH)} channel]} {
    stop "$::env(ECO_SPARE_PATCH) cannot be read"
  }
  set text [read $channel]
  close $channel
  set reader [interp create -safe]
  $reader eval {
    set ::names {}
    proc spare {name args} { lappend ::names $name }
    proc cell {args} {}
    proc reconnect {args} {}
  }
  if {[catch {$reader eval $text} message]} {
    stop "$::env(ECO_SPARE_PATCH) cannot be read: $message"
  }
  foreach name [$reader eval {set ::names}] {
    dict set used $name 0
  }
  interp delete $reader
  if {![dict size $used]} {
    stop "$::env(ECO_SPARE_PATCH) names no spare"
  }
}
set used_rows {}

# SPARES BY CLUSTER
set spares {}
set clusters [dict create]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> site]} {
    continue
  }
  if {[dict exists $used [$inst getName]]} {
    dict set used [$inst getName] 1
    lassign [centre $inst] x y
    lappend used_rows [format "%-28s %-26s %9.2f %9.2f  %s" [$inst getName] \
      [string map {sky130_fd_sc_hd__ ""} [$master getName]] $x $y "used by the patch"]
    continue
  }
  lappend spares $inst
  dict lappend clusters $site $inst
  set spare_area [expr {$spare_area + $area}]
}
if {![llength $spares]} {
  stop "$database holds no spare cell"
}
set missing [lmap name [dict keys $used] {expr {[dict get $used $name] ? [continue] : $name}}]
if {[llength $missing]} {
  stop "the patch names [llength $missing] spares that $database does not hold, first [lindex $missing 0]"
}
if {[dict size $used]} {
  puts "NOTE spares $level: [dict size $used] spares used by [file tail $::env(ECO_SPARE_PATCH)] are listed apart"
}

# CONNECTIONS
# Every input of a spare is tied, a flop's clock aside, and no gate output
# drives a load.
set floating {}
set untied {}
set loaded {}
set touchable {}
set flops 0
set unclocked {}
set rows {}
foreach inst $spares {
  set master [$inst getMaster]
  set name [$inst getName]
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  set tie [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [driver $net] eq ""} {
        lappend floating $pin
        continue
      }
      if {[$mterm getName] in {CLK SCD SCE}} {
        continue
      }
      set source [[driver $net] getInst]
      if {[[$source getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        lappend untied "$pin ([$source getName])"
      }
    } elseif {!$flop && !$tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $pin
    }
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend touchable $name
  }

  lassign [centre $inst] x y
  set leaf "-"
  if {$flop} {
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [driver $clock] ne ""} {
      set buffer [[driver $clock] getInst]
      lassign [centre $buffer] bx by
      set leaf [format "%s %.1f" [$buffer getName] [expr {abs($bx - $x) + abs($by - $y)}]]
    } else {
      lappend unclocked $name
    }
  }
  lappend rows [format "%-28s %-26s %9.2f %9.2f  %s" $name [string map {sky130_fd_sc_hd__ ""} [$master getName]] $x $y $leaf]
}
result inputs [expr {![llength $floating]}] \
  "[llength $floating] spare inputs floating[expr {[llength $floating] ? ", first [lindex $floating 0]" : ""}]"
result ties [expr {![llength $untied]}] \
  "[llength $untied] spare inputs driven by other than a tie cell[expr {[llength $untied] ? ", first [lindex $untied 0]" : ""}]"
result outputs [expr {![llength $loaded]}] \
  "[llength $loaded] spare gate outputs with a load[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"
result dont_touch [expr {![llength $touchable]}] \
  "[llength $touchable] spare gates without dont_touch[expr {[llength $touchable] ? ", first [lindex $touchable 0]" : ""}]"

# FLOP CLOCKS
# Each spare flop hangs from a clock buffer, as the tree builder left it.
result clocks [expr {$flops > 0 && ![llength $unclocked]}] \
  "$flops spare flops, [llength $unclocked] without a clock buffer"

# NAMES
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    lappend clashes [$net getName]
  }
}
result names [expr {![llength $clashes]}] \
  "[llength $clashes] nets named like an instance[expr {[llength $clashes] ? ", first [lindex $clashes 0]" : ""}]"

# REACH
# Distance from each register to the centre of the nearest cluster.
set centres {}
dict for {site members} $clusters {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend centres $site [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set farthest {0.0 -}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x y
  set nearest ""
  foreach {site cx cy} $centres {
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > [lindex $farthest 0]} {
    set farthest [list $nearest [$inst getName]]
  }
}
set reach_detail [format "farthest register %s, %.1f um from its nearest cluster" [lindex $farthest 1] [lindex $farthest 0]]
if {$level eq "csv_sector"} {
  result reach [expr {[lindex $farthest 0] <= $reach_um}] "$reach_detail, limit $reach_um um"
} else {
  puts "NOTE reach $level: $reach_detail"
}

# LIST
set channel [open $output w]
puts $channel "# Generated by scripts/list_spares.tcl from $database."
puts $channel [format "# %d spare cells in %d clusters, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $spares] [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $channel "# $reach_detail"
puts $channel "# Location is the cell's centre in um; a flop's leaf is the buffer on its clock pin and the Manhattan distance to it."
puts $channel [format "%-28s %-26s %9s %9s  %s" instance cell x y leaf]
foreach row [lsort $rows] {
  puts $channel $row
}
if {[llength $used_rows]} {
  puts $channel "# [llength $used_rows] former spares that [file tail $::env(ECO_SPARE_PATCH)] takes into use, not counted above"
  foreach row [lsort $used_rows] {
    puts $channel $row
  }
}
close $channel

} message]} {
  stop "the check stopped: $message"
}

if {$failures} {
  puts "FAIL spares $level: $failures checks failed"
  exit 1
}
puts [format "PASS spares %s: %d cells in %d clusters, %.1f um2, %.2f%% of the standard-cell area, listed in %s" \
  $level [llength $spares] [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $output]

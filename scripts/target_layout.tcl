set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}

# LIMITS
# The specification's targets. A limits file given in LIMITS may change them.
set limit(hold_share_pct) 8.0          ;# fails at this share or above
set limit(utilization_pct) {45.0 55.0}
set limit(outline) {1.8 2.2}           ;# partition width over height
set limit(channel_um) 40.0
set limit(die_aspect) {1.0 1.2}        ;# top width over height
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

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
  puts "FAIL layout $level: $message"
  exit 1
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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
set die [$block getDieArea]
set core [$block getCoreArea]

# HOLD CELLS
# Counted: repair_timing -hold and the top's partition output padding; clock balancing cells delay a clock, not data, so they are not.
set hold_steps {
  repair_timing  {^hold[0-9]+$}
  output_padding {^output_hold[0-9]*$}
}
foreach {step pattern} $hold_steps {
  set step_area($step) 0.0
  set step_count($step) 0
  set step_masters($step) {}
}

# Standard cells are every instance but macros and fill.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  foreach {step pattern} $hold_steps {
    if {[regexp $pattern [$inst getName]]} {
      set step_area($step) [expr {$step_area($step) + $area}]
      incr step_count($step)
      dict incr step_masters($step) [$master getName]
      break
    }
  }
}
if {$cell_area <= 0.0} {
  stop "$database holds no standard cell"
}

set hold_area 0.0
set hold_count 0
foreach {step pattern} $hold_steps {
  puts [format "NOTE hold_cells %s %s: %d cells, %.1f um2, %.2f%% of the standard cells%s" \
    $level $step $step_count($step) $step_area($step) [expr {100.0 * $step_area($step) / $cell_area}] \
    [expr {$step_count($step) ? ", by cell [lsort -stride 2 -index 0 $step_masters($step)]" : ""}]]
  set hold_area [expr {$hold_area + $step_area($step)}]
  incr hold_count $step_count($step)
}
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers [expr {$share < $limit(hold_share_pct)}] \
  [format "%d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, limit under %.1f%%" \
    $hold_count $hold_area $share $cell_area $limit(hold_share_pct)]

if {$level eq "csv_sector"} {
  # UTILIZATION AND OUTLINE
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {100.0 * $cell_area / $core_area}]
  lassign $limit(utilization_pct) low high
  result utilization [expr {$used >= $low && $used <= $high}] \
    [format "%.1f%% of the core %.2f x %.2f um with %.1f um2 of spare cells, limit %.1f%% to %.1f%%" \
      $used [um [$core dx]] [um [$core dy]] $spare_area $low $high]
  set outline [expr {double([$die dx]) / [$die dy]}]
  lassign $limit(outline) low high
  result outline [expr {$outline >= $low && $outline <= $high}] \
    [format "%.3f:1 east-west, die %.2f x %.2f um, limit %.2f:1 to %.2f:1" $outline [um [$die dx]] [um [$die dy]] $low $high]
} else {
  # CHANNELS
  # A channel is the gap between a partition and the next one beside it, in
  # either direction, with their spans overlapping across the gap.
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csv_sector"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    stop "expected 4 partitions, found [llength $boxes]"
  }
  set channels {}
  foreach a $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    set nearest ""
    foreach b $boxes {
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} {
        continue
      }
      set gap ""
      if {$bx0 < $ax1 && $ax0 < $bx1 && $by0 >= $ay0} {
        set gap [expr {$by0 - $ay1}]
      } elseif {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax0} {
        set gap [expr {$bx0 - $ax1}]
      }
      if {$gap ne "" && ($nearest eq "" || $gap < [lindex $nearest 0])} {
        set nearest [list $gap $name_b]
      }
    }
    if {$nearest ne ""} {
      lappend channels [list [um [lindex $nearest 0]] $name_a [lindex $nearest 1]]
    }
  }
  if {![llength $channels]} {
    stop "no two partitions face each other"
  }
  set widest [lindex [lsort -real -index 0 $channels] end]
  foreach channel [lsort -index 1 $channels] {
    puts [format "NOTE channel %s to %s %.2f um" [lindex $channel 1] [lindex $channel 2] [lindex $channel 0]]
  }
  set narrowest [lindex [lsort -real -index 0 $channels] 0]
  result channels [expr {[lindex $widest 0] <= $limit(channel_um) && [lindex $narrowest 0] > 0.0}] \
    [format "%d channels, widest %.2f um between %s and %s, narrowest %.2f um, limit %.2f um" \
      [llength $channels] {*}$widest [lindex $narrowest 0] $limit(channel_um)]

  # DIE ASPECT
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $limit(die_aspect) low high
  result die_aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "%.3f:1 east-west, die %.2f x %.2f um, limit %.2f:1 to %.2f:1" $aspect [um [$die dx]] [um [$die dy]] $low $high]
}

} message]} {
  stop $message
}

if {$failures} {
  puts "FAIL layout $level: $failures targets missed"
  exit 1
}
puts "PASS layout $level: every target met"
exit 0

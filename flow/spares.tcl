# SPARE CELLS
# Clusters of spare gates and scan flops at the level's sites, for later
# metal-only changes. Each cluster has its own tie cell: gate inputs and flop
# data inputs sit on its low output, flop resets on its high output, and gate
# outputs stay open. Gates, tie cells and tie nets are dont_touch. Flops stay
# free, so that the tree builder puts each on a leaf and the stitch takes it
# into a chain.
source flow/$level/spares.tcl

set spare_cells {
  inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2
  xor2_1 mux2_2 buf_2 buf_8 sdfxtp_1 sdfrtp_1
}

set block [ord::get_db_block]

# The scan enable reaches the flops through its port buffer.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    dict incr enable_nets [[$enable getNet] getName]
  }
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]]

foreach clock [lsort -unique [lmap {site x y clock} $spare_sites {set clock}]] {
  set clocked 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clocked
    }
  }
  if {!$clocked} {
    error "the net of port $clock reaches no register clock pin"
  }
}

# QUIET SPOTS
# A level may let each cluster move up to $spare_search um from its site, to
# the spot whose surroundings hold the least placed cell area. At the top, the
# clusters at the partitions' output edge and on the logic column's west half
# had raised 25 um squares of the placement to 85 to 99% of their area, where
# the crossbar's inputs and the ECO's output hold cells also lie, and both the
# detailed route and the ECO's reroute were slow to converge there.
if {![info exists spare_search]} {
  set spare_search 0
}
set bin 5.0
set cluster_width 45.0
set cluster_height 5.44
set margin 10.0
if {$spare_search > 0} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die dx] / 1000.0 / $bin))}]
  set lines [expr {int(ceil([$die dy] / 1000.0 / $bin))}]
  # Bins outside every row, or under a macro, count as full.
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set i [expr {int([$box xMin] / 1000.0 / $bin)}]} {$i <= int(([$box xMax] - 1) / 1000.0 / $bin)} {incr i} {
      for {set j [expr {int([$box yMin] / 1000.0 / $bin)}]} {$j <= int(([$box yMax] - 1) / 1000.0 / $bin)} {incr j} {
        dict set free $i,$j 1
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    for {set i [expr {int([$box xMin] / 1000.0 / $bin)}]} {$i <= int(([$box xMax] - 1) / 1000.0 / $bin)} {incr i} {
      for {set j [expr {int([$box yMin] / 1000.0 / $bin)}]} {$j <= int(([$box yMax] - 1) / 1000.0 / $bin)} {incr j} {
        dict unset free $i,$j
      }
    }
  }
  array unset used
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set i0 [expr {int([$box xMin] / 1000.0 / $bin)}]
    set i1 [expr {int(([$box xMax] - 1) / 1000.0 / $bin)}]
    set j0 [expr {int([$box yMin] / 1000.0 / $bin)}]
    set j1 [expr {int(([$box yMax] - 1) / 1000.0 / $bin)}]
    if {[$master isBlock]} {
      # The macro and its halo.
      set edge [expr {[info exists halo] ? int($halo / $bin) + 1 : 0}]
      for {set i [expr {$i0 - $edge}]} {$i <= $i1 + $edge} {incr i} {
        for {set j [expr {$j0 - $edge}]} {$j <= $j1 + $edge} {incr j} {
          dict unset free $i,$j
        }
      }
      continue
    }
    set share [expr {[area_um2 $master] / (($i1 - $i0 + 1) * ($j1 - $j0 + 1))}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set used($i,$j) [expr {[info exists used($i,$j)] ? $used($i,$j) + $share : $share}]
      }
    }
  }
  proc window_fill {x y} {
    upvar 1 free free used used bin bin cluster_width width cluster_height height margin margin
    set i0 [expr {int(($x - $width / 2 - $margin) / $bin)}]
    set i1 [expr {int(($x + $width / 2 + $margin) / $bin)}]
    set j0 [expr {int(($y - $height - $margin) / $bin)}]
    set j1 [expr {int(($y + $height + $margin) / $bin)}]
    set sum 0.0
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        if {![dict exists $free $i,$j]} {
          return 2.0
        }
        if {[info exists used($i,$j)]} {
          set sum [expr {$sum + $used($i,$j)}]
        }
      }
    }
    return [expr {$sum / (($i1 - $i0 + 1) * ($j1 - $j0 + 1) * $bin * $bin)}]
  }
  set moved_sites {}
  foreach {site x y clock} $spare_sites {
    set best {}
    for {set dx -$spare_search} {$dx <= $spare_search} {set dx [expr {$dx + $bin}]} {
      for {set dy -$spare_search} {$dy <= $spare_search} {set dy [expr {$dy + $bin}]} {
        set fill [window_fill [expr {$x + $dx}] [expr {$y + $dy}]]
        if {$fill > 1.0} {
          continue
        }
        # Half a point of fill for each 10 um from the site: a nearer spot of
        # about the same fill wins.
        set score [expr {$fill + 0.0005 * hypot($dx, $dy)}]
        if {![llength $best] || $score < [lindex $best 0]} {
          set best [list $score $dx $dy $fill]
        }
      }
    }
    if {![llength $best]} {
      error "spare site $site at $x $y has no free spot within $spare_search um"
    }
    lassign $best score dx dy fill
    set before [window_fill $x $y]
    lappend moved_sites [format "%s moved %.0f %.0f um, cell fill around it %.0f%% (%s at its site)" \
      $site $dx $dy [expr {100 * $fill}] [expr {$before > 1.0 ? "blocked" : [format "%.0f%%" [expr {100 * $before}]]}]]
    lappend quiet_sites $site [expr {$x + $dx}] [expr {$y + $dy}] $clock
  }
  set spare_sites $quiet_sites
}

set count 0
set area 0.0
set fixed {}
foreach {site x y clock} $spare_sites {
  set clock_net [[$block findBTerm $clock] getNet]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_${site}_tie]
  set low [odb::dbNet_create $block spare_${site}_low]
  set high [odb::dbNet_create $block spare_${site}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set members [list $tie]

  set index [dict create]
  foreach kind $spare_cells {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
    set base [lindex [split $kind _] 0]
    dict incr index $base
    set inst [odb::dbInst_create $block $master spare_${site}_${base}_[dict get $index $base]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      switch [$mterm getName] {
        CLK     { $iterm connect $clock_net }
        SCE     { $iterm connect $enable_net }
        RESET_B { $iterm connect $high }
        SCD     { }
        default { $iterm connect $low }
      }
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      set output [odb::dbNet_create $block [$inst getName]_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
    }
    lappend members $inst
  }

  # Two rows of cells centred on the site, which detailed placement legalizes.
  set row_width {0 0}
  set offsets [dict create]
  foreach inst $members {
    set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
    set offset [lindex $row_width $row]
    lset row_width $row [expr {$offset + [[$inst getMaster] getWidth]}]
    dict set offsets $inst [list $row $offset]
  }
  set half [expr {max([lindex $row_width 0], [lindex $row_width 1]) / 2}]
  foreach inst $members {
    lassign [dict get $offsets $inst] row offset
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x * 1000) - $half + $offset}] [expr {round($y * 1000) + ($row - 1) * $height}]
    $inst setPlacementStatus PLACED
    incr count
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  lappend fixed $low $high {*}[lmap inst $members {expr {[$inst findITerm SCD] eq "NULL" ? $inst : [continue]}}]
}

# Cells marked dont_touch get no supply from global_connect, so they are joined first.
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}

set report [open [report_file spares.txt] w]
puts $report [format "%d spare cells in %d clusters, %.0f um2, %.2f%% of the standard-cell area" \
  $count [expr {[llength $spare_sites] / 4}] $area [expr {100.0 * $area / [standard_cell_area]}]]
if {[info exists moved_sites]} {
  foreach line $moved_sites {
    puts $report $line
  }
}
close $report

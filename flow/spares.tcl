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
close $report

source flow/common.tcl
load_db 4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Clock port that a clock pin hangs from, through clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

# Die edge nearest to a port's pin, and its distance from that edge as a proc.
proc pin_side {name} {
  global die
  set box [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [$box getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Depth from the pin edge and position along it.
proc coordinates {inst side} {
  global die
  lassign [$inst getLocation] x y
  switch $side {
    east  { return [list [expr {[$die xMax] - $x}] $y] }
    west  { return [list [expr {$x - [$die xMin]}] $y] }
    north { return [list [expr {[$die yMax] - $y}] $x] }
    south { return [list [expr {$y - [$die yMin]}] $x] }
  }
}

# A loop away from the pin edge and back: out along the lower half of the
# group, back along the upper half, in slices of 20 um that snake across.
proc loop_order {insts side} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[coordinates $inst $side]]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {increasing decreasing} {
    set slices [dict create]
    foreach point $part {
      dict lappend slices [expr {[lindex $point 1] / 20000}] $point
    }
    set keys [lsort -integer -$direction [dict keys $slices]]
    set flip 0
    foreach key $keys {
      set across [expr {$flip ? "-decreasing" : "-increasing"}]
      foreach point [lsort -integer $across -index 2 [dict get $slices $key]] {
        lappend order [lindex $point 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  dict lappend flops [clock_root [$inst findITerm CLK]] $inst
}

# CHAINS
# Each chain takes an equal share of its clock's flops, cut across its pin edge.
set chains {}
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
  set bits [lmap chain $scan_chains {expr {[lindex $chain 0] eq $clock ? [lindex $chain 1] : [continue]}}]
  set side [pin_side "scan_in\[[lindex $bits 0]\]"]
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $clock] {list $inst [lindex [coordinates $inst $side] 1]}]]
  set count [llength $members]
  foreach bit $bits index [lsearch -all $bits *] {
    set first [expr {$index * $count / [llength $bits]}]
    set last [expr {($index + 1) * $count / [llength $bits] - 1}]
    set group [lmap member [lrange $members $first $last] {lindex $member 0}]
    lappend chains [list $clock $bit [loop_order $group $side]]
  }
}

# SYNCHRONIZERS
# A chain enters a synchronizer only at its first stage and passes straight to
# the second, and never ends in it, so that scan adds no load to a stage that
# can go metastable.
proc keep_stages {order} {
  set stages [dict create]
  foreach inst $order {
    # Names from synthesis escape their brackets (stage\[0\]), so the
    # backslashes go before the match.
    if {[regexp {^(.*)\.stage\[([0-9]+)\]\$} [string map {\\ ""} [$inst getName]] -> owner stage]} {
      dict set stages $owner $stage $inst
    }
  }
  dict for {owner by_stage} $stages {
    set ordered [lmap stage [lsort -integer [dict keys $by_stage]] {dict get $by_stage $stage}]
    set order [lmap inst $order {expr {$inst in $ordered ? [continue] : $inst}}]
    set order [linsert $order 0 {*}$ordered]
  }
  return $order
}

# STITCHING
set report [open $build/scan_chains.txt w]
foreach chain $chains {
  lassign $chain clock bit order
  set order [keep_stages $order]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The tie cell on the scan output goes, and the last flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      error "scan_out\[$bit\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set last_output [[[lindex $order end] findITerm Q] getNet]
  foreach bterm [$port_net getBTerms] {
    $bterm connect $last_output
  }
  odb::dbNet_destroy $port_net

  puts $report "chain $bit clock $clock in scan_in\[$bit\] out scan_out\[$bit\] length [llength $order]"
  foreach inst $order {
    puts $report [string map {\\ ""} [$inst getName]]
  }
  puts $report ""
}
close $report

# PORT BUFFERS
# Only the stitched ports were left without buffers, because nothing switched them before.
set ::csv_flow 1
read_constraints func
set_parasitics
set_dont_use $dont_use
set stitched {}
foreach chain $chains {
  lappend stitched "scan_in\[[lindex $chain 1]\]" "scan_out\[[lindex $chain 1]\]"
}
foreach name $stitched {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set net [$bterm getNet]
  set buffer_name [string map {[ _ ] ""} $name]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $buffer_name]
  set inner [odb::dbNet_create $block ${buffer_name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setLocation {*}[lmap value $location {expr {round($value * 1000)}}]
  $buffer setPlacementStatus PLACED
}

# REPAIR
estimate_parasitics -placement
repair_design -cap_margin 20
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}
save_db 4_stitch.odb

# SPARE SITES
# A grid of 2 by 5 over the logic column, one site at the middle of each
# partition's output edge, one beside each map macro's control pins and one
# in each band between the macros of a copy, by their dout0 pins. The flops
# of the north-west site, next to the AXI slave, run on aclk.
# Each cluster may move up to 40 um from its site to the least crowded spot
# (flow/spares.tcl, quiet spots).
set spare_search 40
set block [ord::get_db_block]
set core [$block getCoreArea]
set sectors {}
set maps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csv_sector"} {
    lappend sectors $inst
  } elseif {[regexp {u_map_([ab][01])\M} [$inst getName] -> copy] && [[$inst getMaster] isBlock]} {
    dict set maps $copy $inst
  }
}
set spare_sites {}

# LOGIC COLUMN
set west [expr {[tcl::mathfunc::max {*}[lmap inst $sectors {[$inst getBBox] xMax}]] / 1000.0 + $halo}]
set east [expr {[tcl::mathfunc::min {*}[lmap inst [dict values $maps] {[$inst getBBox] xMin}]] / 1000.0 - $halo}]
set south [expr {[$core yMin] / 1000.0}]
set north [expr {[$core yMax] / 1000.0}]
for {set row 0} {$row < 5} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    set clock [expr {$row == 4 && $column == 0 ? "aclk" : "clk"}]
    lappend spare_sites grid$row$column \
      [expr {$west + ($column + 0.5) * ($east - $west) / 2}] \
      [expr {$south + ($row + 0.5) * ($north - $south) / 5}] $clock
  }
}

# PARTITION OUTPUTS
foreach inst $sectors {
  set box [$inst getBBox]
  regexp {([0-9])$} [$inst getName] -> index
  lappend spare_sites sector$index [expr {[$box xMax] / 1000.0 + $halo + 15}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] clk
}

# MAP MACROS
proc pin_centre {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [regexp $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no pin matching $pattern"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {copy inst} $maps {
  set edge [expr {[[$inst getBBox] xMin] / 1000.0}]
  set control {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$box xMin] / 1000.0 - $edge < 10.0} {
      lappend control [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
  }
  if {![llength $control]} {
    error "[$inst getName] has no pin on its west edge"
  }
  lappend spare_sites map$copy [expr {$edge - $halo - 15}] [expr {[tcl::mathop::+ {*}$control] / [llength $control]}] clk
}
foreach {lower upper} {a0 b0 a1 b1} {
  set low [dict get $maps $lower]
  set high [dict get $maps $upper]
  lassign [pin_centre $low {^dout0}] x_low
  lassign [pin_centre $high {^dout0}] x_high
  lappend spare_sites band$lower$upper [expr {($x_low + $x_high) / 2}] \
    [expr {([[$low getBBox] yMax] + [[$high getBBox] yMin]) / 2000.0}] clk
}

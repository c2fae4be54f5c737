# CLOCK ALIGNMENT ON THE EXTRACTED LAYOUT
# The tree was balanced on placement parasitics, against the partition's
# insertion delay from its own view. Extracted wires move the branches apart
# (an earlier layout put the partition registers 0.6 ns after the top's), so
# the groups are aligned again here, at the slow corner. A group's window runs
# from its earliest to its latest register: the top registers of each clock,
# each map macro's clk0 pin, and each partition's registers, which are its pin
# arrival plus its own earliest and latest insertion (measured by the partition
# with the slew that a top leaf gives its pin). Delay cells go in ahead of the
# early groups' branch buffers until every window's midpoint meets the latest
# one, within 0.05 ns. Only delay is added; nothing is taken out.

source flow/eco_clock.tcl

set channel [open build/csv_sector/csv_sector_ss_100C_1v60.insertion]
lassign [read $channel] sector_mean sector_min sector_max
close $channel
set sector_middle [expr {($sector_min + $sector_max) / 2.0}]

# Midpoint of the top registers' window of one clock, in ns.
proc register_middle {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {dict get $corners slow}]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}
proc sector_middle {pin} {
  return [expr {[clock_arrival $pin slow] + $::sector_middle}]
}

# The input pin of the one instance whose name matches the pattern.
proc branch_input {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]/A
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set groups {}
foreach clock {clk aclk} {
  lappend groups [list "$clock registers" [branch_input "^${clock}_root\[0-9\]+\$"] [list register_middle $clock]]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "csv_sector"} {
    lappend groups [list [$inst getName] clk_[$inst getName]_leaf/A [list sector_middle [$inst getName]/clk]]
  } elseif {[$master isBlock]} {
    lappend groups [list [$inst getName] clk_[$inst getName]_leaf/A [list clock_arrival [$inst getName]/clk0 slow]]
  }
}

# Two passes, since a delay at one root also moves the others a little
# through the shared clock port.
for {set pass 0} {$pass < 2} {incr pass} {
  set latest 0.0
  foreach group $groups {
    lassign $group name pin measure
    set middle [{*}$measure]
    puts $report [format "clock window midpoint, pass %d, before: %-28s %.3f ns" $pass $name $middle]
    set latest [expr {max($latest, $middle)}]
  }
  foreach group $groups {
    lassign $group name pin measure
    set added [pad_extracted $pin $measure $latest 1]
    puts $report [format "clock window midpoint, pass %d, after:  %-28s %.3f ns, %d delay cells" $pass $name [{*}$measure] $added]
  }
}
flush $report

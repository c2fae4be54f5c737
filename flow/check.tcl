source flow/common.tcl
load_db $::env(DATABASE)
set mode $::env(MODE)
set failures {}

# CONSTRAINTS
# read_constraints stops on a name that matches nothing.
read_constraints $mode
set_parasitics
estimate_parasitics -placement
tee -variable setup {check_setup -verbose}
if {[regexp {Warning} $setup]} {
  lappend failures "check_setup in $mode:\n$setup"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# After global placement the cells are not on their rows yet, so only the grid
# itself can be checked there.
set grid_only {}
if {[string match *gpl* $::env(DATABASE)]} {
  set grid_only -floorplanning
}
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    lappend failures "supply $net: $message"
  }
}
set open [open_supply_pins]
if {[llength $open]} {
  lappend failures "[llength $open] supply pins have no net, first [lindex $open 0]"
}

set report [open [report_file check_$mode.txt] w]
puts $report "macros [llength $macros]"
puts $report "failures [llength $failures]"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  error [join $failures \n]
}

source flow/common.tcl
load_db final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $build/final.spef
set_propagated_clock [all_clocks]
set failures {}

# Clock arrival at a pin in ns, midway between early and late.
proc pin_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [expr {[lindex $corners 1] * 1e9}]
  }
  error "no clock reaches $pin_name"
}

# TOP REGISTERS
set report [open [report_file skew_$corner.txt] w]
puts $report "corner $corner, extracted parasitics, clock arrival midway between early and late"
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set earliest 1e9
set latest -1e9
dict for {clock pins} $registers {
  set times [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e9}}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-28s %8.3f %8.3f %8.3f ns" "$clock registers" $low [mean_clock_arrival $clock] $high]
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
}

# MACRO CLOCK PINS
# A partition's registers see the clock at its pin plus its own tree, which
# its view session measured at the same corner.
set channel [open build/csv_sector/csv_sector_$corner.insertion]
lassign [read $channel] sector_mean sector_low sector_high
close $channel
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "csv_sector"} {
    set pin [pin_arrival $name/clk]
    set low [expr {$pin + $sector_low}]
    set high [expr {$pin + $sector_high}]
    puts $report [format "%-28s %8.3f %8.3f %8.3f ns, pin at %.3f ns" "$name registers" $low [expr {$pin + $sector_mean}] $high $pin]
  } else {
    set low [pin_arrival $name/clk0]
    set high $low
    puts $report [format "%-28s %8.3f ns" "$name/clk0" $low]
  }
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
}

puts $report [format "insertion delay %.3f to %.3f ns, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
if {$latest > $max_insertion} {
  lappend failures [format "insertion delay %.3f ns over %.1f ns" $latest $max_insertion]
}
if {$latest - $earliest > $max_skew} {
  lappend failures [format "skew %.3f ns over %.1f ns" [expr {$latest - $earliest}] $max_skew]
}
puts $report "failures [llength $failures]"
foreach failure $failures {
  puts $report $failure
}
close $report
if {[llength $failures]} {
  error [join $failures \n]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(SIGNOFF_RESULTS)
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8

# Worst setup and hold slack of the paths through each cell that a patch file
# names ('spare' and 'cell' lines), on the flat netlist of both levels with
# the parasitics joined for the corner.
proc stop {message} {
  puts "FAIL eco paths: $message"
  exit 1
}
foreach path [list $::env(PATCH) $::env(SPEF) $results/csv_sector/layout/final.v $results/csv_top/layout/final.v] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
# The patch file is read in an interpreter of its own whose 'spare' and
# 'cell' commands only note the cell's name, so cells made in loops count too.
set channel [open $::env(PATCH)]
set text [read $channel]
close $channel
set reader [interp create -safe]
$reader eval {
  set ::names {}
  proc spare {name args} { lappend ::names $name }
  proc cell {name args} { lappend ::names $name }
  proc reconnect {args} {}
}
if {[catch {$reader eval $text} message]} {
  stop "$::env(PATCH) cannot be read: $message"
}
set cells [$reader eval {set ::names}]
interp delete $reader
if {![llength $cells]} {
  stop "$::env(PATCH) names no cell"
}

if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_cell}_TT_1p8V_25C.lib
  read_verilog $results/csv_sector/layout/final.v
  read_verilog $results/csv_top/layout/final.v
  link_design csv_top
  read_spef $::env(SPEF)
  read_sdc constraints/csv_top.$mode.sdc
  set_propagated_clock [all_clocks]

  set out [open $::env(OUT) w]
  puts $out [format "%-34s %-22s %10s %10s" cell master setup_ns hold_ns]
  set worst_setup 1e30
  set worst_hold 1e30
  set unpathed {}
  foreach name $cells {
    set instance [get_cells -quiet $name]
    if {$instance eq ""} {
      stop "$name is not in the netlist"
    }
    set pins [get_pins -of_objects $instance -filter "direction == output"]
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay]
      lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
    }
    lassign $figures setup hold
    if {$setup eq "-" || $hold eq "-"} {
      lappend unpathed $name
    }
    puts $out [format "%-34s %-22s %10s %10s" $name [get_property $instance ref_name] \
      [expr {$setup eq "-" ? "-" : [format %.3f $setup]}] [expr {$hold eq "-" ? "-" : [format %.3f $hold]}]]
    if {$setup ne "-" && $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$hold ne "-" && $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts $out [format "worst through the %d cells, %s at %s: setup %.3f ns, hold %.3f ns" [llength $cells] $mode $corner $worst_setup $worst_hold]
  close $out
  if {[llength $unpathed]} {
    stop "no timed path through [llength $unpathed] cells: [lrange $unpathed 0 9]"
  }
  puts [format "PASS eco paths %s %s: setup %.3f ns, hold %.3f ns through %d cells" $mode $corner $worst_setup $worst_hold [llength $cells]]
} message]} {
  stop $message
}

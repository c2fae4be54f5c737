set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "unset"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "unset"}]
set results build/signoff
if {[info exists ::env(SIGNOFF_RESULTS)]} {
  set results $::env(SIGNOFF_RESULTS)
}
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
sta::set_thread_count 4

# Path classes, macros, insertion and partition outputs are measured in func at
# ss and ff, the macro slowdown at ss only. Every session gives WNS and TNS.
set detail [expr {$mode eq "func" && $corner in {ss_100C_1v60 ff_n40C_1v95}}]
set sweep [expr {$mode eq "func" && $corner eq "ss_100C_1v60"}]

# OUTPUT
# Figures go to RESULTS, one per line. The file is renamed into place only
# when every figure was measured, so a missing file means a failed session.
set failures 0
proc refuse {check message} {
  global corner mode failures
  puts "FAIL $check $mode $corner: $message"
  incr failures
}

proc stop {check message} {
  global out
  refuse $check $message
  if {[info exists out]} {
    close $out
  }
  exit 1
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop input "$path is missing or empty"
  }
  return $path
}

proc record {args} {
  global out
  puts $out [join $args \t]
  puts "RESULT [join $args { }]"
}

proc ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "not a measured time: $value"
  }
  return [format %.3f $value]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop input "$name is not set"
  }
  return $::env($name)
}

if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} || $mode ni {func shift}} {
  stop input "no corner and mode in CORNER and MODE"
}
set results_file [setting RESULTS]
file delete -force $results_file
set cell_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_cell}_TT_1p8V_25C.lib]
set sector_netlist [need $results/csv_sector/layout/final.v]
set top_netlist [need $results/csv_top/layout/final.v]
set spef [need [setting SPEF]]
set sdc [need constraints/csv_top.$mode.sdc]
if {$detail} {
  set insertion_file [need [setting INSERTION]]
}
file mkdir [file dirname $results_file]
set out [open $results_file.partial w]

# PATH CLASSES
# Each class is a name and its start, through and end patterns. CLASS_SPEC
# replaces or adds one class, for the bad input.
set classes {
  partition_to_checker {through {u_sector*/lc_valid* u_sector*/lc_centre*} to {u_crossbar.own_* u_crossbar.neighbour_*}}
  map_read {through {u_map.*.u_macro/dout0*} to {u_map.word_*}}
  map_access {through {u_map.*.u_macro/dout0*} to {u_regs.*}}
  stub_to_map_address {from {u_stub_input.*} to {u_map.*.u_macro/addr0*}}
  axi_to_regs {from {u_axi_slave.*} to {u_regs.*}}
  reset_release {from {u_reset_core.* u_reset_axi.* u_reset_port.*} to async}
}
if {[info exists ::env(CLASS_SPEC)]} {
  set spec $::env(CLASS_SPEC)
  dict set classes [lindex $spec 0] [lrange $spec 1 end]
}

proc names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

if {[catch {

# NETLISTS AND PARASITICS
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $sector_netlist
read_verilog $top_netlist
link_design csv_top

set sectors [names [get_cells -filter "ref_name == csv_sector" *]]
set maps [names [get_cells -hierarchical -filter "ref_name == $sram_cell" *]]
if {[llength $sectors] != 4 || [llength $maps] != 4} {
  stop input "expected 4 partitions and 4 map macros, found [llength $sectors] and [llength $maps]"
}
read_spef $spef
record session $corner $mode $top_netlist $sector_netlist $spef

# Every driver that has loads must see its whole wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  stop input "no annotation summary from $spef"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop input "[llength $missing] drivers with loads lack parasitics, first [lrange $missing 0 4]"
}
record annotation [llength $missing] $unannotated $partial

# CONSTRAINTS
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SETUP AND HOLD
proc worst_path {min_max args} {
  set ends [find_timing_paths -path_delay $min_max {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

foreach check {setup hold} min_max {max min} {
  set wns [sta::worst_slack -$min_max]
  set tns [sta::total_negative_slack -$min_max]
  set end [worst_path $min_max]
  if {$end eq ""} {
    stop figure "no $check path in the design"
  }
  if {abs([get_property $end slack] - $wns) > 0.001} {
    stop figure "the worst $check path has [get_property $end slack] ns, against WNS $wns ns"
  }
  record slack $check [ns $wns] [ns $tns] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

if {$detail} {

# CLOCK ARRIVAL
# Early and late arrival of the rising source edge at a pin, in ns, for each
# clock that reaches it uninverted.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock path_corner edge
      if {$edge eq "rise"} {
        dict set found $clock $side [expr {$time * 1e9}]
      }
    }
  }
  return $found
}

# The clock pin of the register or macro behind a path pin
proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock] && [dict size [arrivals $candidate]]} {
      return $candidate
    }
  }
  return ""
}

# Arrival on the side that the check uses, and midway between early and late
proc arrival_at {pin clock side} {
  set clock_pin [clock_pin $pin]
  if {$clock_pin eq ""} {
    error "no clock pin behind [get_full_name $pin]"
  }
  set found [arrivals $clock_pin]
  if {![dict exists $found $clock $side]} {
    error "clock $clock does not reach [get_full_name $clock_pin]"
  }
  set times [dict get $found $clock]
  return [list [dict get $times $side] [expr {([dict get $times min] + [dict get $times max]) / 2}]]
}

# Slack, ends, clocks and the clock arrival at both ends of a path. Setup sees
# the launch late and the capture early, hold the reverse. The arrivals midway
# between early and late follow, for the skew between the ends.
proc describe {end check} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_clock [get_name [get_property $end endpoint_clock]]
  set slack [get_property $end slack]
  set role [sta::PathEnd_check_role $end]
  if {$check eq "setup"} {
    lassign {max min} launch_side capture_side
  } else {
    lassign {min max} launch_side capture_side
  }
  lassign [arrival_at $start $launch_clock $launch_side] launch launch_mid
  lassign [arrival_at $finish $capture_clock $capture_side] capture capture_mid
  return [list [ns $slack] $role [get_full_name $start] [get_full_name $finish] \
    $launch_clock [ns $launch] $capture_clock [ns $capture] [ns $launch_mid] [ns $capture_mid]]
}

proc match_pins {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_pins -quiet $pattern]
  }
  return $found
}

proc match_registers {patterns} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc class_options {spec} {
  set options {}
  foreach {key patterns} $spec {
    switch $key {
      from {
        set objects [match_registers $patterns]
      }
      through {
        set objects [match_pins $patterns]
      }
      to {
        if {$patterns eq "async"} {
          set objects [all_registers -async_pins]
        } else {
          set objects [concat [match_registers $patterns] [match_pins $patterns]]
        }
      }
      default {
        error "unknown key $key in a path class"
      }
    }
    if {![llength $objects]} {
      return [list "" "$key $patterns matches nothing"]
    }
    lappend options -$key $objects
  }
  return [list $options ""]
}

dict for {name spec} $classes {
  lassign [class_options $spec] options problem
  if {$problem ne ""} {
    refuse class "$name: $problem"
    continue
  }
  foreach check {setup hold} min_max {max min} {
    set end [worst_path $min_max {*}$options]
    if {$end eq ""} {
      refuse class "$name matches no $check path ($spec)"
      continue
    }
    record class $name $check {*}[describe $end $check]
  }
}

# INSERTION DELAY AND SKEW
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] in $maps} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach sector $sectors {
    if {[string first $sector/ $name] == 0} {
      set group $sector
    }
  }
  set found [arrivals $pin]
  if {![dict size $found]} {
    refuse insertion "no clock reaches $name"
    continue
  }
  lappend sinks [list $name $group $found]
}
foreach map $maps {
  set found [arrivals [get_pins $map/clk0]]
  if {![dict size $found]} {
    stop insertion "no clock reaches $map/clk0"
  }
  lappend sinks [list $map/clk0 $map/clk0 $found]
}

set table {}
foreach sink $sinks {
  lassign $sink name group found
  dict for {clock times} $found {
    dict lappend table [list $group $clock] [dict get $times max]
  }
}
foreach key [lsort -index 0 [dict keys $table]] {
  set values [dict get $table $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  record insertion {*}$key [llength $values] [ns [tcl::mathfunc::min {*}$values]] [ns $mean] [ns [tcl::mathfunc::max {*}$values]]
}

# Each partition pin plus the partition's own tree, as the views see it. The
# pin is hierarchical in the flat netlist, so it is timed at the top buffer
# that drives it from beside the pin.
set channel [open $insertion_file]
set own [string trim [read $channel]]
close $channel
if {[llength $own] != 3 || ![string is double -strict [lindex $own 0]]} {
  stop input "$insertion_file holds no mean, min and max insertion: $own"
}
lassign $own own_mean own_low own_high
foreach sector $sectors {
  set drivers {}
  foreach net [get_nets -of_objects [get_pins $sector/clk]] {
    lappend drivers {*}[get_pins -of_objects $net -filter "direction == output"]
  }
  if {[llength $drivers] != 1} {
    stop insertion "$sector/clk has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set found [arrivals $driver]
  if {![dict exists $found clk]} {
    stop insertion "clk does not reach $sector/clk"
  }
  set pin [expr {([dict get $found clk min] + [dict get $found clk max]) / 2}]
  record partition_pin $sector [get_full_name $driver] [ns $pin] [ns $own_mean] [ns [expr {$pin + $own_mean}]]
}

# Skew is taken on the arrival midway between early and late, as OCV is
# budgeted apart.
foreach clock [names [all_clocks]] {
  set early ""
  set late ""
  foreach sink $sinks {
    lassign $sink name group found
    if {![dict exists $found $clock]} {
      continue
    }
    set times [dict get $found $clock]
    set arrival [expr {([dict get $times min] + [dict get $times max]) / 2}]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival $name]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival $name]
    }
  }
  if {$early eq ""} {
    stop insertion "clock $clock reaches no register or map clock pin"
  }
  record skew $clock [ns [expr {[lindex $late 0] - [lindex $early 0]}]] \
    [lindex $early 1] [ns [lindex $early 0]] [lindex $late 1] [ns [lindex $late 0]]
}

# MAP MACROS
# The read path runs from clk0 through dout0 to whatever register takes it.
# Port 1 is timed only where a path reaches it. Each search frees the paths of
# the one before, so a path is described as soon as it is found.
set macro_inputs {addr0 csb0 web0 wmask0 din0 addr1 csb1}
proc macro_paths {macro} {
  global macro_inputs
  set paths {}
  foreach check {setup hold} min_max {max min} {
    set end [worst_path $min_max -through [get_pins $macro/dout0*]]
    if {$end eq ""} {
      error "no $check path from $macro/dout0"
    }
    lappend paths [list read $check [describe $end $check]]
    foreach input $macro_inputs {
      set pins [get_pins -quiet $macro/$input*]
      if {![llength $pins]} {
        error "$macro has no pin $input"
      }
      set end [worst_path $min_max -to $pins]
      if {$end eq ""} {
        if {[string index $input end] eq "0"} {
          error "no $check path reaches $macro/$input"
        }
        continue
      }
      lappend paths [list $input $check [describe $end $check]]
    }
  }
  return $paths
}

foreach macro $maps {
  set timed {}
  foreach entry [macro_paths $macro] {
    lassign $entry kind check path
    lappend timed $kind
    lassign $path slack role start finish launch_clock launch capture_clock capture launch_mid capture_mid
    # clk0 against the register at the other end, positive when clk0 is later
    if {$kind eq "read"} {
      set offset [ns [expr {$launch_mid - $capture_mid}]]
    } else {
      set offset [ns [expr {$capture_mid - $launch_mid}]]
    }
    dict set base_slack $macro $kind $check $slack
    record macro $macro $kind $check {*}$path $offset
  }
  foreach input {addr1 csb1} {
    if {$input ni $timed} {
      record macro_unused $macro $input
    }
  }
}

# PARTITION OUTPUTS
foreach sector $sectors {
  foreach check {setup hold} min_max {max min} {
    set end [worst_path $min_max -through [get_pins $sector/lc_*]]
    if {$end eq ""} {
      refuse lc "no $check path through $sector/lc_*"
      continue
    }
    record lc $sector $check {*}[describe $end $check]
  }
}
}

# MACRO SLOWDOWN
# The macros have a typical view only. A slowdown s multiplies their delay
# derates (1.10 late and 0.90 early in the constraints) and scales their
# setup and hold constraints through -cell_check, which the delay derates
# leave alone. The search runs once per macro on that macro's paths. All four
# are slowed together, which is safe because no path passes through two.
if {$sweep && $failures} {
  puts "NOTE slowdown $mode $corner: not searched, since figures above are missing"
} elseif {$sweep} {
  suppress_msg 469
  set sram [get_lib_cells */$sram_cell]

  # The derate command parses its own call for a warning line above 2.0, so
  # each factor is passed as a plain variable.
  proc slow_down {factor} {
    global sram
    set late [expr {1.10 * $factor}]
    set early [expr {0.90 * $factor}]
    set_timing_derate -late -cell_delay $late $sram
    set_timing_derate -early -cell_delay $early $sram
    set_timing_derate -late -cell_check $factor $sram
    set_timing_derate -early -cell_check $factor $sram
  }

  # Worst slack of each check on the macro's paths, lowest first
  proc macro_checks {macro} {
    set checks {}
    foreach check {setup hold} min_max {max min} {
      foreach kind {read input} option {-through -to} pins [list "$macro/dout0*" "$macro/addr* $macro/csb* $macro/web0 $macro/wmask0* $macro/din0*"] {
        set end [worst_path $min_max $option [get_pins $pins]]
        if {$end eq ""} {
          error "no $kind $check path at $macro"
        }
        lappend checks [list [get_property $end slack] "$kind $check" [get_full_name [get_property $end endpoint]]]
      }
    }
    return [lsort -real -index 0 $checks]
  }

  # Which of the delay and check derates move the read and input setup slacks
  set probe [lindex $maps 0]
  set inputs [get_pins "$probe/addr0* $probe/csb0 $probe/web0 $probe/wmask0* $probe/din0*"]
  proc probe_slacks {macro inputs} {
    set read [get_property [worst_path max -through [get_pins $macro/dout0*]] slack]
    set input [get_property [worst_path max -to $inputs] slack]
    return [list [ns $read] [ns $input]]
  }
  set base [probe_slacks $probe $inputs]
  set_timing_derate -late -cell_delay 2.20 $sram
  set delay [probe_slacks $probe $inputs]
  set_timing_derate -late -cell_delay 1.10 $sram
  set_timing_derate -late -cell_check 2.0 $sram
  set check [probe_slacks $probe $inputs]
  set_timing_derate -late -cell_check 1.0 $sram
  record derate_probe $probe {*}$base {*}$delay {*}$check

  foreach macro $maps {
    slow_down 1.0
    set start [macro_checks $macro]
    # At s = 1 the read setup must be the one measured with the constraints' own derates.
    set read_setup [lindex [lsearch -inline -index 1 $start "read setup"] 0]
    if {abs($read_setup - [dict get $base_slack $macro read setup]) > 0.001} {
      stop slowdown "$macro read setup [ns $read_setup] ns at s = 1 against [dict get $base_slack $macro read setup] ns under the constraints, so their macro derates are not 1.10 and 0.90"
    }
    if {[lindex $start 0 0] < 0} {
      record slowdown $macro below 1.00 1.00 [lindex $start 0 1] [lindex $start 0 2] 0
      continue
    }
    set low 1.0
    set high 2.0
    set steps 1
    set limit 128.0
    while {1} {
      slow_down $high
      incr steps
      set worst [lindex [macro_checks $macro] 0]
      if {[lindex $worst 0] < 0} {
        break
      }
      set low $high
      if {$high >= $limit} {
        break
      }
      set high [expr {2 * $high}]
    }
    if {[lindex $worst 0] >= 0} {
      record slowdown $macro at_least [format %.2f $low] [format %.2f $low] none none $steps
      continue
    }
    set failing $worst
    while {$high / $low > 1.01} {
      set middle [expr {sqrt($low * $high)}]
      slow_down $middle
      incr steps
      set worst [lindex [macro_checks $macro] 0]
      if {[lindex $worst 0] < 0} {
        set high $middle
        set failing $worst
      } else {
        set low $middle
      }
    }
    record slowdown $macro passes [format %.2f $low] [format %.2f $high] [lindex $failing 1] [lindex $failing 2] $steps
  }
  slow_down 1.0
}

} message]} {
  puts $::errorInfo
  stop session $message
}

if {$failures} {
  close $out
  puts "FAIL report $mode $corner: $failures figures missing"
  exit 1
}
record end
close $out
file rename -force $results_file.partial $results_file
puts "PASS report $mode $corner: every figure measured, $results_file"
exit 0

set corner $::env(CORNER)
set mode $::env(MODE)
set results build/signoff
if {[info exists ::env(SIGNOFF_RESULTS)]} {
  set results $::env(SIGNOFF_RESULTS)
}
set sector_build build/csv_sector
if {[info exists ::env(SECTOR_BUILD)]} {
  set sector_build $::env(SECTOR_BUILD)
}
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
sta::set_thread_count 4

# LIMITS
# Every budget is met with a margin of at least limit(margin), in ns. The
# specification's top tree brings each partition pin to T - I and then balances
# its groups again within 0.1 ns, so a pin may stand at most limit(clock_pin)
# from T - I. A limits file given in LIMITS may change them.
set limit(margin) 0.0
set limit(clock_pin) 0.1
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

# Setup budgets are checked at the slow corner, hold budgets at the fast one.
set sides {ss_100C_1v60 max ff_n40C_1v95 min}

# The chains shift only in the shift mode, so the scan ports are judged against
# the shift budgets only. Their margins in other modes are noted.
set shift_ports {scan_in* scan_out*}

set failures 0
proc result {name instance ok detail} {
  global failures corner mode
  if {$ok} {
    puts "PASS $name $instance $mode $corner: $detail"
  } else {
    puts "FAIL $name $instance $mode $corner: $detail"
    incr failures
  }
}

# Anything that stops the session before the last figure is a failure.
proc stop {message} {
  global corner mode
  puts "FAIL budgets $mode $corner: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  return $path
}

if {![dict exists $sides $corner]} {
  stop "no budget side is checked at $corner"
}
set side [dict get $sides $corner]
set cell_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
set sram_lib [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_cell}_TT_1p8V_25C.lib]
set sector_netlist [need $results/csv_sector/layout/final.v]
set top_netlist [need $results/csv_top/layout/final.v]
set spef [need $::env(SPEF)]
set top_sdc [need constraints/csv_top.$mode.sdc]
set sector_sdc [list [need constraints/csv_sector.$mode.sdc]]
if {[info exists ::env(EXTRA_BUDGETS)]} {
  lappend sector_sdc [need $::env(EXTRA_BUDGETS)]
}
set insertion_file [need $sector_build/csv_sector_$corner.insertion]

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
if {[llength $sectors] != 4} {
  stop "expected 4 partitions, found [llength $sectors]"
}
read_spef $spef
puts "NOTE netlists $top_netlist with $sector_netlist for [join $sectors {, }]"
puts "NOTE parasitics $spef, joined from both levels"

set ports {}
foreach pin [get_pins [lindex $sectors 0]/*] {
  dict set ports [$pin port_name] [get_property $pin direction]
}
foreach sector [lrange $sectors 1 end] {
  set others [lsort [lmap pin [get_pins $sector/*] {$pin port_name}]]
  if {$others ne [lsort [dict keys $ports]]} {
    stop "$sector has other ports than [lindex $sectors 0]"
  }
}

# PARTITION BUDGETS
# The partition's own constraints are read in a separate interpreter, in which
# each command records what it promises for each port instead of timing it.
set reader [interp create]
$reader eval [list set port_names [dict keys $ports]]
$reader eval {
  set budget {}
  set clock_port {}
  set uncertainty {setup 0.0 hold 0.0}

  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "the partition constraints source $file"
    }
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean_arrival]
  }
  proc get_ports {patterns} {
    global port_names
    set found {}
    foreach pattern $patterns {
      set matched [lsearch -all -inline -glob $port_names $pattern]
      if {$pattern in $port_names} {
        set matched [list $pattern]
      }
      if {![llength $matched]} {
        set matched [lsearch -all -inline -glob $port_names "$pattern\\\[*\\\]"]
      }
      if {![llength $matched]} {
        error "get_ports $pattern matches no partition port"
      }
      lappend found {*}$matched
    }
    return [lsort -unique $found]
  }
  proc get_clocks {name} { return $name }
  proc all_inputs {} { return [get_ports *] }
  proc all_outputs {} { return [get_ports *] }
  proc current_design {} { return csv_sector }
  foreach command {set_clock_latency set_driving_cell set_load set_max_transition set_timing_derate} {
    proc $command {args} {}
  }

  proc create_clock {args} {
    global clock_name period clock_port
    set clock_name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    set clock_port [lindex $args end]
  }
  proc set_clock_uncertainty {args} {
    global uncertainty
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set uncertainty $side [lindex $args end-1]
      }
    }
  }
  proc set_case_analysis {value objects} {
    global budget
    foreach port $objects {
      dict set budget $port case $value
    }
  }

  # Port delays, by side, with their clock and reference.
  proc port_delay {kind arguments} {
    global budget clock_name
    set clock ""
    set reference ""
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr index]] }
        -reference_pin { set reference [lindex $arguments [incr index]] }
        -max { lappend sides max }
        -min { lappend sides min }
        default {
          if {![string is double -strict $word]} {
            error "set_${kind}_delay $word is not read by the budget check"
          }
          lappend values $word
        }
      }
    }
    if {[llength $values] != 1 || $clock ne $clock_name} {
      error "set_${kind}_delay $arguments: one delay to $clock_name expected"
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach port [lindex $arguments end] {
      foreach side $sides {
        dict set budget $port $kind $side [list [lindex $values 0] $reference]
      }
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  # Exceptions from or to a port take that side of the port out of its budget.
  proc port_exception {sides what arguments} {
    global budget
    set ports {}
    foreach key {-from -to} {
      set index [lsearch $arguments $key]
      if {$index >= 0} {
        lappend ports {*}[lindex $arguments [expr {$index + 1}]]
      }
    }
    if {"-through" in $arguments || ![llength $ports]} {
      error "exception $arguments is not read by the budget check"
    }
    foreach port $ports {
      foreach side $sides {
        dict set budget $port exception $side $what
      }
    }
  }
  proc set_max_delay {args} {
    port_exception max "bound of [lindex $args 0] ns from the pin" $args
  }
  proc set_min_delay {args} {
    port_exception min "minimum of [lindex $args 0] ns from the pin" $args
  }
  proc set_false_path {args} {
    set sides {}
    if {"-setup" in $args} { lappend sides max }
    if {"-hold" in $args} { lappend sides min }
    if {![llength $sides]} { set sides {max min} }
    port_exception $sides "not timed" $args
  }
}
foreach file $sector_sdc {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    stop "$file: $message"
  }
}
set budget [$reader eval {set budget}]
set clock_name [$reader eval {set clock_name}]
set clock_port [$reader eval {set clock_port}]
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader
puts "NOTE budgets from [join $sector_sdc {, }]: clock $clock_name at $clock_port, period $period ns, uncertainty $uncertainty ns"

# TOP CONSTRAINTS
# The top's port delays count from its own registers, as in the top's own
# timing. at_mean_arrival would take the partition registers of the flat
# netlist too, so the register list behind it is cut to the top's registers
# each time the constraints load the clock arrival procedures.
proc top_register {pin} {
  global sectors maps
  set name [get_full_name $pin]
  foreach instance [concat $sectors $maps] {
    if {[string first $instance/ $name] == 0} {
      return 0
    }
  }
  return 1
}
set top_latencies {
  set found {}
  dict for {clock pins} [every_latency $skip] {
    dict for {pin corners} $pins {
      if {[::top_register $pin]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}
proc top_registers_only {args} {
  global top_latencies
  if {[info commands ::clock_arrival::latencies] eq ""
      || [info body ::clock_arrival::latencies] eq $top_latencies} {
    return
  }
  catch {rename ::clock_arrival::every_latency {}}
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} $top_latencies
}
trace add execution source leave top_registers_only

set ::clock_tree_built 1
source $top_sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "NOTE constraints $top_sdc, propagated clocks, top port delays from [join [lsort [array names ::clock_arrival::chosen]] {, }]"

sta::worst_slack_cmd max
sta::find_requireds

# TIMES AT A PIN
# Early or late arrival of the partition's clock at a pin in ns, rising edge,
# midway between both for side mid.
proc edge_arrival {pin side} {
  global clock_name
  set vertex [lindex [$pin vertices] 0]
  if {$side eq "mid"} {
    set times [::clock_arrival::at_vertex $vertex rise 1]
  } else {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 2] eq "rise"} {
        dict set times [lindex $key 0] [lindex $key 1] $time
      }
    }
  }
  if {![dict exists $times $clock_name]} {
    return ""
  }
  return [expr {[lindex [dict get $times $clock_name] 1] * 1e9}]
}

# Data arrival and required time in ns for each transition, on one side.
# Clock paths are left out, and so is a required time that nothing sets.
proc data_times {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock *" [$path tag]]} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e9}]
      set required [expr {[$path required] * 1e9}]
      if {[dict exists $found $transition arrival]} {
        set arrival [tcl::mathfunc::$side $arrival [dict get $found $transition arrival]]
      }
      dict set found $transition arrival $arrival
      if {abs($required) < 1e6} {
        set tighter [expr {$side eq "max" ? "min" : "max"}]
        if {[dict exists $found $transition required]} {
          set required [tcl::mathfunc::$tighter $required [dict get $found $transition required]]
        }
        dict set found $transition required $required
      }
    }
    $paths finish
  }
  return $found
}

# Arrival in ns on one side and transition at the earliest (pick min) or the
# latest (pick max) of some pins, empty if none has one.
proc arrival_at {pins side transition pick} {
  set times {}
  foreach pin $pins {
    set found [data_times $pin $side]
    if {[dict exists $found $transition arrival]} {
      lappend times [dict get $found $transition arrival]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$times]
}

# Leaf pins on the flat net of a partition pin: drivers and loads on the top's
# side (outer) and on the partition's side (inner).
proc boundary {sector port} {
  set found {outer_drivers {} outer_loads {} inner_drivers {} inner_loads {}}
  set pins [$::pin_of($sector,$port) connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] && ![$pin is_top_level_port]} {
      continue
    }
    set place [expr {[string first $sector/ [get_full_name $pin]] == 0 ? "inner" : "outer"}]
    if {[$pin is_driver]} {
      dict lappend found ${place}_drivers $pin
    }
    if {[$pin is_load]} {
      dict lappend found ${place}_loads $pin
    }
  }
  $pins finish
  return $found
}

# CLOCK ARRIVAL
# T is the mean arrival at the top's registers, which the partition's
# registers must meet, so each partition pin is due at T - I, with I the mean
# of the partition's own insertion from its view. Arrivals are taken midway
# between early and late. The timer has no node at a hierarchical pin, so the
# pin is bounded by the top's leaf buffer output and the partition's first
# clock buffer input, and both bounds must lie in the window.
set channel [open $insertion_file]
set insertion_words [read $channel]
close $channel
if {[llength $insertion_words] != 3 || ![string is double -strict [lindex $insertion_words 0]]} {
  stop "$insertion_file holds '$insertion_words', not mean, min and max"
}
lassign $insertion_words insertion insertion_low insertion_high
set top_mean [mean_clock_arrival $clock_name]
set pin_target [expr {$top_mean - $insertion}]
puts [format "NOTE clock top $clock_name registers at T = %.3f ns, partition insertion I = %.3f ns (%.3f to %.3f, %s), pins due at T - I = %.3f ns" \
  $top_mean $insertion $insertion_low $insertion_high $insertion_file $pin_target]

foreach sector $sectors {
  foreach port [dict keys $ports] {
    set ::pin_of($sector,$port) [get_pins $sector/$port]
  }
}

# Reference of the partition's budgets: its register nearest the mean arrival
# of its registers, late for max delays and early for min delays, as the
# partition's own timing takes it through at_mean_arrival.
set registers [::clock_arrival::every_latency]
foreach sector $sectors {
  set times {}
  dict for {pin corners} [dict get $registers $clock_name] {
    if {[string first $sector/ [get_full_name $pin]] == 0} {
      dict set times $pin [expr {[lindex $corners 1] * 1e9}]
    }
  }
  if {![dict size $times]} {
    stop "$clock_name reaches no register of $sector"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest ""
  dict for {pin time} $times {
    set middle [edge_arrival $pin mid]
    if {$middle eq ""} {
      continue
    }
    set off [expr {abs($middle - $mean)}]
    if {$nearest eq "" || $off < [lindex $nearest 0]} {
      set nearest [list $off $pin]
    }
  }
  if {$nearest eq ""} {
    stop "$clock_name reaches every register of $sector inverted"
  }
  set pin [lindex $nearest 1]
  set reference($sector,max) [edge_arrival $pin max]
  set reference($sector,min) [edge_arrival $pin min]
  set reference($sector,mean) $mean
  puts [format "NOTE reference %s: %d registers, mean %.3f ns, nearest %s early %.3f late %.3f ns" \
    $sector [dict size $times] $mean [get_full_name $pin] $reference($sector,min) $reference($sector,max)]
}

foreach sector $sectors {
  set pins [boundary $sector $clock_port]
  set drivers [dict get $pins outer_drivers]
  set loads [dict get $pins inner_loads]
  if {[llength $drivers] != 1 || ![llength $loads]} {
    result clock_pin $sector 0 "$sector/$clock_port has [llength $drivers] drivers in the top and [llength $loads] loads inside"
    continue
  }
  set low [edge_arrival [lindex $drivers 0] mid]
  set high ""
  foreach load $loads {
    set time [edge_arrival $load mid]
    if {$time ne "" && ($high eq "" || $time < $high)} {
      set high $time
    }
  }
  if {$low eq "" || $high eq ""} {
    result clock_pin $sector 0 "$clock_name does not reach $sector/$clock_port"
    continue
  }
  set margin [expr {min($low - ($pin_target - $limit(clock_pin)), ($pin_target + $limit(clock_pin)) - $high)}]
  result clock_pin $sector [expr {$margin >= $limit(margin)}] [format \
    "pin between %.3f and %.3f ns, T - I = %.3f ns, window %.3f ns each way, margin %+.3f ns; registers at %.3f ns, %.3f ns after the pin" \
    $low $high $pin_target $limit(clock_pin) $margin $reference($sector,mean) [expr {$reference($sector,mean) - $low}]]
}

# PORTS
# Each budget is turned into the delay that the flat timing gives outside the
# pin, in the partition's own terms, and the margin is the budget less that
# delay (input and output max) or that delay less the budget (min). The pin
# again has no timing node, so an input's latest arrival is taken at the
# partition's first load and its earliest at the top's driver, and an
# output's required times at the top's loads, corrected for the wire from the
# partition's driver in setup. Each choice errs on the failing side by the
# wire between top and partition cells.
set kinds [dict get {max {input_setup output_setup} min {input_hold output_hold}} $side]
foreach sector $sectors {
  foreach direction {input output} {
    foreach group {judged noted} {
      set worst($sector,$direction,$group) ""
      set count($sector,$direction,$group) 0
    }
  }
  set unmatched($sector) {}
  set untimed($sector) {}
}
set negative {}
set notes {}

foreach sector $sectors {
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port eq $clock_port} {
      continue
    }
    set direction [dict get $ports $port]
    set entry [expr {[dict exists $budget $port] ? [dict get $budget $port] : {}}]
    set pins [boundary $sector $port]

    # Constant in the partition's constraints, so the top must hold it there.
    if {[dict exists $entry case]} {
      set values {}
      foreach pin [dict get $pins inner_loads] {
        lappend values [sta::pin_sim_logic_value $pin]
      }
      set values [lsort -unique $values]
      if {$values ne [list [dict get $entry case]]} {
        lappend untimed($sector) "$port at '$values', not [dict get $entry case]"
      }
      continue
    }

    # An exception in place of a budget: a bound from the pin needs an arrival
    # to be timed, a false path nothing.
    if {[dict exists $entry exception $side]} {
      set exception [dict get $entry exception $side]
      if {$exception eq "not timed"} {
        lappend notes "$sector/$port: $side side not timed in the partition's constraints"
        continue
      }
      set times {}
      foreach transition {rise fall} {
        set time [arrival_at [dict get $pins inner_loads] $side $transition min]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        lappend untimed($sector) "$port has no $side arrival for its $exception"
      } else {
        lappend notes [format "%s/%s: %s in place of a %s budget, arrival %.3f ns" $sector $port \
          $exception $side [tcl::mathfunc::$side {*}$times]]
      }
      continue
    }

    if {![dict exists $entry $direction $side]} {
      lappend unmatched($sector) $port
      continue
    }
    lassign [dict get $entry $direction $side] value base
    if {$base ne "mean_arrival"} {
      lappend unmatched($sector) "$port (delay not counted from the registers' mean arrival)"
      continue
    }
    set ref $reference($sector,$side)

    if {$direction eq "input"} {
      # Latest arrival at the first partition load, earliest at the top's driver.
      set arrivals {}
      set wires {}
      foreach transition {rise fall} {
        set near [arrival_at [dict get $pins outer_drivers] $side $transition max]
        set far [arrival_at [dict get $pins inner_loads] $side $transition min]
        if {$near eq "" || $far eq ""} {
          continue
        }
        lappend arrivals [expr {$side eq "max" ? $far : $near}]
        lappend wires [expr {$far - $near}]
      }
      if {![llength $arrivals]} {
        lappend untimed($sector) "$port has no $side arrival"
        continue
      }
      set arrival [tcl::mathfunc::$side {*}$arrivals]
      set delay [expr {$arrival - $ref}]
      set margin [expr {$side eq "max" ? $value - $delay : $delay - $value}]
      set line [format "%s delay %.3f ns (arrival %.3f ns, reference %.3f ns, wire %.3f ns), budget %.3f ns" \
        $port $delay $arrival $ref [tcl::mathfunc::max {*}$wires] $value]
    } else {
      # Setup: each top load's required time less the wire from the partition's
      # driver. Hold: the latest hold requirement at any top load.
      set drivers [dict get $pins inner_drivers]
      if {[llength $drivers] != 1} {
        lappend untimed($sector) "$port has [llength $drivers] drivers inside"
        continue
      }
      set source [data_times [lindex $drivers 0] $side]
      set requireds {}
      set wires {}
      foreach pin [dict get $pins outer_loads] {
        dict for {transition found} [data_times $pin $side] {
          if {![dict exists $found required] || ![dict exists $source $transition arrival]} {
            continue
          }
          set wire [expr {[dict get $found arrival] - [dict get $source $transition arrival]}]
          lappend requireds [expr {[dict get $found required] - ($side eq "max" ? $wire : 0.0)}]
          lappend wires $wire
        }
      }
      if {![llength $requireds]} {
        lappend untimed($sector) "$port has no $side requirement in the top"
        continue
      }
      if {$side eq "max"} {
        set required [tcl::mathfunc::min {*}$requireds]
        set delay [expr {$period + $ref - [dict get $uncertainty setup] - $required}]
        set margin [expr {$value - $delay}]
      } else {
        set required [tcl::mathfunc::max {*}$requireds]
        set delay [expr {$ref + [dict get $uncertainty hold] - $required}]
        set margin [expr {$delay - $value}]
      }
      set line [format "%s delay %.3f ns (required %.3f ns, reference %.3f ns, wire %.3f ns), budget %.3f ns" \
        $port $delay $required $ref [tcl::mathfunc::max {*}$wires] $value]
    }

    set group judged
    foreach pattern $shift_ports {
      if {$mode ne "shift" && [string match $pattern $port]} {
        set group noted
      }
    }
    incr count($sector,$direction,$group)
    if {$worst($sector,$direction,$group) eq "" || $margin < [lindex $worst($sector,$direction,$group) 0]} {
      set worst($sector,$direction,$group) [list $margin $line]
    }
    if {$margin < $limit(margin)} {
      lappend negative [list $margin "$sector $direction $line, margin [format %+.3f $margin] ns[expr {$group eq "noted" ? ", noted only" : ""}]"]
    }
  }
}

foreach sector $sectors {
  foreach direction {input output} kind $kinds {
    if {$worst($sector,$direction,judged) eq ""} {
      result $kind $sector 0 "no $direction port has a $side budget"
      continue
    }
    lassign $worst($sector,$direction,judged) margin line
    result $kind $sector [expr {$margin >= $limit(margin)}] \
      [format "worst %s/%s, margin %+.3f ns, limit %.3f ns, %d ports" $sector $line $margin $limit(margin) $count($sector,$direction,judged)]
    if {$worst($sector,$direction,noted) ne ""} {
      lassign $worst($sector,$direction,noted) margin line
      puts [format "NOTE %s %s %s %s: scan ports judged in shift only, worst %s/%s, margin %+.3f ns, %d ports" \
        $kind $sector $mode $corner $sector $line $margin $count($sector,$direction,noted)]
    }
  }
  set problems [concat $unmatched($sector) $untimed($sector)]
  result ports $sector [expr {![llength $problems]}] [format "%d ports, %d without a budget in %s, %d not timed as budgeted%s" \
    [dict size $ports] [llength $unmatched($sector)] $mode [llength $untimed($sector)] \
    [expr {[llength $problems] ? ": [join [lrange $problems 0 9] {; }]" : ""}]]
}
foreach note $notes {
  puts "NOTE $note"
}
foreach entry [lsort -real -index 0 $negative] {
  puts "  [lindex $entry 1]"
}

} message]} {
  stop $message
}

if {$failures} {
  puts "FAIL budgets $mode $corner: $failures checks missed"
  exit 1
}
puts "PASS budgets $mode $corner: every partition budget met"
exit 0

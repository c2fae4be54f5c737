source flow/common.tcl
load_db 3_pdn.odb

# SCAN FLOPS
# Every flop becomes its scan twin under its own name. The scan enable goes to
# the scan_en port, and the scan input holds the flop's own output until the
# chains are stitched, so that every scan pin is driven and timed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  $inst rename $name.plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block $name.scan_q]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  dict incr swapped [$twin getName]
}
global_connect

set report [open [report_file scan.txt] w]
dict for {master count} $swapped {
  puts $report "$master $count"
}
close $report

set open [open_supply_pins]
if {[llength $open]} {
  error "[llength $open] supply pins have no net, first [lindex $open 0]"
}

save_db 3_scan.odb

source flow/common.tcl
load_netlist

# CORE SIZE
# Every flop is counted at the size of its scan twin, which it becomes before placement.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set core_area [expr {$cell_area * (1.0 + $allowance) / $utilization}]

set row 2.72
set column 0.92
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $column) * $column}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# PINS
# Hits on the west edge face the top's hit pins; everything else faces the top logic on the east.
set low $margin_y
set high [expr {$margin_y + $core_height}]
spread_pins [ports hit_data*] west $pin_layer $low $high

set east [ports lc_valid* lc_centre* lc_overflow* lc_count* lc_size* \
  clk rst_n phase_first scan_en scan_in* scan_out* \
  cfg_mask_we cfg_mask_addr* cfg_mask_wdata* cfg_mask_rdata* cfg_large_min*]
if {[llength $east] + [llength [ports hit_data*]] != [llength [[ord::get_db_block] getBTerms]]} {
  error "a port has no edge"
}
spread_pins $east east $pin_layer $low $high

set report [open [report_file floorplan.txt] w]
puts $report [format "cells %.0f um2 with scan twins, core %.2f x %.2f um, die %.2f x %.2f um, estimate %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

save_db 2_floorplan.odb

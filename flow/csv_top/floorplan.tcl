source flow/common.tcl
load_netlist

set block [ord::get_db_block]
set row 2.72
set column 0.92

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}]
}

proc size_um {master} {
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Instances of a master, keyed by the part of their name that the pattern captures.
proc instances_by {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> key]} {
      dict set found $key $inst
    }
  }
  return $found
}

set sectors [instances_by csv_sector {^u_sector([0-3])$}]
set maps [instances_by $sram {u_map_([ab][01])\M}]
if {[dict size $sectors] != 4 || [dict size $maps] != 4} {
  error "expected four partitions and four map macros, found [dict keys $sectors] and [dict keys $maps]"
}
lassign [size_um [[dict get $sectors 0] getMaster]] sector_width sector_height
lassign [size_um [[dict get $maps a0] getMaster]] sram_width sram_height

# DIE
# Channels are whole rows, so that every partition sits on the row and track grid.
set channel_width [expr {floor($channel / $row) * $row}]
set sector_column [expr {4 * $sector_height + 3 * $channel_width}]
set sram_column [expr {4 * $sram_height + 2 * $band + $gap}]
set die_height [snap [expr {max($sector_column, $sram_column) + 2 * $edge_margin}] $row]

set sector_x [snap $partition_inset $column]
set logic_width $logic_column
set die_width [snap [expr {$sector_x + $sector_width + $logic_width + $sram_width + $east_strip}] $column]
if {$die_width / $die_height < $min_aspect} {
  set die_width [snap [expr {$min_aspect * $die_height}] $column]
}
set aspect [expr {$die_width / $die_height}]
if {$aspect > $max_aspect} {
  error [format "die %.1f x %.1f um is wider than %.2f:1" $die_width $die_height $max_aspect]
}

lassign $core_margin margin_x margin_y
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/make_tracks.tcl

# PARTITIONS
# One column on the west edge, sector 0 in the south, hit pins facing the die edge.
set sector_y0 [snap [expr {($die_height - $sector_column) / 2}] $row]
dict for {index inst} $sectors {
  set y [expr {$sector_y0 + $index * ($sector_height + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $sector_x $y] -orientation R0
}

# MAP MACROS
# One column on the east edge. Port 0 controls face the logic on the west, and
# the two macros of one copy face each other with their data pins across a band.
set sram_x [expr {floor(($die_width - $east_strip - $sram_width) / $column) * $column}]
set y [snap [expr {($die_height - $sram_column) / 2}] $row]
foreach copy {a0 b0 a1 b1} space [list $band $gap $band 0] {
  set inst [dict get $maps $copy]
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation [dict get $sram_orient $copy]
  set y [snap [expr {$y + $sram_height + $space}] $row]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# HIT PINS
# Each hit pin stands level with the partition pin that it feeds.
dict for {index inst} $sectors {
  set origin [[$inst getBBox] yMin]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^hit_data\[([0-9]+)\]$} [$mterm getName] -> bit]} {
      continue
    }
    set box [$mterm getBBox]
    set y [expr {($origin + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]
    place_pin -pin_name "hit_s$index\[$bit\]" -layer $pin_layer -location [list 0 $y] \
      -pin_size [list 1.0 [expr {[$box dy] / 1000.0}]] -force_to_die_boundary
  }
}

# STUB PINS
# The stubs and hit_first enter through the middle channel, one track apart.
set low [[dict get $sectors 1] getBBox]
set high [[dict get $sectors 2] getBBox]
set middle [expr {([$low yMax] + [$high yMin]) / 2000.0}]
set names [ports hit_first stub_valid* stub_sector* stub_key* stub_bend*]
set pitch [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridPatternY 0] 2] / 1000.0}]
set span [expr {([llength $names] - 1) * $pitch}]
if {$span + 2 * $pitch > $channel_width} {
  error "[llength $names] stub pins do not fit in a $channel_width um channel"
}
spread_pins $names west $pin_layer [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# VETOED STUB PINS
# Spread along the east strip, level with the map column.
set south [expr {[[[dict get $maps a0] getBBox] yMin] / 1000.0}]
set north [expr {[[[dict get $maps b1] getBBox] yMax] / 1000.0}]
spread_pins [ports vstub_first vstub_valid* vstub_veto* vstub_sector* vstub_key* vstub_bend* \
  vstub_layers* vstub_count* vstub_size*] east $pin_layer $south $north

# NORTH PINS
# Clocks, resets, test and AXI above the logic column, clk near its middle.
set west [expr {[[[dict get $sectors 3] getBBox] xMax] / 1000.0 + $halo}]
set east [expr {$sram_x - $halo}]
spread_pins [ports scan_in* scan_en test_mode rst_n aresetn clk aclk \
  s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* scan_out*] north $north_layer $west $east

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

set report [open [report_file floorplan.txt] w]
puts $report [format "die %.2f x %.2f um, aspect %.3f, channels %.2f um, logic column %.2f um" \
  $die_width $die_height $aspect $channel_width [expr {$sram_x - $sector_x - $sector_width}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
close $report

save_db 2_floorplan.odb

# SPARE SITES
# A grid of 7 by 3 over the core: no point of the core lies more than 96 um
# from a site.
set core [[ord::get_db_block] getCoreArea]
set columns 7
set rows 3
set spare_sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_sites grid$row$column \
      [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / 1000.0}] \
      [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / 1000.0}] clk
  }
}

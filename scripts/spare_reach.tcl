set database $::env(DATABASE)
set output $::env(OUTPUT)

if {![file readable $database]} {
  puts "FAIL reach: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL reach: $database holds no design"
  exit 1
}

# CELLS
# One line a cell: name, master, kind, centre in um and its signal pins.
# An output pin is written PIN>NET and any other PIN<NET, with the direction
# taken from the master in the database, the partition's abstract included.
set handle [open $output w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isFiller] || [$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set mark [expr {[$mterm getIoType] eq "OUTPUT" ? ">" : "<"}]
    lappend pins "[$mterm getName]$mark[$net getName]"
  }
  puts $handle [join [list [$inst getName] [$master getName] $kind $x $y [join $pins " "]] \t]
  incr count
}
close $handle
puts "cells $count written to $output"

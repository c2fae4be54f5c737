source flow/common.tcl
load_db $::env(DATABASE)

# PARASITICS OF ONE CORNER
# The views of a level are timed on wires extracted at their own corner: the
# PDK's OpenRCX rules at their minimum for ff, nominal for tt and maximum for
# ss. One extraction at the platform's single rule set for every corner had
# put the partition's fast insertion above what the same partition shows in
# place. Cut resistances come from the nominal tech LEF of the PDK's standard
# cells at every corner, as in the extraction on which the sign-off figures
# are judged, since the flow's tech LEF carries none.
array set rule_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![info exists rule_of($corner)]} {
  error "no extraction rules for corner $corner"
}
set pdk $::env(PDK_ROOT)/sky130A
set rules $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rule_of($corner).calibre
set tlef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
foreach file [list $rules $tlef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

set channel [open $tlef]
set layer ""
set cut 0
set cuts {}
foreach line [split [read $channel] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s+TYPE CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $channel
foreach layer {mcon via via2 via3 via4} {
  if {![dict exists $cuts $layer]} {
    error "$tlef gives no resistance for $layer"
  }
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    error "the database has no cut layer $layer"
  }
  $found setResistance [dict get $cuts $layer]
}
puts "NOTE corner $corner, rules [file tail $rules], cut resistances $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)

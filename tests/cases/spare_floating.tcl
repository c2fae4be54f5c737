read_db $::env(DATABASE)
set block [ord::get_db_block]
set inst [$block findInst spare_grid00_inv_1]
if {$inst eq "NULL"} {
  error "no spare_grid00_inv_1 in $::env(DATABASE)"
}
set input [$inst findITerm A]
set net [$input getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
write_db $::env(OUTPUT)

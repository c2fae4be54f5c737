include = "signoff/csv_top.limits.toml"
design = "designs/csv_top.json"

[files]
synth = "build/csv_top/synth.v"
odb = "build/csv_top/final.odb"
gds = "build/csv_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_top.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "csv_sector"
lef = "build/csv_sector/csv_sector.lef"
gds = "build/csv_sector/final.gds"
lib = { slow = "build/csv_sector/csv_sector_ss_100C_1v60.lib", typical = "build/csv_sector/csv_sector_tt_025C_1v80.lib", fast = "build/csv_sector/csv_sector_ff_n40C_1v95.lib" }

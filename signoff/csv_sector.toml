include = "signoff/csv_sector.limits.toml"
design = "designs/csv_sector.json"

[files]
synth = "build/csv_sector/synth.v"
odb = "build/csv_sector/final.odb"
gds = "build/csv_sector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csv_sector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_sector.shift.sdc"]

# The partition's bench builds the whole top, which holds the map macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after synthesis, and the chains are stitched after placement"

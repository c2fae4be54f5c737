include = "signoff/csv_top.limits.toml"
design = "designs/csv_top_eco.json"

# The change of release 1.2 on the top, as a patch to the frozen sources
# (eco/release_1_2.patch, applied by 'make eco-source'). Its metal-only
# layout was stopped before any cell moved (run record "Release 1.2 change
# in metal alone"), so only the function checks and synthesis apply.
related_clocks = [["clk", "aclk"]]

[vars]
sector_views = "build/csv_sector"

[files]
synth = "build/csv_top_eco/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/csv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_top.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/csv_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "csv_sector"
lef = "$sector_views/csv_sector.lef"
gds = "build/csv_sector/final.gds"
lib = { slow = "$sector_views/csv_sector_ss_100C_1v60.lib", typical = "$sector_views/csv_sector_tt_025C_1v80.lib", fast = "$sector_views/csv_sector_ff_n40C_1v95.lib" }

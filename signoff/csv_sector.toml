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

# PORT BUDGETS OF THE PARTITION
# Derived in the specification's budget section; they hold in all four placed positions.
[[timing.port]]
name = ["hit_data*"]
modes = ["func"]
input_ns = [0.0, 5.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["phase_first", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
optional = true

[[timing.port]]
name = ["lc_*", "cfg_mask_rdata*"]
modes = ["func"]
output_ns = [0.0, 9.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

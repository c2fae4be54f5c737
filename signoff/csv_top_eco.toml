include = "signoff/csv_top.limits.toml"
design = "designs/csv_top_eco.json"

# Release 1.2: the top with CONTROL bit 2 (both halves of the stack), whose
# RTL, model and bench change is eco/release_1_2.patch on the frozen sources
# ('make eco-source' applies it to a copy in build/eco/src).

# aclk is divided from the source of clk outside the block, and its edges fall
# on every other edge of clk, so the two are timed as one synchronous pair.
related_clocks = [["clk", "aclk"]]

# drc on the whole die runs long.
patience = 3

# Where the partition's views are; CI gives views of the placed partition.
[vars]
sector_views = "build/csv_sector"

[files]
synth = "build/csv_top_eco/synth.v"
odb = "build/csv_top_eco/final.odb"
gds = "build/csv_top_eco/final.gds"

# RELEASE 1.2 AGAINST RELEASE 1.1
# The change is made on release 1.1's final top (flow/eco_change.tcl). New
# cells take free sites and only the fillers under them go, so every start
# cell keeps its place and the clock tree its cells and places. The changed
# nets are routed again with their vias, and the detailed router moves some
# neighbouring wires. The new clusters' flops are new sinks on the clock
# leaves of the chain flops that they follow.
[frozen]
# No layer is held: the sign-off tool compares the layers listed here with
# the start, and the routed change redraws the wires of its nets on every
# routing layer, li1 among them where the router reaches a pin (517 li1
# changes on the changed nets when li1 was listed).
start = "build/csv_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_eco*_sdfxtp_1", "spare_eco*_sdfrtp_1"]
reason = "36 new spare clusters, each with one sdfxtp_1 and one sdfrtp_1 on the clock leaf of the chain flop ahead of them"

# The change needs 25 new cells (five in each checker, three token
# buffers, an enable buffer and the read-back's OR) and the new clusters
# 36 x 15 cells; no start cell may move, be resized or be removed. The
# sign-off tool's cells_added leaves out antenna diodes and fill (a run of
# the stage with 16 diodes placed read 565), so the ECO record gives the
# stage's diodes apart.
[[goal]]
figure = "cells_added"
max = 565

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/csv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csv_top.shift.sdc"]

# The layout is made with a copy of the macro's LEF that gives its inputs a gate
# area (flow/sram_views.sh), so that the router protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/csv_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "csv_sector"
lef = "$sector_views/csv_sector.lef"
gds = "build/csv_sector/final.gds"
lib = { slow = "$sector_views/csv_sector_ss_100C_1v60.lib", typical = "$sector_views/csv_sector_tt_025C_1v80.lib", fast = "$sector_views/csv_sector_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_map.u_map_*.u_macro/addr0*", "u_map.u_map_*.u_macro/wmask0*", "u_map.u_map_*.u_macro/addr1*"]
reason = "the macro's Liberty is characterized to 0.04 ns input slew only, which no buffer meets, so these pins are held to the SDC's 1.0 ns limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after synthesis, and the chains are stitched after placement"

# PORT DRIVERS, LOADS AND TEST BUDGETS
# The locked budgets of the functional ports stand in the limits; these add
# the drivers and loads at every port, the scan ports in func, and shift mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# RESET CROSSINGS
# Both resets are asserted asynchronously and released through a two-stage
# synchronizer each; rst_n also through one on aclk, which closes the AXI port.
# The slave's state and the toggles see each reset through a synchronizer on
# both edges. In shift mode test_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_axi.stage", "u_sync_core.stage"]
modes = ["func"]
reason = "the core reset that clears the toggles and stops the slave, synchronized into aclk and clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_sync_slave.stage"]
modes = ["func"]
reason = "the AXI reset that clears the slave's state, synchronized into aclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage"]
modes = ["func"]
reason = "the core reset, released through its own synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_port.stage"]
modes = ["func"]
reason = "the core reset as the AXI port sees it, released through its own synchronizer on aclk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_axi.stage"]
modes = ["func"]
reason = "the AXI reset, released through its own synchronizer on aclk"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

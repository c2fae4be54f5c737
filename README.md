# Erzurum-CSV

Erzurum-CSV is the GEM cluster-size shower veto of a forward muon trigger ASIC,
in sky130hd at 80 MHz. It takes the trigger bits of a six-layer chamber stack in
four eta sectors, forms clusters of hit strip pairs, and vetoes each of up to
four muon stubs per bunch crossing when enough layers hold a large cluster in a
window that an alignment map places around the stub. The block is built at two
levels: the partition `csv_sector`, hardened once and placed four times, and
the top `csv_top` with the four partitions, four map SRAMs
(`sky130_sram_2kbyte_1rw1r_32x512_8`) and the stub, crossbar, checker and
AXI4-Lite logic.

Status: the sources carry the mend of how the AXI slave and the core
registers meet the two resets (specification, "Resets"; review rows 21 to
25). Either reset closes the AXI port at once, the slave's state and the
toggles between the clocks see each reset only through a synchronizer, a
transfer leaves from its held flags three `aclk` cycles after its last
handshake (the commit edge is `a+8`), so that a transfer taken at the last
`aclk` edge before `aresetn` falls is dropped whatever its master does at
the fall, a read held behind half a write is answered SLVERR when the core
is reset, and the core's answer toggles one edge after its read word (a swap
is answered six `clk` cycles after its commit).

**Release 1.1.2** (commit 2a165e8; flow files of commit b68ba0a; record
`runs/release_1_1_2.rst`) is these sources laid out and **signed off**: in
a fresh clone with an empty `build/`, `make signoff` gave SIGNOFF PASS at
the partition (29 checks) and at the top (31 checks), every check of the
project's own scripts passed, and `signoff run --release` passed at both
levels. The figures below come from that run. The top's repair stage moves
a register or clock gate far from its clock driver only onto a buffer of
the same tree whose clock arrives within 0.05 ns of its own, takes the
antenna diodes of the old far wire along, and puts a `clkbuf_8` beside the
driver for a far pin that no buffer serves; the first layout of these
sources, whose repair stage chose the nearest leaf alone, failed its skew
check (record `runs/slave_wait_layout.rst`). Release 1.1.1 (the commit that
adds `runs/release_1_1_1.rst`, flow files of commit 64b227c) is the
sources before review row 25: its slave sends a transfer one `aclk` cycle
after its last handshake and can send a payload that a master reset by
`aresetn` never offered.

Release 1.2's change of function (`CONTROL` bit 2, `both_halves`) stays a
patch to the sources (`eco/release_1_2.patch`, checked at RTL in CI). Its
layout as a base-layer ECO on release 1.1's routed top was signed off in a
development build (SIGNOFF PASS with 31 checks at commit 4a0bf32, figures
in `runs/eco_1_2_figures.rst`) but not released. That ECO works on release
1.1's layout, which the mend replaces, so its scripts (`flow/eco.mk`,
`flow/eco_change.tcl`, `eco/release_1_2_layout.tcl` and their checks) stay
in the tree outside the build and CI; they run at commit e9129f7
(`make flow`, then `make signoff` there).

Release 1.1 (the commit that adds `runs/release_1_1.rst`; its flow files
are those of commit 0b19155) is the layout before the mend, with the same
spare cells at both levels, signed off at both levels with `signoff run
--release`. To build its layout, check out that commit and run
`make signoff`. Release 1.0.1 (commit 61f89a3, record
`runs/release_1_0_1.rst`) is the hand-off without spares.

<img src="runs/csv_top_route.png" width="300" alt="Routed top level">

## Targets

Figures come from the release 1.1.2 run (record `runs/release_1_1_2.rst`,
layouts of commit b68ba0a): both levels' whole sign-off runs and the
project's flat timing and budget checks (`make targets`) on those runs'
netlists and parasitics. The partition's layout is release 1.1's rebuilt:
its netlists, LEF and Liberty views equal release 1.1.1's by SHA-256 (hand-off
manifest), and every sign-off figure is equal. Figures through the SRAMs rest on
their typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup WNS, func, ss / tt / ff | >= 0 | partition +1.167 / +1.879 / +2.155 ns; top +0.735 / +3.181 / +4.017 ns; flat +0.735 / +3.181 / +4.017 ns | sign-off, flat timing |
| Setup WNS, shift, ss | >= 0 | partition +16.13 ns; top +2.692 ns (`rst_n` through the reset bypass to `s_axi_wready`); flat +2.692 ns | sign-off, flat timing |
| Hold WNS, both modes, ss / tt / ff | >= 0 | partition +0.443 / +0.197 / +0.101 ns; top +0.309 / +0.086 / +0.015 ns; flat +0.309 / +0.086 / +0.015 ns (`u_stub_input.min_layers[2]`, whose clock gate the repair stage put behind a `clkbuf_8`) | sign-off, flat timing |
| Insertion delay | at most 6.0 ns | 5.452 ns worst at ss (`u_sector2/u_mask/g_staged[2].word_q[3]`), 3.086 ns at tt, 2.023 ns at ff | flat timing |
| Skew across both levels | at most 0.8 ns | clk 0.610 ns at ss, 0.350 ns at tt, 0.207 ns at ff; aclk 0.102 ns at ss | flat timing |
| Partition budgets in all four positions | every budget met | every budget met at ss and ff in both modes; clock pins +0.009 ns or more at ss (`u_sector2`), +0.063 ns or more at ff | budget check |
| Clock pin slew at tt | at most 150 ps | partition 97.1 ps; top 132.3 ps (`u_stub_input.in_lock_e3`, behind the repair stage's `clock_far_1`) | sign-off |
| Hold buffers | under 8% of cell area | every cell added for hold, by step: partition 1.22% (240 hold-repair cells, no output padding); top 1.90% (400 cells: 314 hold-repair, 86 output padding) | layout targets |
| Partition utilization | 45% to 55% routed, about 2:1 | 51.5% of the 871.24 x 437.92 um core, with 3,179.3 um2 of spare cells; die 891.48 x 459.68 um, 1.939:1 | layout targets |
| Partition die area and outline | 380,000 to 440,000 um2; 1.8:1 to 2.2:1 | 409,796 um2; 1.939:1 | sign-off, layout targets |
| Top die | at most 4,600,000 um2, 1.0:1 to 1.2:1 | 2055.28 x 2034.56 um, 4,181,590 um2, 1.010:1 | sign-off, layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.010%; top 0.047% | sign-off |
| DRC, LVS | clean | both levels 0 and clean | sign-off |
| Antenna, slew, capacitance | none | none at either level | sign-off |
| Spare cells | about 1.5% to 2% of each level's standard-cell area | partition 315 cells in 21 clusters, 3,179.3 um2, 1.62%; top 300 cells in 20 clusters, 3,051.7 um2, 1.45% | spare check |
| Sign-off | SIGNOFF PASS at both levels | partition **PASS** (29 checks), top **PASS** (31 checks), from a clean checkout; `--release` PASS at both | sign-off |

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK in
`$PDK_ROOT`. Nothing else is installed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-tests, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the partition's flow through
placement with its constraint, supply and macro checks, the floorplan and scan
check of both levels (each also fed a bad input that it must refuse), and the
early sign-off of both levels, and the two reset race simulations. For the change
of release 1.2 it also runs `eco-cases`, `eco-proofs`, `eco-function` and
`eco-bench-base`. It takes about fifteen minutes.

| Target | Result |
|---|---|
| `make flow` | both levels from RTL to GDS, each stage saved under `build/` |
| `make signoff` | `flow`, then `signoff run` of the partition and of the top, the project's own checks and targets, and the hand-off read back |
| `make eco-proofs` | the formal proofs that two surviving mutants of the patched sources change no port, each beside a bad input that must fail (`formal/`) |
| `make checks` | four-state reset simulation and scan shift simulation |
| `make targets` | flat timing across both levels at ss, tt and ff, insertion delay, skew, the partition's budgets in its four positions, hold-buffer share, outline, channels and the spare cells |
| `make spare-list` | each level's spare cells, ties and clock leaves, listed in `runs/spares_LEVEL.txt` |
| `make flat-report` | `runs/flat_timing.rst` and `runs/risk_analysis.rst` from the final layouts |
| `make pictures` | pictures of both routed levels in `runs/` (`flow/picture.py`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist with and without physical-only cells, SPEF per corner and SDC per mode of each level in `build/handoff/` |
| `make check-handoff` | every hand-off view read back in OpenROAD (`check-handoff-bad` feeds it a bad copy) |
| `make handoff-manifest` | `runs/handoff_manifest.rst`: file, size, checksum and command of each hand-off view |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make reset-race` | `csv_regs` synthesized at ss and simulated with its delays, the fall of `rst_n` stepped through the cycles around a read's commit edge (`sim/reset_race/`); the earlier `csv_regs` must show the race |
| `make axi-race` | `csv_axi_slave` synthesized at ss and simulated with its delays, the fall of `aresetn` and the reset master's valid and payload changes stepped through a write's and a read's handshake edge and the next edge (`sim/axi_race/`); two earlier slaves must show the race |
| `make eco-source` | the RTL, model, cases and bench with the change of release 1.2 (`eco/release_1_2.patch`) in `build/eco/src` |
| `make eco-function` | lock, design, bench, coverage and mutant checks of the patched top (`signoff/csv_top_eco.toml`) |
| `make eco-cases` | regenerates the patched cases from the patched model and compares them with the patch's |
| `make eco-bench-base` | the patched bench on the unpatched RTL, which must fail in its run of the new bit |

A stage runs again only when the content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and OpenROAD stages |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface note, budgets, review, integration notes |
| `runs/` | run table and run records |
| `eco/` | the change of release 1.2 as a patch to the sources, and its layout scripts of release 1.1's top |
| `sim/` | the annotated gate-level simulations of the reset races |
| `formal/` | proofs that surviving mutants change no port |

## Status

Closed: specification, interface note, budgets and review table; reference
model and generated cases; RTL of both levels at full size (`MAX_CLUSTERS` =
3), with the mended resets; the self-checking testbench (cycle-exact against
the model, with the interface note's response bounds and the crossing phase
from `r+2` after a reset; 100% of lines and branches, every mutant of the
default draw caught at both levels); constraints by mode and level;
synthesis, floorplan, power grid, scan, clock trees, routing, an ECO stage on
the extracted routed layout, a repair stage and a partition clock-pin stage
after it, and GDS of both levels; partition timing views per corner; the
four-state reset simulation on the RTL and on the final netlists; the reset
race simulations (`make reset-race`, `make axi-race`); the scan shift and capture simulation
on the final netlists, with each synchronizer's stages adjacent in its
chain; flat timing, insertion delay and skew across both levels in both
modes at ss, tt and ff; the partition's budgets in all four positions;
hold-buffer share, outline, channels; spare cells at both levels and their
lists; hand-off views, their read-back and manifest; the flat timing record,
the risk analysis and the integration notes; sign-off of both levels and
release 1.1.2 from a clean checkout; CI.

Open: the items listed further below (the GDS step's doubled kit shapes,
the slow antenna rounds, release 1.2's layout on the mended sources).
Thin but met: hold +0.015 ns at ff at the top, behind the repair stage's
clock buffers (no hold repair follows that stage), and `u_sector2`'s clock
pin +0.009 ns inside its window at ss; what moved that pin between two
runs of the repair stage was not traced (record `runs/release_1_1_2.rst`).

Partition: SIGNOFF PASS, 29 checks passed, among them slack at every corner
and mode (setup +1.167 ns at ss on the output budget of `cfg_mask_rdata`,
hold +0.101 ns at ff), antenna, electrical, clocks, DRC, LVS, IR drop, the
outline goal (1.939:1) and the record; power 10.29 mW on the workload at tt.
Routed utilization 51.5% of an 871.24 x 437.92 um core, spare cells
included. Its layout is release 1.1's rebuilt (netlists, LEF and Liberty
views equal by SHA-256; GDS and SPEF checksums differ, not traced).

Top: SIGNOFF PASS, 31 checks passed, among them slack at every corner and
mode (setup +0.735 ns at ss, on the read of `u_map_a0` into
`u_regs.response_rdata`; hold +0.015 ns at ff), antenna, electrical, clocks,
routing, DRC, LVS, IR drop, the partition's level, the outline goal
(1.010:1) and the record (cell area 188,844 um2, power 82.60 mW, 498
excepted endpoints). The top's global-route stage aligns the clock and pads
the partition outputs for their hold budget; the ECO, judged on wires
extracted at each corner's own rules, pads early partition pins ahead of
their leaf buffers and trims the partition branch; the repair stage mends
what remains (slew on the slow corner's rules, clock pins far from their
driver, antennas); and the clock-pin stage takes a pad cell out again where a
partition pin is late (record `runs/clock_pins.rst`: two such cells, which
had put `u_sector1` and `u_sector2` 0.083 and 0.211 ns outside their
clock-pin budget). Flat timing across both levels meets every target at ss,
tt and ff in both modes, and every partition budget is met in all four
positions.

The flow's own sessions leave `test_mode` free, so `rst_n` reaches the AXI
readies through `u_reset_port`'s bypass and the functional output budget
cannot be met there in the flow (global route: slow setup WNS -2.567 ns,
three endpoints); sign-off's `func` mode holds `test_mode` at 0, where that
path does not exist, and in `shift` it is met (+2.706 ns). The flow's
repair works on these endpoints in vain.

The testbench checks each response against the interface note's bound
(commit + 2 for a write and a register or map read, + 4 for a mask read, + 6
for a swap), except for transfers cut by `rst_n` and reads taken with a part
of a write, for which the note gives no bound and the bench keeps a loose
limit of 24 edges. A transfer refused with SLVERR after `rst_n` fell may be
answered before its commit edge, which the bench then accepts. The crossing phase from `r+2` after a release is
exercised in functional mode only; the cases that also run in test mode keep
`hit_first` quiet after a release. The default mutant draw is caught in full
at both levels (30/30, 20/20 in control logic). Extra draws on these
sources: top `--seed 1` 30/30 and 20/20, `--seed 2` 30/30 and 20/20,
`--seed 3` 29/30 and 19/20; partition `--seed 1` 28/30 and 20/20, `--seed 2`
29/30 and 20/20, `--seed 3` 30/30 and 20/20. No test at the top's ports can
see the five survivors:

* `u_mask.active_upper` (partition `--seed 1`) and `active_lower`
  (`--seed 2`) never reset: the active mask is reloaded at every slot before
  any slot uses it. `make eco-proofs` proves the `active_lower` one.
* A constant bit inverted in `reach_start` of the partition's cluster former
  (`--seed 1`) and `large_min[5]` stuck at 0 there (top `--seed 3`): a false
  large-run start at a strip pair so high that no large run can end after
  it. `make eco-proofs` proves the `large_min[5]` one.
* `!reset_seen` removed from the core's request detection (top `--seed 3`,
  control draw): the toggles differ only while the core is held in reset,
  and both are cleared within the minimum reset length.

Release 1.0 (commit ff78e7f) had ended SIGNOFF OPEN at both levels on the
outline goal alone. That was a misstated limit, not a fault of the sign-off
command: the goal divided `width_um` by `height_um`, figures that no check
measures, where a run's figures are `die_width_um` and `die_height_um`. The
limit now reads `die_width_um / die_height_um` with the same bounds, and
nothing else in it changed. The earlier run records call the item a tool
fault, as it was then taken to be.

Release 1.1 added spare cells at both levels for metal-only changes
(specification, floorplan section): 21 clusters in the partition and 20 at
the top, each of two inverters, two NAND2, two NOR2, an AND-OR, an OR-AND,
an XOR2, a MUX2, two buffers, two scan flops and a tie cell. `make targets`
also checks the spares (`scripts/list_spares.tcl`, with a floating spare
input as its bad input), and `make spare-list` writes their lists to
`runs/`. The integration notes ("Spare cells") say how a metal-only change
uses them and list the top logic with no spare cluster within 100, 200 and
300 um (`make spare-reach`, whose own limit of 100 um for the checkers and
the output stage belongs to release 1.2's ECO layout and fails here: the
output stage lies up to 842 um and the checkers up to 287 um from a spare).

Release 1.2's change of function (`CONTROL` bit 2) is closed at RTL: the
specification, interface note, review row 20, model, cases and bench carry
it, in `eco/release_1_2.patch`, applied to the mended sources. On the
patched top the bench passes, coverage is 100% of lines (426/426) and
branches (117/117), and the default mutant draw is caught in full (30/30,
20/20 in control logic); the patched bench fails on the unpatched RTL in
its run of the new bit. Its metal-only layout was stopped (record
`runs/eco_1_2_metal_only.rst`): the checkers' decision nets break the 1.0 ns
slew limit at ss on the 202 to 221 um to the nearest spare cluster of
release 1.1. Release 1.2's layout as an ECO on release 1.1's top (scripts at
commit e9129f7): in the development build of commit 4a0bf32, `signoff run
signoff/csv_top_eco.toml` gave **SIGNOFF PASS** with 31 checks (setup
+0.973 ns at ss, hold +0.055 ns at ff); `runs/eco_1_2_figures.rst` sets its
timing beside release 1.1's, and `runs/eco_1_2_trials.rst` records the
trials before it. Not done: the ECO record, the integration notes of
release 1.2, and a release from a clean checkout.

Open, a fault of the GDS step: in the top's GDS, 158 standard cells hold
each of the kit's shapes exactly twice (`sky130_fd_sc_hd__conb_1` among
them), found in release 1.1's GDS and again in the mended sources' GDS by
`scripts/gds_duplicates.py` (run by hand; its make target lives in
`flow/eco.mk`, outside the build), while the partition's GDS holds none. The top's GDS step (`flow/gds.sh`) passes both
the kit's GDS and the partition's, which carries the kit cells it uses, and
the copies of one cell are merged into one; that is the cause as reasoned
from the inputs, not traced inside KLayout. The copies lie exactly on top of
each other, so no mask changes. The GDS step stays as it is. Also open: the
slow antenna rounds of the top's route and ECO (single-threaded router
iterations of 20 to 34 minutes).

Surviving mutants of the extra draws that no test catches are proved to
change no port by `make eco-proofs` (SymbiYosys with the machine's Yosys and
Yices, in CI). Each proof runs beside a bad input, a mutant or an
environment that does change a port, which must fail; a proof that ends in
any other way than its expected verdict, time-outs and errors included,
fails the target.

* `large_min[5]` stuck at 0 in `csv_cluster_former` (`--seed 3`, top):
  proved in two parts, by k-induction. `reach_start_former`: a lane's
  former and the sector's sums and output register, with the mutant at any
  strip pair from 33 up, give the same counts, valid bits, sums and valid
  centres as the unmutated former, for any strips, `large_min` and other
  lanes; its bad input (the stuck bit at a strip pair below 33) fails.
  `reach_start_checkers`: the top's crossbar and four checkers give the
  same vetoes for centres that differ only where their valid bit is 0; its
  bad input (every centre free to differ) fails within 12 steps. Together:
  no veto differs.
* `u_mask.active_lower` never reset (`--seed 2`, partition):
  `active_reset_mask` proves that the mask and its mutant agree at every
  output at all times from a reset at power-up: the active lower mask is
  used only in the cycle after the one that loads it. Its bad input, the
  staged words without their reset, fails within 8 steps.

The proofs cover the mutated module with the logic named, not the whole
top: the rest of the top is the same on both sides by construction, which
the harnesses take as given and do not prove. The other three survivors
above have no proof; their reasons rest on reading the RTL.

The locked cell counts (34,000 and 30,000) are ceilings, not planned sizes;
the planned size is in the specification's levels section.

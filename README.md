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

Status: **release 1.0.1 is commit 61f89a3**, made by one `make signoff`
from a fresh clone with an empty `build/` in 3 h 38 min 37 s (record
`runs/release_1_0_1.rst`). Both levels are signed off: **SIGNOFF PASS** at
the partition and at the top, and `signoff run --release` passes at both.
Release 1.0.1 holds the layouts of release 1.0 (commit ff78e7f); it differs
from it only in the outline goal of the specification's limits, which had
named figures (`width_um`, `height_um`) that no sign-off run produces and
now reads `die_width_um / die_height_um`. Every figure in this file comes
from the release 1.0.1 run, except those of the development run with spare
cells, which the Status section names as such.

<img src="runs/csv_top_route.png" width="300" alt="Routed top level">

## Targets

Figures come from the release run (record `runs/release_1_0_1.rst`): both
levels' whole sign-off runs and the project's flat timing and budget checks
(`make targets`) on those runs' netlists and parasitics. Figures through the
SRAMs rest on their typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup WNS, func, ss / tt / ff | >= 0 | partition +1.415 / +2.003 / +2.229 ns; top +1.106 / +3.242 / +4.059 ns; flat +1.106 ns at ss | sign-off, flat timing |
| Setup WNS, shift, ss | >= 0 | partition +16.13 ns; top +14.57 ns; flat +11.85 ns | sign-off, flat timing |
| Hold WNS, both modes, ss / tt / ff | >= 0 | partition +0.416 / +0.213 / +0.090 ns; top +0.328 / +0.142 / +0.056 ns; flat +0.328 / +0.142 / +0.056 ns | sign-off, flat timing |
| Insertion delay | at most 6.0 ns | 5.269 ns worst at ss (a `u_sector3` register), 2.957 ns at tt, 1.963 ns at ff | flat timing |
| Skew across both levels | at most 0.8 ns | 0.496 ns at ss, 0.327 ns at tt, 0.194 ns at ff | flat timing |
| Partition budgets in all four positions | every budget met | every budget met at ss and ff in both modes; clock pins +0.026 ns or more at ss, +0.045 ns or more at ff | budget check |
| Clock pin slew at tt | at most 150 ps | partition 103.2 ps; top 135.9 ps | sign-off |
| Hold buffers | under 8% of cell area | partition 1.19%; top 0.98% (1.14% with the 32 output hold delay cells, which the check does not count) | layout targets |
| Partition utilization | 45% to 55% routed, about 2:1 | 50.5% of the 871.24 x 437.92 um core; die 891.48 x 459.68 um, 1.939:1 | layout targets |
| Partition die area and outline | 380,000 to 440,000 um2; 1.8:1 to 2.2:1 | 409,796 um2; 1.939:1 | sign-off, layout targets |
| Top die | at most 4,600,000 um2, 1.0:1 to 1.2:1 | 2055.28 x 2034.56 um, 4,181,590 um2, 1.010:1 | sign-off, layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.010%; top 0.047% | sign-off |
| DRC, LVS | clean | both levels 0 and clean | sign-off |
| Antenna, slew, capacitance | none | none at either level | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **PASS**, top **PASS**; `--release` PASS at both | sign-off |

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
early sign-off of both levels. It takes about ten minutes.

| Target | Result |
|---|---|
| `make flow` | both levels from RTL to GDS, each stage saved under `build/` |
| `make signoff` | `flow`, then `signoff run` of the partition and the top, the project's own checks, and the hand-off read back |
| `make checks` | four-state reset simulation and scan shift simulation |
| `make targets` | flat timing across both levels at ss, tt and ff, insertion delay, skew, the partition's budgets in its four positions, hold-buffer share, outline, channels and the spare cells |
| `make spare-list` | each level's spare cells, ties and clock leaves, listed in `runs/spares_LEVEL.txt` |
| `make flat-report` | `runs/flat_timing.rst` and `runs/risk_analysis.rst` from the final layouts |
| `make pictures` | pictures of both routed levels in `runs/` (`flow/picture.py`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist with and without physical-only cells, SPEF per corner and SDC per mode of each level in `build/handoff/` |
| `make check-handoff` | every hand-off view read back in OpenROAD (`check-handoff-bad` feeds it a bad copy) |
| `make handoff-manifest` | `runs/handoff_manifest.rst`: file, size, checksum and command of each hand-off view |
| `make cases` | regenerates `tests/cases/` from the reference model |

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

## Status

Both levels are **signed off** (SIGNOFF PASS, and `signoff run --release`
PASS) in the release 1.0.1 run. The RTL was frozen at commit bbdd0c3; one
change since, in commit 9131e12, registers the mask read address at the
partition pin, because the partition's sign-off missed setup at ss by
0.011 ns on the read select behind `cfg_mask_addr` (review row 18).

Closed: specification, interface note, budgets and review table; reference
model and generated cases; RTL of both levels at full size (`MAX_CLUSTERS` = 3);
the self-checking testbench (cycle-exact against the model, 100% of lines and
branches, every mutant of the first draw caught at both levels); constraints
by mode and level; synthesis, floorplan, power grid, scan, clock trees,
routing, an ECO stage on the extracted routed layout and a repair stage
after it, and GDS of both levels; partition timing views per corner; the
partition's budgets in all four positions;
the four-state reset simulation on the RTL and on the final netlists; the scan
shift and capture simulation on the final netlists, with each synchronizer's
stages adjacent in its chain (the scan check refuses them apart); flat timing,
insertion delay and skew across both levels in both modes at ss, tt and ff;
hold-buffer share, outline, channels; hand-off views, their read-back and
manifest; the flat timing record, the risk analysis and the integration
notes; sign-off of both levels; release 1.0.1 from a clean checkout; CI.

Partition (release run; the same layout as the closure pass of commit
9e19d08, line for line): SIGNOFF PASS, 28 checks passed, among them slack at every
corner and mode (setup +1.415 ns at ss, hold +0.090 ns at ff), antenna,
electrical, clocks, DRC, LVS, IR drop, the outline goal (1.939:1) and the
record. Routed utilization 50.5% of an 871.24 x 437.92 um core.

Top (release run; the same layout as release 1.0, record "Repair stage
after the top's ECO, and the partition views per corner"): SIGNOFF PASS,
30 checks passed, among them slack at every corner and mode (setup +1.106 ns at ss,
hold +0.056 ns at ff), antenna, electrical, clocks, routing, DRC, LVS, IR
drop, the partition's level, the outline goal (1.010:1) and the record. The
partition's timing views are timed per corner, on wires extracted with that
corner's own rules and with the edge that the top's leaf buffers give its
pin, so its fast insertion reads 0.851 ns against 0.857 ns in place. The
top's ECO aligns the clock both ways, by register group and by branch, and
delays the 32 partition outputs nearest their hold budget; the repair stage
after it routes the nets that the incremental router left without guide
(three clock alignment cells), buffers a net whose slew breaks the limit on
the slow corner's own rules, moves one register 349 um from its leaf buffer
to a leaf 160 um away, and repairs antennas. Flat timing across both levels
meets every target at ss, tt and ff in both modes (skew 0.496 ns at ss,
insertion 5.269 ns at worst), and every partition budget is met in all four
positions.

Release 1.0 (commit ff78e7f) had ended SIGNOFF OPEN at both levels on the
outline goal alone. That was a misstated limit, not a fault of the sign-off
command: the goal divided `width_um` by `height_um`, figures that no check
measures, where a run's figures are `die_width_um` and `die_height_um`. The
limit now reads `die_width_um / die_height_um` with the same bounds, and
nothing else in it changed. The earlier run records call the item a tool
fault, as it was then taken to be.

The release run also ran the project's checks, targets and hand-off
(`make checks`, `make targets`, `make handoff`, `make check-handoff`);
`make flat-report` and `make handoff-manifest` were run on its build after
it. The flat timing record and the risk analysis (`runs/flat_timing.rst`,
`runs/risk_analysis.rst`), the hand-off manifest (`runs/handoff_manifest.rst`)
and the integration notes ("Integration notes" in `doc/`) give its layouts.

Work after release 1.0.1. The flow at the head of this repository adds
spare cells at both levels for metal-only changes (specification, floorplan
section): 21 clusters in the partition and 20 at the top, each of two
inverters, two NAND2, two NOR2, an AND-OR, an OR-AND, an XOR2, a MUX2, two
buffers, two scan flops and a tie cell. `make targets` now also checks the
spares (`scripts/list_spares.tcl`, with a floating spare input as its bad
input), and `make spare-list` writes their lists to `runs/`. The head also
mends the top ECO's two loose ends (nets that OpenROAD's incremental global
router leaves without guide, and a count of rerouted nets that read low),
repairs antennas on routed databases in passes that stop once a pass mends
nothing, routes the ECO again when the router finds a pin without access
point, lets each top cluster move up to 40 um to the least crowded spot
near its site, and makes KLayout read only the LEFs that its tech file
names (commit 3bda477; a clean run had read the partition's abstract
half-written).

With the clusters in place, the top's ECO had to align the clock and pad 56
partition outputs for their hold budget in the crowded band east of the
partitions, and its detailed route did not converge in five hours (21,013
violations after its first iteration, 2,981 after its 19th). Commit 65baa75
runs both steps in the global-route stage, on global-route parasitics,
ahead of timing repair, so that the main detailed route takes their cells
(95 output hold cells, with a margin of 0.15 ns); the ECO runs them again
on the extracted layout. On a development copy of the top from its clock
tree stage (the same database as a clean clone's), the route stage ended
clean in 9,048 s, and the ECO found every partition output within its
margin, added 24 cells and routed 44 nets again (none unwired by its
incremental global route, against 697 before); its first detailed route
went from 26 violations to none in four iterations.
Its antenna rounds then took most of its 7,135 s (two rounds, 30 and 19
diodes, each route to no violation); the repair stage found no net without
wire and no slew to mend, and moved three registers to nearer leaves. The
top's whole sign-off on that copy passed 27 checks, among them slack
(setup +1.219 ns at ss, hold +0.052 ns), antenna, routing, DRC, clocks and
IR drop (skew across both levels 0.515 ns at ss); `record` is open on its
pending row, and `lvs` and `levels` failed because the copy's partition GDS
is not the file that the partition's own sign-off judged (same layout,
other time stamps); with that file in place both passed. `make checks`
passed on the copy's final netlists. `make targets` met every flat
target (skew 0.631 ns at ss) and every layout and spare target, but
missed the clock-pin budget at ss of u_sector1 and u_sector2 (by 0.025 and
0.051 ns; the ECO's alignment judged the pins against a due time 0.13 ns
under the flat check's). These are a development copy's figures, so the
top with spares is not yet signed off.
A clean clone of commit 65baa75 built the partition
and routed the top to the same DEF as the development copy; there the
partition's record was renewed with `--record` (cell area 189,910 um2,
setup +1.167 ns at ss, hold +0.101 ns at ff, power 10.29 mW) and the
partition is **SIGNOFF PASS** (28 checks); `runs/signoff.csv` and
`signoff/pending` are that clone's. The clean run was stopped when its top
ECO began; its routed top is kept for the same `make signoff` to take up.
Release 1.1 is not made, and release 1.0.1 stays the hand-off; its figures
above are unchanged by this work.
The record "Spare cells, development run" gives every build.

Open: the top with spares (the clock-pin budget at ss of two partitions,
the slow antenna rounds of the route and the ECO, the top's sign-off on a
clean run and its renewed record, pending as `csv_top:record`) and release 1.1 from a clean
checkout; the stopping antenna passes at full size beyond their first
round; the two surviving mutants of the second draw below.
Left as they are: one top register clock pin (`u_map.valid_e3`) reads
140 ps at tt on the repair stage's own extraction (sign-off's worst clock
pin is 135.9 ps; limit 150 ps), 251 um from its leaf buffer with no other
leaf of its tree within 200 um (the repair stage reports it); the top's
ECO takes 70 to 78 minutes.

Surviving mutants of the second draw (`--seed 2`); why no test sees them is
reasoned from the RTL, not proved:

* `u_axi_slave.pending` never reset: tried with every top run, among them
  `test=resets` (aresetn alone and with rst_n in mid-traffic, with random
  initial values) and `test=cuts`. Without its reset the flag is still cleared
  by the abort that the slave's view of the core's reset raises while aresetn
  is low, and every reset the bench applies lasts longer than the
  synchronizer takes to raise it; the response flops stay in reset meanwhile,
  so no port differs.
* `u_mask.active_lower` never reset: tried with every partition run, among them
  `test=resets` with random initial values. The active mask is loaded from the
  reset-cleared staged words at each crossing's E0, before any output that the
  bench judges, so its reset value never reaches a judged output.

The locked cell counts (34,000 and 30,000) are ceilings, not planned sizes;
the planned size is in the specification's levels section.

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

Status: in development, **not signed off**; release 1.0 is not made. See
"Targets" and "Status". Figures in this file come from the partition made by
the flow of commit 9e19d08 and the top made by the flow of commit 73cee06
(the same routed top, then the new ECO), whose stage inputs are unchanged up
to the commit that holds this file.

<img src="runs/csv_top_route.png" width="300" alt="Routed top level after its ECO">

## Targets

Figures come from the partition's recorded whole sign-off run (record
`runs/closure_pass.rst`), the top's recorded whole sign-off run on its
layout after the ECO (record `runs/top_eco.rst`), and the project's flat
timing and budget checks (`make targets`) on those two runs' netlists and
parasitics. Figures through the SRAMs rest on their typical-only view and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup WNS, func, ss / tt / ff | >= 0 | partition +1.415 / +2.003 / +2.229 ns; top +1.113 / +3.260 / +4.057 ns; flat +1.113 ns at ss | sign-off, flat timing |
| Setup WNS, shift, ss | >= 0 | partition +16.13 ns; top +14.86 ns; flat +12.51 ns | sign-off, flat timing |
| Hold WNS, both modes, ss / tt / ff | >= 0 | partition +0.416 / +0.213 / +0.090 ns; top +0.297 / +0.109 / +0.056 ns; flat +0.297 / +0.109 / +0.056 ns | sign-off, flat timing |
| Insertion delay | at most 6.0 ns | 5.518 ns worst at ss (a `u_sector3` register), 3.097 ns at tt, 2.049 ns at ff | flat timing |
| Skew across both levels | at most 0.8 ns | 0.515 ns at ss, 0.363 ns at tt, 0.212 ns at ff | flat timing |
| Partition budgets in all four positions | every budget met | every port budget met at ss and ff; clock pins met at ss; **clock pins** of `u_sector0` -0.014 and `u_sector3` -0.027 ns at ff (all met with the partition's views timed per corner, which the flow does not use yet; record `runs/views_per_corner.rst`) | budget check |
| Clock pin slew at tt | at most 150 ps | partition 103.2 ps; top 131.2 ps | sign-off |
| Hold buffers | under 8% of cell area | partition 1.19%; top 0.76% (0.84% with the 17 output hold delay cells, which the check does not count) | layout targets |
| Partition utilization | 45% to 55% routed, about 2:1 | 50.5% of the 871.24 x 437.92 um core; die 891.48 x 459.68 um, 1.939:1 | layout targets |
| Partition die area | 380,000 to 440,000 um2 | 409,796 um2 | sign-off |
| Top die | at most 4,600,000 um2, 1.0:1 to 1.2:1 | 2055.28 x 2034.56 um, 4,181,590 um2, 1.010:1 | sign-off, layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.010%; top 0.047% | sign-off |
| DRC, LVS | clean | both levels 0 and clean | sign-off |
| Antenna, slew, capacitance | none | none at either level | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **OPEN**, top **OPEN**: only the locked outline goal, which the tool cannot evaluate, and at the top the partition's level | sign-off |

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
| `make targets` | flat timing across both levels at ss, tt and ff, insertion delay, skew, the partition's budgets in its four positions, hold-buffer share, outline and channels |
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

The design is **not signed off**. The RTL was frozen at commit bbdd0c3; one
change since, in commit 9131e12, registers the mask read address at the
partition pin, because the partition's sign-off missed setup at ss by
0.011 ns on the read select behind `cfg_mask_addr` (review row 18).

Closed: specification, interface note, budgets and review table; reference
model and generated cases; RTL of both levels at full size (`MAX_CLUSTERS` = 3);
the self-checking testbench (cycle-exact against the model, 100% of lines and
branches, every mutant of the first draw caught at both levels); constraints
by mode and level; synthesis, floorplan, power grid, scan, clock trees,
routing, an ECO stage on the extracted routed layout, and GDS of both levels;
the four-state reset simulation on the RTL and on the final netlists; the scan
shift and capture simulation on the final netlists, with each synchronizer's
stages adjacent in its chain (the scan check refuses them apart); flat timing,
insertion delay and skew across both levels in both modes at ss, tt and ff;
hold-buffer share, outline, channels; hand-off targets; CI.

Partition (closure pass, flow of commit 9e19d08): SIGNOFF OPEN. 27 checks
pass, among them slack at every corner and mode (setup +1.415 ns at ss), antenna,
electrical, clocks, DRC, LVS and IR drop. The one open item is a sign-off tool
fault: the locked outline goal divides figures named `width_um` and
`height_um`, which no check measures, so it cannot be evaluated; the project's
outline target stands in (1.939:1, within 1.8 to 2.2). Routed utilization
50.5% of an 871.24 x 437.92 um core.

Top (routed in the closure pass by the flow of commit 9e19d08, ECO and
sign-off by the flow of commit 73cee06, record "Top ECO with two-way clock
alignment"): SIGNOFF OPEN. 29 checks pass, among them slack at every corner
and mode (setup +1.113 ns at ss, hold +0.056 ns at ff), antenna, electrical,
clocks, routing, DRC, LVS and IR drop; open are only `levels` (the
partition's run is OPEN on its tool row) and the same unreadable outline
goal. The ECO on the extracted layout now aligns the clock both ways, by
register group and by branch: it took delay cells out of four late
`u_crossbar` chains and out of the partition branch, padded the seven early
`u_regs` groups behind its clock gate and the top registers' root, and put a
buffer beside two slow partition outputs; then it put delay cells on the 17
partition outputs nearest their hold budget. It took 56 minutes. Flat timing
across both levels meets every target at ss, tt and ff in both modes: skew
0.515 ns at ss (1.007 ns before), insertion 5.518 ns at worst, hold
+0.056 ns.

Open: the partition budget check misses two items in its four positions
(listed in `signoff/pending`, `targets:budgets`, after four attempts): the
clock pins of `u_sector0` and `u_sector3` lie 0.014 and 0.027 ns outside
their 0.1 ns window at ff, while all four pins are inside it at ss. Every
port budget is met in all four positions. The cause is the partition's fast
timing view, not the top's tree: timed on one extraction for every corner
and with a 0.3 ns edge at its pin, it puts the partition's insertion at
0.911 ns, where the same partition in place takes 0.857 ns, so the window
stands 0.054 ns early. Views timed on wires extracted at their own corner and
with the edge that the top's leaf buffers give (commit 9cff3c6) read 0.851 ns,
and with them the same layouts meet every budget in all four positions
(clock pins +0.020 ns or more at ss, +0.033 ns or more at ff). The flow does
not use them yet: a clean `make signoff` of that commit rebuilt the top to
the new views, and its sign-off failed on three nets that the ECO left
without wires (delay cells of the clock alignment), one antenna, nine pins
over the slew limit and a clock pin slew of 162 ps at tt (record
"Partition views per corner, and a clean run with them"), so the flow went
back to that of commit 73cee06 (commit bc60c3b). On copies of that top,
scripts outside the flow routed the three nets once a full global route had
given them guides, and cleared the antenna and slew failures with local
fixes; a clock group whose farthest register lies 350 um from its buffer,
and the record check's count of excepted endpoints (646 against 524), were
still failing (same record). A first version
of the output hold step, at a 0.2 ns margin, padded 49 outputs and made the
ECO's detailed route start from 12,127 violations, still 658 after
80 minutes; it was not adopted.

Hand-off ran on the final layouts: `make handoff` wrote GDS, LEF, Liberty at ss, tt and ff, the final netlist with and
without physical-only cells, the signed-off SPEF of each corner and an SDC of
each mode for both levels; `make check-handoff` read all of them back (68
checks passed, none failed) and refused the bad copy as it must; the
manifest is `runs/handoff_manifest.rst`. `make flat-report` wrote the flat
timing record and the risk analysis through the map macros and the partition
outputs (`runs/flat_timing.rst`, `runs/risk_analysis.rst`), whose figures
the integration notes ("Integration notes" in `doc/`) carry. Release 1.0 is
not made: `signoff run --release` cannot pass at either level while the
locked outline goal is unreadable, and the budget misses above are open;
the clean run of commit 9cff3c6, started as the release run, failed at the
top's sign-off as described above.

A `make signoff` from a fresh clone of commit 9cff3c6 with an empty `build/`
(record "Partition views per corner, and a clean run with them") rebuilt the
partition line for line equal to the working one, with the same sign-off
figures, within 35 minutes of its start, and stopped at the top's sign-off after 3 h 30 min;
its top is not the working one, since that commit's views changed the top's
inputs. A `make signoff` from a fresh clone of commit 3670f0d with an empty `build/`
(record "Rebuild from a clean checkout" in `runs/`) rebuilt the partition and
signed it off with every figure equal to the recorded run (SIGNOFF OPEN on
the same tool row), and routed the top to a database identical to the working
build's, which is the routed layout that the current ECO starts from; it was
stopped inside the earlier ECO (the diode-pile split, since removed), so no
clean-checkout run of the current flow has been made, and the whole run's
time is not known. From the stage times measured (to the start of the top's
ECO, the partition's sign-off included, 2 h 37 min; the ECO 44 min; the top's
whole sign-off about 15 min; the project's checks, targets and hand-off about
30 min) such a run would take about four hours; this is an estimate, not a
measurement.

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

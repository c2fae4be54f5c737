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
"Targets" and "Status". Figures in this file come from the layouts made by
the flow of commit 9e19d08, whose stage inputs are unchanged up to the
commit that holds this file.

<img src="runs/csv_top_route.png" width="300" alt="Routed top level, closure pass, before its ECO">

## Targets

Figures come from the closure pass (record `runs/closure_pass.rst`): the
partition's whole sign-off run, recorded, on the layout made by the flow of
commit 9e19d08; the top's whole sign-off run (not recorded) on its routed
layout before the ECO stage, made by the same flow on the partition's new
views; and the project's flat timing and budget checks on those two runs'
netlists and parasitics. The top's ECO had not finished at commit time, so
the top figures are those of the layout before it. Figures through the SRAMs
rest on their typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup WNS, func, ss / tt / ff | >= 0 | partition +1.415 / +2.003 / +2.229 ns; top +0.932 / +3.165 / +3.990 ns; flat +0.932 ns at ss | sign-off, flat timing |
| Setup WNS, shift, ss | >= 0 | partition +16.13 ns; top +14.68 ns; flat +12.52 ns | sign-off, flat timing |
| Hold WNS, both modes, ss / tt / ff | >= 0 | partition +0.416 / +0.213 / +0.090 ns; top +0.380 / +0.125 / +0.041 ns; flat **-0.006 ns** at ff | sign-off, flat timing |
| Insertion delay | at most 6.0 ns | 5.703 ns worst at ss (a partition register), 3.198 ns at tt | flat timing |
| Skew across both levels | at most 0.8 ns | **1.007 ns** at ss, 0.635 ns at tt (the partition branch late) | flat timing |
| Partition budgets in all four positions | every budget met | inputs and outputs met at ss; **clock pins** 0.23 to 0.35 ns late, **hit_data hold** -0.08 to -0.13 ns at ff | budget check |
| Clock pin slew at tt | at most 150 ps | partition 103.2 ps; top 130.5 ps | sign-off |
| Hold buffers | under 8% of cell area | partition 1.19%; top 0.61% | layout targets |
| Partition utilization | 45% to 55% routed, about 2:1 | 50.5% of the 871.24 x 437.92 um core; die 891.48 x 459.68 um, 1.939:1 | layout targets |
| Partition die area | 380,000 to 440,000 um2 | 409,796 um2 | sign-off |
| Top die | at most 4,600,000 um2, 1.0:1 to 1.2:1 | 2055.28 x 2034.56 um, 4,181,590 um2, 1.010:1 | sign-off, layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.010%; top 0.047% | sign-off |
| DRC, LVS | clean | both levels 0 and clean | sign-off |
| Antenna, slew | none | partition none; top **6 nets, 3 slew pins** before its ECO | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **OPEN** (only the locked outline goal, which the tool cannot evaluate); top **FAIL** before its ECO | sign-off |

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

Top (closure pass, flow of commit 9e19d08): **not signed off**. Floorplan,
placement with every net over 400 um buffered, the planned clock tree, global
and detailed routing are done; the ECO on the extracted layout had not
finished when this was committed. The routed layout before it fails sign-off
on 6 antenna nets and 3 slew pins, which the ECO is there to repair, and the
flat timing across both levels shows the partition clock branch 0.23 to
0.35 ns late (skew 1.007 ns at ss, a flat hold miss of 0.006 ns at ff and the
partition clock-pin and hit hold budgets missed), which the ECO's alignment on
the extracted layout is meant to take up. That alignment moves whole
groups only, and the top's own registers spread 0.624 ns at ss once
extracted, against 0.285 ns at the tree stage, because the tree's middle
nets extract a fifth to a third off their placement estimates, both ways
(record "Closure pass"). The ECO, run again on the routed layout, had not
finished after more than four and a half hours: its diode-pile split
brought 67 new antenna nets and a detailed route from 5,825 violations.
Every miss stands in
`signoff/pending` with its figure. Expected open in any case: `levels`, since
the partition's run is OPEN on the tool row, and the same unreadable outline
goal at the top.

Hand-off tooling is in place but has not run on final layouts: `make handoff`
(GDS, LEF, Liberty per corner, both netlists, signed-off SPEF per corner, SDC
per mode), `make check-handoff` with its bad input, `make handoff-manifest`,
and `make flat-report` (flat timing record and SRAM and partition-output risk
analysis). The integration notes ("Integration notes" in `doc/`) give the
pins, clock plan, budgets, power, scan, resets and rebuild steps; their
timing, budget and power figures are those of the closure pass with the top
before its ECO, and the SRAM risk analysis is still to be made from the
final layouts. Release 1.0 is not made.

A `make signoff` from a fresh clone of commit 3670f0d with an empty `build/`
(record "Rebuild from a clean checkout" in `runs/`) rebuilt the partition and
signed it off with every figure equal to the recorded run (SIGNOFF OPEN on
the same tool row), and routed the top to a database identical to the working
build's; it was stopped inside the top's ECO, which on this layout runs for
more than four hours, so the whole run's time and the top's verdict from a
clean checkout are not known.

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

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

Status: in development, **not signed off**. See "Targets" and "Open items".

<img src="runs/csv_top_place.png" width="300" alt="Placed top level">

## Targets

Figures come from the runs named in each row, recorded in `runs/`. Trial
placement is commit d04f9e4 (RTL of bbdd0c3); the bench figures are from
`signoff run --only design,bench` on the commit that carries this table. Slack
before the clock tree is with ideal clocks and placement parasitics, and rests
on the SRAM's typical-only view, so it is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup, ss_100C_1v60, func | WNS >= 0 | partition +0.145 ns, top +1.864 ns (placed, ideal clocks) | trial placement |
| Setup, ss_100C_1v60, shift | WNS >= 0 | partition +17.37 ns, top +15.61 ns (placed) | trial placement |
| Hold, ff_n40C_1v95, both modes | WNS >= 0 | not measured; needs the clock tree | |
| Insertion delay | at most 6.0 ns | not measured; needs the clock tree | |
| Skew across both levels | at most 0.8 ns | not measured | |
| Hold buffers | under 8% of cell area | not measured | |
| Partition utilization | 50%, about 2:1 | 50.3%, core 806.84 x 405.28 um | trial placement |
| Die aspect | 1:1 to 1.2:1 | 1.012:1, 1990.88 x 1966.56 um | trial placement |
| Channels between partitions | at most 40 um | 38.08 um | trial placement |
| Static IR drop | 1.0% partition, 2.0% top | not measured; needs routing | |
| Sign-off | SIGNOFF PASS at both levels | not run whole; function checks pass | CI |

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
| `make signoff` | `flow`, then `signoff run` of the partition and the top, then the project's own checks |
| `make checks` | four-state reset simulation and scan shift simulation |
| `make targets` | flat timing across both levels, insertion delay, skew, hold-buffer share, outline and channels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |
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
| `doc/` | specification, interface, review |
| `runs/` | run table and run records |

## Status

Closed: specification, interface and review table; reference model and
generated cases; RTL of both levels at full size (`MAX_CLUSTERS` = 3); the
self-checking testbench (12 runs, cycle-exact against the model); constraints
by mode and level; synthesis, floorplan, power grid, scan flop replacement and
placement of both levels with timing met at the slow corner before the clock
tree.

Open: scan stitching, clock trees, routing, GDS and the whole sign-off run at
both levels; the project's scan shift simulation and four-state simulation;
flat timing across both levels; coverage in CI (it passes today but joins CI
at RTL freeze). Items that the sign-off runs already show as failing stand in
`tb/pending` and `signoff/pending`.

The locked planned sizes (`cells` in the limits) are 34,000 for the partition
and 30,000 for the top, twice the requirements' estimates of 17,000 and 15,000;
the size check is therefore looser than the estimates, and the sizing record
compares the counts with the estimates instead.

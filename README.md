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

<img src="runs/csv_top_route.png" width="300" alt="Routed top level">

## Targets

Partition figures come from its whole sign-off run recorded with the flow of
commit 203b9e7 (layout made again by that flow, byte for byte the same views;
record in `runs/partition_signoff.rst`, figures in `runs/signoff.csv`). Top
figures come from the top's whole sign-off run recorded with the flow of commit eed446c on those views (record in `runs/top_signoff.rst`); insertion and skew from the project's flat timing of both levels on the two runs' netlists and parasitics (`make targets`). Figures through the SRAMs rest on their typical-only view
and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup, ss_100C_1v60, func | WNS >= 0 | partition **-0.011 ns** (3 endpoints); top +1.519 ns; flat +1.408 ns | sign-off |
| Setup, ss_100C_1v60, shift | WNS >= 0 | partition +17.74 ns; top +14.86 ns; flat +12.18 ns | sign-off |
| Hold, ff_n40C_1v95, both modes | WNS >= 0 | partition +0.069 ns; top +0.012 ns (but **-0.011 ns** at tt, one endpoint); flat +0.012 ns | sign-off |
| Insertion delay | at most 6.0 ns | 5.57 ns worst at ss (top register), SRAM clk0 4.94 to 5.21 ns, partition registers 4.79 to 5.28 ns; 2.03 ns worst at ff | flat timing |
| Skew across both levels | at most 0.8 ns | **0.870 ns** at ss (within the top's own registers; partitions 4.79 to 5.28 ns), 0.303 ns at ff | flat timing |
| Hold buffers | under 8% of cell area | partition 1.16%, top 1.30% | layout targets |
| Partition utilization | 50%, about 2:1 | **58.7%** of the core after routing, 806.84 x 405.28 um; die 1.937:1 | layout targets |
| Die aspect | 1:1 to 1.2:1 | 1.012:1, 1990.88 x 1966.56 um | layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.012%; top 0.048% | sign-off |
| DRC, LVS | clean | partition 0 and clean; top 0 and clean | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **OPEN** (setup only); top **FAIL** (one tt hold miss; antenna, slew, clock slew and levels open) | sign-off |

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
| `make pictures` | pictures of both routed levels in `runs/` (`flow/picture.py`) |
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

The design is **not signed off**. RTL freeze is at commit bbdd0c3; no RTL
changed since.

Closed: specification, interface note, budgets and review table; reference
model and generated cases; RTL of both levels at full size (`MAX_CLUSTERS` = 3);
the self-checking testbench (12 runs, cycle-exact against the model, 100% of
lines and branches, all drawn mutants of the first draw caught); constraints by
mode and level; synthesis, floorplan, power grid, scan, clock trees, routing,
an ECO stage on the extracted routed layout, and GDS of both levels; whole
sign-off runs of both levels, recorded; the four-state reset simulation on the
RTL and on the final netlists; the scan shift and capture simulation on the
final netlists of both levels (13 chains, 10,657 flops at the top); flat
timing, insertion delay and skew across both levels in both modes at ss and
ff; hold-buffer share, outline, channels; hand-off targets; CI.

Partition: SIGNOFF OPEN, one open item: setup at ss misses by 0.011 ns on 3
of 4,401 endpoints in the 12-word mask read select behind `cfg_mask_addr`
(four layouts tried; the input budget may not shrink, see `signoff/pending`).
Antenna, electrical, clocks, DRC, LVS and IR drop pass.

Top: SIGNOFF FAIL on one hold miss at tt (-0.011 ns, a scan input; the flow
repairs hold at ss and ff only), with these open in `signoff/pending`: 2
antenna nets; 171 slew pins at ss behind buffers that replaced piles of
antenna diodes, and one capacitance pin; clock slew of 415 ps at tt on leaf
nets that reach the stub delay line (limit 150 ps); and the partition's OPEN.

Project checks open: skew across both levels 0.870 ns at ss (limit 0.8), set
by the top's own tree; the partition's routed utilization 58.7% (target 50%).

Not done: the stitch that should keep each synchronizer's stages together (the
name match misses escaped names; no chain ends on a first stage). Two mutants
of the second draw (`--seed 2`) survive, the resets of `u_axi_slave.pending`
and `u_mask.active_lower`, which no port-level test can reach.

The locked planned sizes (`cells` in the limits) are 34,000 for the partition
and 30,000 for the top, twice the requirements' estimates of 17,000 and 15,000;
the size check is therefore looser than the estimates, and the sizing record
compares the counts with the estimates instead.

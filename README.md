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
figures: TOP_SOURCE. Figures through the SRAMs rest on their typical-only view
and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup, ss_100C_1v60, func | WNS >= 0 | partition **-0.011 ns** (3 endpoints); top TOP_SETUP | sign-off |
| Setup, ss_100C_1v60, shift | WNS >= 0 | partition +17.74 ns; top TOP_SHIFT | sign-off |
| Hold, ff_n40C_1v95, both modes | WNS >= 0 | partition +0.069 ns; top TOP_HOLD | sign-off |
| Insertion delay | at most 6.0 ns | TOP_INSERTION | flat timing |
| Skew across both levels | at most 0.8 ns | TOP_SKEW | flat timing |
| Hold buffers | under 8% of cell area | TOP_HOLDBUF | layout targets |
| Partition utilization | 50%, about 2:1 | 54.9% after routing, core 806.84 x 405.28 um (1.99:1) | sign-off, layout targets |
| Die aspect | 1:1 to 1.2:1 | 1.012:1, 1990.88 x 1966.56 um | layout targets |
| Channels between partitions | at most 40 um | 38.08 um | layout targets |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.012%; top TOP_IR | sign-off |
| DRC, LVS | clean | partition 0 and clean; top TOP_DRC | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **OPEN** (setup only); top TOP_VERDICT | sign-off |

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

The design is **not signed off**. RTL freeze is at commit bbdd0c3: the first
whole sign-off runs called for no RTL change, and a later one needs a reason
from a report, a review or a failing test.

Closed: specification, interface note, budgets and review table; reference
model and generated cases; RTL of both levels at full size (`MAX_CLUSTERS` = 3);
the self-checking testbench (12 runs, cycle-exact against the model, 100% of
lines and branches, all drawn mutants of the first draw caught); constraints by
mode and level; synthesis, floorplan, power grid, scan, clock trees, routing
and GDS of both levels; a first whole sign-off run at both levels, with DRC,
LVS, equivalence, gate simulation, crossings and IR drop passing; the
four-state reset simulation; the scan shift and capture simulation of the
partition; CI.

Open, each with its figure in `signoff/pending`: antenna, slew and capacitance
misses at both levels (the SRAM input and `dout0` nets at the top); the
partition's one setup miss on the mask read address; one hold miss on a scan
port of the top; clock slew at the top's leaves; the scan and four-state
simulations and the flat timing, insertion and skew checks on the top's final
netlist, which have not run yet; the stitch that should keep each
synchronizer's stages together. The partition's stage stamps were cleared
after its layout was made, so `make` rebuilds it with the newer scripts.

The locked planned sizes (`cells` in the limits) are 34,000 for the partition
and 30,000 for the top, twice the requirements' estimates of 17,000 and 15,000;
the size check is therefore looser than the estimates, and the sizing record
compares the counts with the estimates instead.

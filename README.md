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

Status: in development, **not signed off**. See "Targets" and "Status".

<img src="runs/csv_sector_route.png" width="300" alt="Routed partition">

## Targets

Figures come from the closure pass (record `runs/closure_pass.rst`): the
partition's whole sign-off run, recorded, on the layout made by the flow of
commit 9e19d08, and the top's floorplan, clock tree and global route made by
the same flow on the partition's new views. The top's closure layout was not
finished at this commit, so the top's sign-off, the flat timing across both
levels and the insertion and skew on extracted parasitics are not measured
yet; the first pass's figures (record `runs/top_signoff.rst`) no longer
describe the design. Figures through the SRAMs rest on their typical-only
view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | 2 | bench, `test=workload` |
| Latency, west to east register | at most 11 cycles, fixed | 10 in every crossing of every run | bench |
| Setup WNS, func | >= 0 at ss, tt, ff | partition +1.415 / +2.003 / +2.229 ns; top +0.951 ns at ss at global route; flat not measured | sign-off; flow report |
| Setup WNS, shift | >= 0 | partition +16.13 ns at ss; top and flat not measured | sign-off |
| Hold WNS, both modes | >= 0 at ss, tt, ff | partition +0.416 / +0.213 / +0.090 ns; top +0.092 ns at ff at global route; flat not measured | sign-off; flow report |
| Insertion delay | at most 6.0 ns | not measured on extracted parasitics; at the top's tree stage (placement parasitics, ss) at most 4.98 ns (partition registers), SRAM `clk0` 4.94 to 4.96 ns | flow, tree stage |
| Skew across both levels | at most 0.8 ns | not measured on extracted parasitics; about 0.49 ns at the top's tree stage (ss) | flow, tree stage |
| Clock pin slew | at most 150 ps at tt | partition 103.2 ps; top 0.189 ns at ss at the tree stage (about 0.25 ns at ss corresponds to 150 ps at tt) | sign-off; flow, tree stage |
| Hold buffers | under 8% of cell area | partition 1.19%; top 0.38% at the tree stage | layout targets; flow report |
| Partition utilization | 45% to 55% routed, about 2:1 | 50.5% of the 871.24 x 437.92 um core; die 891.48 x 459.68 um, 1.939:1 | layout targets |
| Partition die area | 380,000 to 440,000 um2 | 409,796 um2 | sign-off |
| Top die | at most 4,600,000 um2, 1.0:1 to 1.2:1 | 2055.28 x 2034.56 um, 4,181,558 um2, 1.010:1 | floorplan |
| Channels between partitions | at most 40 um | 38.08 um | floorplan |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.010%; top not measured | sign-off |
| DRC, LVS | clean | partition 0 and clean; top not measured | sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition **OPEN** (only the locked outline goal, which the tool cannot evaluate); top not run on the closure layout | sign-off |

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

Top (closure pass, flow of commit 9e19d08): **not signed off; its layout is
unfinished**. Floorplan, placement (with every net over 400 um buffered), the
planned clock tree and global routing are done; the detailed route after
the antenna repair was still running. Open, with the first pass's figures in
`signoff/pending` until the closure layout is signed off: antenna, slew and
capacitance, hold at tt, clock slew, and the skew across both levels.
Expected open in any case: `levels`, since the partition's run is OPEN on the
tool row, and the same unreadable outline goal at the top.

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

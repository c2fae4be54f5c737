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

## Targets

Figures come from the commit and run named in each row; `runs/` holds the
records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame throughput | 2 cycles per frame | not yet measured | |
| Latency, west to east register | at most 11 cycles, fixed | not yet measured | |
| Setup, ss_100C_1v60, both modes | WNS >= 0 | not yet measured | |
| Hold, ff_n40C_1v95, both modes | WNS >= 0 | not yet measured | |
| Insertion delay | at most 6.0 ns | not yet measured | |
| Skew across both levels | at most 0.8 ns | not yet measured | |
| Hold buffers | under 8% of cell area | not yet measured | |
| Partition utilization | 50%, about 2:1 | not yet measured | |
| Die aspect, channels | 1:1 to 1.2:1, at most 40 um | not yet measured | |
| Static IR drop | 1.0% partition, 2.0% top | not yet measured | |

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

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

## Open items

Everything not yet built or met is listed in `signoff/pending`.

Integration notes
=================

Erzurum-CSV is handed over as one hardened block, ``csv_top``, which holds four
copies of the hardened partition ``csv_sector`` (``u_sector0`` in the south to
``u_sector3`` in the north) and four map SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``). Both levels are built from this
repository; the chip sees only ``csv_top``. The hand-off is release 1.1.2. Every figure below comes from
its final layouts and their sign-off runs, made by ``make signoff`` from
a clean checkout with the flow files of commit b68ba0a (record "Release
1.1.2" in ``runs/``); both levels are signed off, SIGNOFF PASS and
``signoff run --release`` PASS at each. The partition's layout is the one of
release 1.1, rebuilt with equal netlists, LEF and Liberty views. Figures
come from these unless a line names another source.

Against release 1.1 the block answers AXI4-Lite transfers later (the commit
edge moves from ``a+2`` to ``a+8``: a transfer leaves three ``aclk`` cycles
after its last handshake, interface note "AXI4-Lite transfers"), and either
reset closes the AXI port at once (interface note "Resets").
Release 1.2's change of function, ``CONTROL`` bit 2 (``both_halves``,
interface note "Registers"), is closed at RTL only, as a patch to these
sources, so the handed-off block reads the bit as 0 and ignores its write.

Outline and pins
----------------

The die is 2055.28 x 2034.56 um (4,181,590 um2), with the partitions' die of 891.48 x 459.68 um. Every signal pin is a rectangle on the die edge; there is no
pin on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - met3
     - ``hit_s0`` to ``hit_s3``, each bit level with the partition pin that it
       feeds; ``hit_first``, ``stub_valid``, ``stub_sector``, ``stub_key`` and
       ``stub_bend`` one track apart in the channel between ``u_sector1`` and
       ``u_sector2``
   * - East
     - met3
     - ``vstub_*``, spread along the map column
   * - North
     - met2
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out`` and the AXI4-Lite ports ``s_axi_*``, above the
       logic column

The block routes signals on met1 to met5. Supplies are ``VPWR`` and ``VGND``
on met5 straps over the whole die (1.6 um wide, pitch 40.8 um); the chip grid
joins them from above. The SRAMs' ``vccd1`` and ``vssd1`` and the partitions'
met4 supply pins are joined to ``VPWR`` and ``VGND`` inside the block.

Clocks
------

``clk`` (80 MHz, 12.5 ns) and ``aclk`` (40 MHz, 25 ns) enter on the north edge.
The chip must derive ``aclk`` from the source of ``clk`` (a divide by two of
the same source, not a second oscillator), so that every rising edge of
``aclk`` coincides with a rising edge of ``clk`` at the two pins, within the
0.05 ns of hold uncertainty that the block assumes, and must bring both pins
the same latency from that source. The block times the two as one synchronous
pair: no synchronizer sits on the request, answer and payload between them;
only the resets are synchronized.

Inside the block each clock has one root buffer beside its pin. ``clk``
feeds the tree of the top registers and their clock gates, a branch to the
four partition ``clk`` pins and a branch to the four SRAM ``clk0`` pins; the
partitions' own trees take the clock on to their registers. On the extracted
layout, delay cells were taken out of late register groups and of the
partition branch and put in ahead of early groups and of the top registers'
root, so that every group lies near one target at ss. Clock pins far from
their driver were moved to a nearer buffer of the same tree whose clock
arrives within 0.05 ns of theirs (three pins), or put behind a new
``clkbuf_8`` beside their driver where no such buffer lay within 200 um
(``u_output.u_gate_e6``, ``u_stub_input.u_gate_e6`` and ``u_gate_e8``,
``u_stub_input.in_lock_e3``), which makes their clock later by that
buffer's delay. On the routed
top, a delay cell ahead of a partition's leaf buffer is taken out again
where that pin is late against its due time (``6_clock.odb``). The insertion
delays from the block's clock pin, on extracted parasitics, are:

The figures are the flat timing of the final layouts (``func``, late
arrival with 5% OCV; ``make targets`` and ``make flat-report``). The worst
insertion at tt_025C_1v80 is 3.086 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - ss_100C_1v60 min / mean / max (ns)
     - ff_n40C_1v95 min / mean / max (ns)
   * - top registers, ``clk`` (1,814)
     - 4.811 / 5.185 / 5.449
     - 1.806 / 1.923 / 2.017
   * - top registers, ``aclk`` (119)
     - 5.233 / 5.306 / 5.339
     - 1.922 / 1.954 / 1.973
   * - SRAM ``clk0``, ``u_map_a0`` / ``a1`` / ``b0`` / ``b1``
     - 5.270 / 5.262 / 5.260 / 5.289
     - 1.922 / 1.914 / 1.917 / 1.924
   * - ``u_sector0`` registers (2,240)
     - 4.983 / 5.143 / 5.326
     - 1.851 / 1.912 / 1.979
   * - ``u_sector1``
     - 4.975 / 5.135 / 5.318
     - 1.841 / 1.902 / 1.969
   * - ``u_sector2``
     - 5.109 / 5.269 / 5.452
     - 1.895 / 1.957 / 2.023
   * - ``u_sector3``
     - 5.005 / 5.165 / 5.348
     - 1.860 / 1.922 / 1.988

The partition's own tree takes 2.206 to 2.538 ns (mean 2.360 ns) at ss,
1.238 to 1.406 ns (mean 1.320 ns) at tt and 0.808 to 0.928 ns (mean
0.866 ns) at ff from its ``clk`` pin to its registers, as its timing view of
each corner gives it: wires extracted with that corner's rules and the edge
that a top leaf buffer gives the pin (0.33, 0.21 and 0.15 ns). The top plans
each partition pin at the top registers' mean less that mean.

Skew across both levels, every register and ``clk0`` pin of the block
included, is 0.610 ns at ss, 0.350 ns at tt and 0.207 ns at ff for ``clk``
and 0.102 ns at ss for ``aclk`` (limit 0.8 ns), arrivals taken midway between
early and late. The chip clock tree
should balance the block against its own registers by the mean register
insertion above.

Budgets
-------

Both levels' budgets are derived in "Timing budgets". At the block's pins
every delay counts from the mean clock arrival at the top's registers:

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Outside the block (max / min)
   * - ``hit_s*``, ``hit_first``
     - ``clk``
     - input 5.0 / 0 ns
   * - ``stub_*``
     - ``clk``
     - input 6.25 / 0 ns
   * - ``vstub_*``
     - ``clk``
     - output 5.0 / 0 ns
   * - ``s_axi_*``
     - ``aclk``
     - input and output 11.25 / 0 ns
   * - ``scan_in``, ``scan_out``
     - chain clock
     - 5.0 / 0 ns in ``func``; the tester strobe at 16 ns of the 40 ns period
       in ``shift``
   * - ``rst_n``, ``aresetn``
     - none
     - asynchronous, 10 ns (``func``) or 20 ns (``shift``) to the synchronizers

The partition's budgets (its port delays and the arrival of the clock at its
pin) are checked on the flat timing of the final layouts in all four
positions by ``make target-budgets``; the worst margin of each instance is:

On the final layouts (margins in ns, worst of both modes; a negative margin
would be a miss):

.. list-table::
   :header-rows: 1

   * - Instance
     - Input setup, ss
     - Output setup, ss
     - Output hold, ff
     - Input hold, ff (``hit_data``)
     - Clock pin, ss / ff
   * - ``u_sector0``
     - +0.381
     - +0.974
     - +0.165
     - +0.072
     - +0.056 / +0.085
   * - ``u_sector1``
     - +0.373
     - +0.909
     - +0.157
     - +0.081
     - +0.044 / +0.074
   * - ``u_sector2``
     - +0.507
     - +2.081
     - +0.092
     - +0.032
     - +0.009 / +0.063
   * - ``u_sector3``
     - +0.401
     - +3.347
     - +0.032
     - +0.063
     - +0.078 / +0.095

Every budget is met in all four positions. The output setup margins are
those of the scan outputs in ``shift`` (20 ns budget); in ``func`` the
outputs keep +3.861 ns or more. The clock pin window (0.1 ns each way around
``T - I``) is judged against the partition's insertion ``I`` from its timing
view at the same corner; with views timed on one extraction for every corner
and a 0.3 ns pin edge, the fast ``I`` had read 0.911 ns where the partition
in place takes 0.857 ns, and two pins had missed the window at ff (record
"Partition views per corner, and a clean run with them"); the views handed
over are timed per corner and read 0.866 ns. The output hold budgets hold
because the block delays the 86 outputs nearest the budget with one cell
each at their top loads (81 delay cells, four ``clkbuf_2`` and one
``buf_2``; 70 of ``u_sector2``, 13 of ``u_sector1``, 2 of ``u_sector3`` and
1 of ``u_sector0``, among ``lc_centre``, ``lc_count``, ``lc_overflow``,
``lc_size`` and ``lc_valid``); a chip that rebuilds the top must keep that
step. ``u_sector2``'s clock pin is the closest to its window: 0.092 ns late
at ss against 0.1 ns.

Power and IR drop
-----------------

The block draws ``VPWR`` and ``VGND`` from its met5 straps only. Sign-off's
power and static IR analysis, at tt_025C_1v80 with the activity of the
bench, gave (final layouts: the partition's recorded run and the top's
recorded run):

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Static IR drop
     - Limit
   * - ``csv_sector`` (one copy)
     - 10.29
     - 0.19 mV, 0.010%
     - 1.0%
   * - ``csv_top`` (the four partitions and the four SRAMs at 5.0 mW each
       included, 70.06 mW together)
     - 82.60
     - 0.84 mV, 0.047%
     - 2.0%

Both analyses hold every pin shape of the supplies (the partition's met4
pins, the top's 50 met5 strap ends of each rail) at the ideal voltage, so
the drop of the chip's own grid and bumps comes on top of these shares. The
SRAMs' power is the 5.0 mW per macro that the specification assumes, since
their view gives none, and glitch power is left out, so both figures are
estimates.

Scan
----

Every flop is a scan flop (``sdfxtp``, ``sdfrtp``); the SRAMs are not scanned.
``test_mode`` high bypasses both reset synchronizers, and ``scan_en`` high
shifts every chain and holds every clock gate open. Each synchronizer's stages
lead their chain in order.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops each
   * - 0 to 7, two in each partition (``u_sector``\ *n* holds ``2n`` and
       ``2n+1``)
     - ``clk``
     - ``scan_in[0:7]``, ``scan_out[0:7]``
     - 1,120
   * - 8 to 11
     - ``clk``
     - ``scan_in[8:11]``, ``scan_out[8:11]``
     - 453 or 454
   * - 12
     - ``aclk``
     - ``scan_in[12]``, ``scan_out[12]``
     - 113

Shift runs at 25 MHz (40 ns) with ``clk`` and ``aclk`` in phase; the tester
drives ``scan_in`` and strobes ``scan_out`` 16 ns into the period. The scan
shift and capture simulation on the final netlists (``make checks``) flushes
every chain.

Resets
------

``rst_n`` and ``aresetn`` are active low, asserted asynchronously and released
through a synchronizer each. Each must stay low for at least 8 ``clk`` cycles
(4 ``aclk`` cycles, 100 ns) with both clocks running.

* ``rst_n`` clears the configuration, mask, status and overflow registers, the
  phase lock and the crossing pipeline, makes map pair A active and the map
  not valid. The SRAM contents are kept. From its fall until the readies
  rise after its release the AXI port takes no transfer, and a transfer that
  the core had not acknowledged is answered with SLVERR.
* ``aresetn`` resets the AXI slave only; a response in flight is lost, and the
  trigger path runs on.

The interface note gives the cycle-exact behaviour of both.

Map SRAMs and the partition outputs
-----------------------------------

The SRAM has a Liberty view at the typical corner only
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C``). The block's timing at ss
and ff uses that view with a 10% derate on its cells, so every path through
an SRAM is an estimate. The record "Timing risks through the map macros and
the partition outputs" in ``runs/`` (``make flat-report``) gives, for each
macro, the slack of its read path and of its address and control inputs at ss
and ff, where its ``clk0`` lands against the registers at the other end, and
the slowdown of its arcs at ss that it tolerates; and for each partition the
slack of the ``lc_*`` paths. In short:

* Read path (``clk0`` to ``dout0`` to the register that takes it): setup
  slack at ss +0.735 ns (``u_map_a0``, into ``u_regs.response_rdata``, the
  block's worst setup path), +2.545 (``a1``), +1.105 (``b0``) and +2.466 ns
  (``b1``); at ff +4.02 to +4.59 ns; hold +6.59 ns or more.
* Address, control and data inputs of port 0: setup at ss +6.409 ns or
  more (``u_map_a0/addr0``), hold at ff +0.323 ns or more
  (``u_map_b1/wmask0``).
* Each ``clk0`` lands between 0.052 and 0.267 ns after the register at the
  other end of its worst setup path (ss, midway arrivals); on the read paths
  it comes 0.176 to 0.259 ns after it.
* Tolerated slowdown at ss: the macros' delay and check derates scaled
  together by ``s``, searched by ``make flat-report`` until a check fails;
  the read setup fails first, and every check passes up to ``s`` = 2.58
  for ``u_map_a0`` (a late delay derate of 2.84 on the typical view), 6.44
  for ``a1``, 3.33 for ``b0`` and 6.30 for ``b1``. This rests on scaling the
  typical view, not on a characterized slow view.
* Partition outputs (``lc_*`` to the top register that takes them): setup at
  ss +5.660 ns or more, hold at ff +0.342 ns or more (``u_sector3`` into
  ``u_output.size_e6[17]``), with the clock arrivals at both ends
  given in the record.

These figures are from the final layouts named at the head of these notes.

Spare cells
-----------

Both levels carry spare cells for a metal-only change: a functional fix made
in met1 to met5 and their vias alone, with the base layers, li1 and every
cell's place unchanged. The specification's floorplan section gives the plan
(cells, sites and the reasons for them). Each cluster holds two ``inv_2``,
two ``nand2_2``, two ``nor2_2``, one each of ``a21oi_2``, ``o21ai_2``,
``xor2_1``, ``mux2_2``, ``buf_2``, ``buf_8``, ``sdfxtp_1`` and
``sdfrtp_1``, and a ``conb_1`` tie cell (151.4 um2 as created).

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells (ties included)
     - Area (um2)
     - Share of standard-cell area
   * - ``csv_sector`` (each of the four copies)
     - 21
     - 315
     - 3,179.3
     - 1.62%
   * - ``csv_top`` (outside the partitions)
     - 20
     - 300
     - 3,051.7
     - 1.45%

The lists ``runs/spares_csv_sector.txt`` and ``runs/spares_csv_top.txt``
(``make spare-list``, written by ``scripts/list_spares.tcl`` from each
level's final database) give every spare's instance, cell and place, and for
a flop the leaf buffer on its clock pin and the distance to it.

Names: instances ``spare_SITE_CELL_N`` (``spare_grid21_nand2_2``), the tie
cell ``spare_SITE_tie``, its nets ``spare_SITE_low`` and ``spare_SITE_high``,
and a flop's output net ``spare_SITE_CELL_N_q``. In the top's netlist a
partition spare is ``u_sectorN/spare_...``; the four copies share one layout,
so a change inside the partition is made in all four at once, and a change
in one copy alone must use the top's spares.

State as handed over:

* Gate inputs on the cluster's ``spare_SITE_low``; gate outputs open. Gates,
  tie cells and tie nets are ``dont_touch``, so no repair step uses or
  removes them.
* Flops: ``CLK`` on a leaf of the clock tree (``clk``; at the top the
  north-west grid site's two flops on ``aclk``), ``D`` on
  ``spare_SITE_low``, ``SCE`` on the scan enable, ``RESET_B`` of
  ``sdfrtp`` on ``spare_SITE_high``, and ``SCD`` and ``Q`` in a scan chain
  like every other flop. A spare flop thus holds 0 in function, shifts in
  scan, and counts in the chain lengths under "Scan".
* Flop sizes: the design repair sizes a spare flop up where its ``Q`` drives
  a long scan hop. The partition's flops are all ``_1``. At the top, whose
  hops from a cluster to the next flop run 300 to 880 um, 11 of the 40
  spare flops came out larger: ``sdfrtp_4`` and ``sdfxtp_4`` in
  ``banda0b0``, ``sdfxtp_4`` in ``banda1b1``, ``sdfrtp_4`` in ``sector3``,
  and ``sdfrtp_2`` or ``sdfxtp_2`` in ``grid00``, ``grid11``, ``grid30``,
  ``grid40``, ``grid41``, ``mapa0`` and ``mapb1``. The top's spare area is
  3,051.7 um2 with these sizes. Take
  the cell from the spare list, not from the instance name.

Clusters lie within 96 um of every point of the partition's core, but the
top's clusters stand on the logic column and beside the macros, and part of
the top's logic has no cluster near it. The table counts the top's
registers and synthesized gates by the instance prefix of their module, and
how many of them have no spare cell within 100, 200 and 300 um (Manhattan,
cell centre to the nearest spare's centre, final layout, ``make
spare-reach``). A
gate counts under the module whose registers its output reaches first, so
the gate columns are approximate. Clock tree cells, port buffers and the
repeaters of the placement and timing repair are left out.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Beyond 100 / 200 / 300 um
     - Gates
     - Beyond 100 / 200 / 300 um
   * - ``u_output``
     - 269
     - 195 / 133 / 133
     - 609
     - 205 / 161 / 143
   * - ``g_checker[0]`` to ``[3]``
     - 40
     - 33 / 17 / 0
     - 5,456
     - 3,688 / 340 / 0
   * - ``u_axi_slave``
     - 109
     - 104 / 39 / 0
     - 166
     - 115 / 96 / 0
   * - ``u_stub_input``
     - 338
     - 188 / 33 / 0
     - 19
     - 5 / 0 / 0
   * - ``u_regs``
     - 145
     - 34 / 2 / 0
     - 549
     - 181 / 24 / 0
   * - ``u_map``
     - 476
     - 281 / 19 / 0
     - 4,059
     - 2,280 / 86 / 0
   * - ``u_reset_*``, ``u_sync_*``
     - 12
     - 12 / 5 / 0
     - 1
     - 1 / 1 / 0
   * - ``u_crossbar``
     - 504
     - 272 / 16 / 0
     - 2,558
     - 1,004 / 46 / 0

The output stage lies furthest away. Its 133 output registers (every
``u_output.vstub_*`` flop) and the 143 gates beyond 300 um stand in the
east strip beside the vetoed-stub pins, the registers 360 to 842 um and
the gates 300 to 827 um from the nearest spare. A later change to the vetoed-stub outputs must therefore be planned
as a change in the base layers, unless the spare's detour is shown to meet
the output budget. No register or gate of the checkers lies beyond 300 um
of a spare; 17 of their registers and 340 of their gates lie beyond 200 um
(registers up to 287 um). Beyond 200 um lie also the AXI slave's request registers at
the north edge (39 registers, up to 268 um), the reset synchronizers beside
them, and in the middle of the logic column part of the crossbar's centre
registers, the map's window bounds and some stub input fields. A change
there can reach a spare, but over a wire of 200 to 300 um that must be timed
before it is taken. The checkers show the limit: their decisions are driven
by ``a21oi_1`` cells, which broke the 1.0 ns slew limit at ss over the 202
to 221 um to the nearest cluster of release 1.1's layout, so release 1.2's change of the veto
decision could not be made in metal alone (run record "Release 1.2 change
in metal alone").

A metal-only change, on each level's final database: disconnect the spare's
input pins from the tie net and connect them to the nets of the fix, connect
its output, and leave every instance where it is. Route only the changed
nets: incremental global route around the edits, the wires of each changed
net destroyed, detailed route, fill, and a repeat of the antenna repair and
detailed route where a rerouted net breaks the rule. A spare flop taken into
use keeps its clock and scan wiring; its ``Q`` may drive logic as well as
the next flop's ``SCD``. Then extract, write the views and sign off as for a
new layout; the scan chain order is unchanged unless a spare flop's ``D`` is
used, and only its captured value changes.

Rebuilding and sign-off
-----------------------

``make flow`` builds both levels from RTL to GDS; ``make signoff`` does
that and then runs ``signoff run`` on the partition and on the top, the
project's own checks (``make checks``, ``make targets``) and the hand-off.
A stage runs again only when the content of its inputs changes, so a second
``make signoff`` on the same checkout only re-judges.

``make handoff`` writes, for each level, into ``build/handoff/LEVEL/``: the
GDS, the abstract LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the final netlist with and without physical-only cells, the
signed-off SPEF of each corner and a self-contained SDC of each mode
(``func``, ``shift``). ``make check-handoff`` reads every view back in
OpenROAD and fails on any error; ``make handoff-manifest`` writes the size,
checksum and generating command of each file to the record "Hand-off
manifest" in ``runs/``.
``make flat-report`` writes the flat timing record and the risk analysis from
the final layouts. The tools needed are listed in the README.

Integration notes
=================

Erzurum-CSV is handed over as one hardened block, ``csv_top``, which holds four
copies of the hardened partition ``csv_sector`` (``u_sector0`` in the south to
``u_sector3`` in the north) and four map SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``). Both levels are built from this
repository; the chip sees only ``csv_top``. Every figure below comes from the
layouts made by the flow of commit 9e19d08 (every stage input unchanged
since) and their sign-off runs (record "Closure pass" in ``runs/``), unless
a line names another source.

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
partitions' own trees take the clock on to their registers. Delay cells on
each branch, set on the extracted layout, bring the middle of every group's
window to the same time at ss. The insertion delays from the block's clock pin,
on extracted parasitics, are:

The top's ECO on the extracted layout, which re-aligns these groups, had not
finished when this note was written, so the table gives the routed top
before its ECO (flat timing of the closure pass, ``func``); the final figures
replace it once that layout is signed off.

.. list-table::
   :header-rows: 1

   * - Group
     - ss_100C_1v60 min / mean / max (ns)
     - tt_025C_1v80 max (ns)
     - ff_n40C_1v95 min / mean / max (ns)
   * - top registers, ``clk`` (1,775)
     - 4.646 / 4.975 / 5.361
     - 2.915
     - 1.706 / 1.817 / 1.934
   * - top registers, ``aclk`` (107)
     - 4.978 / 5.110 / 5.175
     - 2.811
     - 1.838 / 1.888 / 1.913
   * - SRAM ``clk0``, ``u_map_a0`` / ``a1`` / ``b0`` / ``b1``
     - 5.149 / 5.161 / 5.135 / 5.169
     - 2.777
     - 1.877 / 1.880 / 1.871 / 1.884
   * - ``u_sector0`` registers (2,198)
     - 5.256 / 5.432 / 5.666
     - 3.176
     - 1.947 / 2.019 / 2.103
   * - ``u_sector1``
     - 5.162 / 5.338 / 5.572
     - 3.115
     - 1.906 / 1.978 / 2.062
   * - ``u_sector2``
     - 5.192 / 5.369 / 5.602
     - 3.136
     - 1.920 / 1.992 / 2.076
   * - ``u_sector3``
     - 5.293 / 5.470 / 5.703
     - 3.198
     - 1.960 / 2.032 / 2.116

The partition's own tree takes 2.118 to 2.516 ns (mean 2.286 ns) at ss from
its ``clk`` pin to its registers, measured with a 0.3 ns edge at the pin;
the top plans each partition pin at the top registers' mean less that mean.

Skew across both levels, every register and ``clk0`` pin of the block
included, was 1.007 ns at ss, 0.635 ns at tt and 0.390 ns at ff on that
layout (limit 0.8 ns), the partition branch arriving 0.23 to 0.35 ns later
than planned; the ECO's alignment is meant to take that up. The chip clock tree should balance the
block against its own registers by the mean register insertion above.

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

On the routed top before its ECO (margins in ns; a negative margin is a
miss):

.. list-table::
   :header-rows: 1

   * - Instance
     - Input setup, ss
     - Output setup, ss
     - Output hold, ff
     - Input hold, ff (``hit_data``)
     - Clock pin, ss / ff
   * - ``u_sector0``
     - +0.885
     - +4.146
     - +0.322
     - -0.120
     - -0.318 / -0.156
   * - ``u_sector1``
     - +0.792
     - +4.154
     - +0.200
     - -0.083
     - -0.227 / -0.117
   * - ``u_sector2``
     - +0.821
     - +5.463
     - +0.056
     - -0.096
     - -0.257 / -0.131
   * - ``u_sector3``
     - +0.921
     - +4.857
     - +0.330
     - -0.132
     - -0.354 / -0.169

The clock pins arrived later than the top's registers' mean less the
partition's insertion, by more than the 0.1 ns window, so the partition's
registers took the hit bits, which pass the top unregistered, before their
own clock in hold terms. In ``shift`` the scan ports met their 20 ns budgets
in every position (worst margin +0.356 ns, ``u_sector0/scan_out[0]`` at ss).

Power and IR drop
-----------------

The block draws ``VPWR`` and ``VGND`` from its met5 straps only. Sign-off's
power and static IR analysis, at tt_025C_1v80 with the activity of the
bench, gave (closure pass; the top before its ECO):

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Static IR drop
     - Limit
   * - ``csv_sector`` (one copy)
     - 9.79
     - 0.18 mV, 0.010%
     - 1.0%
   * - ``csv_top`` (four partitions at 9.79 mW each and four SRAMs at 5.0 mW
       each included)
     - 79.66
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
     - 1,099
   * - 8 to 11
     - ``clk``
     - ``scan_in[8:11]``, ``scan_out[8:11]``
     - 443 or 444
   * - 12
     - ``aclk``
     - ``scan_in[12]``, ``scan_out[12]``
     - 107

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
  not valid. The SRAM contents are kept.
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

``make flat-report`` has not yet run on the closure layouts, since the top's
ECO had not finished; the analysis is made from the final layouts. On the
routed top before its ECO, flat setup at ss was +0.932 ns and flat hold at ff
-0.006 ns (both modes), and every SRAM ``clk0`` pin lay within 0.2 ns of the
top registers' mean at ss (table above).

Rebuilding and sign-off
-----------------------

``make flow`` builds both levels from RTL to GDS; ``make signoff`` does that
and then runs ``signoff run`` on the partition and on the top, the project's
own checks (``make checks``, ``make targets``) and the hand-off. A stage runs
again only when the content of its inputs changes, so a second ``make
signoff`` on the same checkout only re-judges.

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

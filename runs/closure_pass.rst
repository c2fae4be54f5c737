Closure pass
============

Both levels were built again from the RTL of commit 9131e12, whose one change
since the freeze registers the mask read address at the partition pin
(review row 18). The partition's layout was made by the flow of commit
9e19d08 (``make flow-sector``), its whole sign-off run recorded with
``signoff run signoff/csv_sector.toml --record``; the top followed on the
partition's new views.

Partition
---------

What changed and why:

* The read select of the 12 mask words missed setup at ss by 0.011 ns in the
  first pass. It now starts from a register at the ``cfg_mask_addr`` pins, and
  the read register's useful-skew hook is gone. Setup at ss after the tree
  went from +0.129 ns to +1.317 ns.
* The first pass routed at 58.7% of a core sized at 50% of the scan netlist.
  Area by origin on its routed database, from the scan netlist's
  143,349 um2 of logic: upsizing by repair +20,030 um2 (10,599 at placement,
  9,431 after global routing), taps 5,479, clock tree about 7,000, placement
  buffers 3,934, antenna diodes 3,801, hold buffers 2,222, port buffers 2,061.
  The core is now sized for that growth, 32% over the scan netlist.
* The ECO's second round repairs slew and capacitance only where the extracted
  layout breaks a limit: on this clean layout ``repair_design`` stopped there
  with RSZ-0074 on a net whose global route the incremental router had not
  rebuilt.

Verdict: SIGNOFF OPEN. 27 checks pass; the one open item is the locked
outline goal, whose formula names figures that no check measures (a 'tool:'
row in ``signoff/pending``); the project's outline target stands in and
passes.

Lines from the report::

    slack      39 of 39 items passed
    antenna    1 of 1 items passed
    electrical 13 of 13 items passed
    clocks     10 of 10 items passed
    drc        3 of 3 items passed
    lvs        9 of 9 items passed
    goals      error aspect_ratio: this run measured no figure width_um
    SIGNOFF OPEN csv_sector (not signed off): 27 passed; open: goals

Figures from ``report.json`` of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (ns)
     - +1.415
     - +2.003
     - +2.229
   * - Setup WNS, shift (ns)
     - +16.133
     - +17.762
     - +18.459
   * - Hold WNS, func (ns)
     - +0.416
     - +0.213
     - +0.090
   * - Hold WNS, shift (ns)
     - +0.416
     - +0.213
     - +0.090

Clock slew 103.2 ps at tt, port skew 0.220 ns, DRC 0, LVS clean, static IR
drop 0.010%, die 891.48 x 459.68 um (409,796 um2), core 871.24 x 437.92 um.
``make target-layout-sector``: hold buffers 229 (1.19% of the cell area),
utilization 50.5% of the core, outline 1.939:1. The partition's insertion at
its pin's slew (``.insertion`` files): 2.286 ns mean at ss (2.118 to 2.516),
1.334 at tt, 0.911 at ff.

Top
---

The top was built again on the partition's new views with the flow of
commit 9e19d08 (``make flow-top``), through detailed routing, which took
107 minutes: the first route was clean, and the antenna repair found 126 and
then 21 nets, each followed by a full route again. The ECO on the extracted
layout had been running for two hours at the stop, in its own antenna
rounds (9 nets, then 2), each a full route again with some stubborn tiles;
it had not reached its second round. The routed database before the ECO
(``6_route.odb``) was taken through the final stage and GDS in a scratch
copy of the repository and signed off whole there
(``signoff run signoff/csv_top.toml``, not recorded, lock not compared), and
``make -f flow/targets.mk target-flat target-budgets`` ran on that run and
the partition's recorded run.

What changed and why:

* Floorplan: the taller partitions (459.68 um) make the column 1952.96 um with
  channels of 38.08 um; the die is 2055.28 x 2034.56 um (4,181,590 um2,
  1.010:1), within the locked 4,600,000 um2 and 1.0 to 1.2.
* Long nets: the first pass's diode piles (up to 34 diodes on one net) broke
  the slew limit. Nets are now buffered at placement so that no wire between
  buffers runs longer than 400 um: 1,179 buffers on 1,056 nets. Antenna
  violations at global routing fell from 912 to 771, the diodes that five
  repair rounds added from 2,319 to 1,064, and 6 violations were left for the
  routed repair (12 in the first pass).
* Clock tree: the trials on the first pass's placement are in the run table.
  On this placement, after the tree stage (placement parasitics, ss): top
  ``clk`` registers 4.672 to 4.874 ns, ``aclk`` registers 4.765 to 4.956 ns,
  SRAM ``clk0`` 4.935 to 4.962 ns, partition pins 2.369 to 2.460 ns, and the
  slowest register clock pin 0.189 ns (first pass: 0.478 ns).
* Hold in the ECO is repaired with a 0.05 ns margin at the top (tt missed by
  0.011 ns after a 0.02 ns margin in the first pass).

Verdict of the routed layout before the ECO: SIGNOFF FAIL, with 23 checks
passing. Slack, clocks and electrical failed only because three pending rows
of the first pass no longer match anything (capacitance, tt hold, clock
slew), and record because the recorded figures are the first pass's. Open:
6 antenna nets and 3 slew pins, both on nets loaded by antenna diodes, which
the ECO exists to repair; levels and the outline goal as at the partition.

Lines from the report::

    antenna    6 nets break an antenna rule: lc_size[13] on met3 at wire9655/A
               (ratio 426.36, at most 400.00), net7461 on met2 at _17773_/B1
               (ratio 760.56), net7684 on met3 at u_sector1/cfg_mask_wdata[28]
               (ratio 809.21) and 3 more
    electrical slew/func/ss_100C_1v60: 3 pins over; worst place6570/A 1.135 ns
    slack      45 of 46 items passed
    clocks     16 of 17 items passed (clock slew 130.5 ps at tt)
    drc        3 of 3 items passed
    lvs        11 of 11 items passed
    SIGNOFF FAIL csv_top (not signed off): 23 passed; failed: slack, clocks,
    electrical, record; open: antenna, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (recorded)
     - Closure, before the ECO
   * - Setup WNS func ss / tt / ff (ns)
     - +1.519 / +3.507 / +4.210
     - +0.932 / +3.165 / +3.990
   * - Setup WNS shift ss (ns)
     - +14.86
     - +14.68
   * - Hold WNS ss / tt / ff (ns)
     - +0.021 / -0.011 / +0.012
     - +0.380 / +0.125 / +0.041
   * - Antenna nets
     - 2
     - 6
   * - Slew pins over 1.0 ns at ss
     - 171
     - 3
   * - Clock slew at tt (ps)
     - 415
     - 130.5
   * - Hold buffers
     - 1.30%
     - 0.61%
   * - IR drop
     - 0.048%
     - 0.047%

Flat timing across both levels before the top's ECO (``target-flat``):
setup +0.932 ns at ss, +3.165 at tt; hold +0.314 ns at ss, +0.026 at tt and
-0.006 ns at ff (TNS -0.009 ns); worst insertion 5.703 ns at ss (a
``u_sector3`` register), 3.198 ns at tt; skew of ``clk`` across both levels
1.007 ns at ss (``u_regs.map_wdata[8]`` at 4.425 ns to a ``u_sector3``
register at 5.432 ns) and 0.635 ns at tt, ``aclk`` 0.188 ns. The partition
budget check (``target-budgets``) passed every input and output budget at
ss in all four positions, and failed the clock pins (0.23 to 0.35 ns later
than ``T - I`` at ss, 0.12 to 0.17 ns at ff, window 0.1 ns) and the
``hit_data`` hold budget at ff (-0.08 to -0.13 ns), both from the late
partition branch.

Diagnosis: the partition branch (root, trunk, hub and leaf buffers to the
four partition pins) was padded on placement parasitics, and arrives
0.23 to 0.35 ns later once extracted. The ECO's first step aligns the
window midpoints of every group on the extracted layout; in the unfinished
ECO it moved them from 4.65 to 5.08 ns to 5.06 to 5.27 ns. The next pass
should pad the branches on global-route parasitics and keep the antenna
repair from routing the whole top again in each round.

The top's own register tree spreads too. ``scripts/clock_spread.tcl`` on the
routed top before its ECO (its final database and extracted parasitics, ss,
``func``) lists 1,882 register clock pins outside the partitions and clock
gates between 4.337 ns (``u_regs.map_wdata``, leaf ``clock_skew8830`` by the
north pin) and 4.961 ns (``u_crossbar``, leaf ``clock_skew8702``), a spread
of 0.624 ns, where the tree stage put them between 4.67 and 4.87 ns on
placement parasitics. The balancing at the tree stage thus rests on wire
estimates that the routed clock nets do not follow, for the top's own
groups as for the partition branch; the flat skew of 1.007 ns is the two
together. The same script on the tree stage's database with placement
parasitics gives 4.672 to 4.956 ns (0.285 ns), and on the global route's
database with parasitics from the global route 4.578 to 5.130 ns
(0.552 ns). Per leaf group, the extracted mean lies 0.124 ns (standard
deviation 0.087 ns) under the placement estimate and 0.107 ns (0.066 ns)
under the global route's; the largest errors are the groups of
``u_regs`` by the north pin (``clock_skew8828`` to ``clock_skew8834``),
0.33 ns earlier extracted than estimated at placement. They hang behind the
clock gate of ``u_regs`` (nets ``clknet_3_*_0_u_regs.clock_request``), and
the tree stage had padded them by about as much as the late
``u_crossbar`` group (0.22 then 0.13 ns, tree stage log), so the error lies
in the gated branch rather than in the padding. Balancing on the global
route's parasitics would see most of the spread; the gated branch's error
is the next question, before any further delay padding in the ECO.

The clock paths of the two ends, at ss, placement estimate against
extraction (``report_checks -format full_clock_expanded`` to their D pins):
the root net ``clk_root8652`` carries 0.262 pF estimated and 0.170 pF
extracted, common to both. Below it, the gated branch to
``u_regs.map_wdata[8]`` loses 0.06, 0.04, 0.04 and 0.04 ns at
``clkbuf_0_clk``, ``clkbuf_leaf_0_clk``, ``clkbuf_0_u_regs.clock_request``
and ``clkbuf_3_5_0_u_regs.clock_request``: the first follows the root's
slower estimated edge (0.406 against 0.278 ns), and the nets of the other
three extract 25 to 33% under their estimates. Meanwhile the branch to ``u_crossbar.own_centre[180]``
gains 0.07 and 0.08 ns at ``clkbuf_1_1_0_clk_regs`` and
``clkbuf_3_5_0_clk_regs``, whose nets extract 0.161 and 0.110 pF against
0.135 and 0.087 pF estimated (19 and 26% over). The estimate thus errs by
net, in both directions, by a fifth to a third of the capacitance of the
tree's middle levels.

The ECO of this layout was run again from the routed database with the same
flow. Its window alignment brought the group midpoints from 4.65 to 5.10 ns
to 4.98 to 5.15 ns in its first pass, and its second pass, with delay cells
of 0.15 to 0.26 ns each, left them at 5.06 to 5.27 ns. The routing of its
changes was slow: 54 minutes for the first round's 10 nets (a few tiles
holding the last violations, on two of eight threads), and in the second
round the 63 buffers that split diode piles brought 67 new antenna nets and
448 diodes, and a detailed route that began at 5,825 violations. The stage
ran for more than four and a half hours, and its layout had not been signed
off when this was recorded.

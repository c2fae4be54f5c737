Top ECO with two-way clock alignment
====================================

The routed top of the closure pass (``6_route.odb`` made by the flow of
commit 9e19d08; a clean-checkout rebuild of commit 3670f0d made a database
with the same MD5, ``4b6f5850...``) was taken through the ECO stage of the
flow of commit 73cee06 (the two-way clock alignment of commit 7248480 and the
partition-output hold step below), then the final stage, GDS and views
(``make -f flow/flow.mk build/csv_top/final.gds skew-top abstract-top``), and
signed off whole with ``signoff run signoff/csv_top.toml``. The layout of
commit 7248480, without the hold step, had been signed off whole with
``--record`` (which wrote ``runs/signoff.csv``) and again after the pending
rows that it cleared were dropped; its figures are given where they differ.
``make -f flow/targets.mk targets`` then ran on the final run and the
partition's recorded run. The partition is unchanged (flow of 9e19d08).

What changed and why
--------------------

The earlier ECO aligned whole clock groups by adding delay only. On this
layout the top's own register groups spread 0.624 ns at ss once extracted
(record "Closure pass"), and the partition branch came 0.39 ns after its due
time; aligning whole groups lifted every insertion, could not narrow the
spread, and its second pass overshot. Its second round split every diode
pile with a buffer, which made 67 antenna nets and a detailed route that had
not converged after five hours. The ECO's top hook (``flow/csv_top/eco_hook.tcl``)
now works both ways, on the extracted layout at ss:

* Register groups (the registers on one clock net) whose mean lies more than
  0.2 ns from ``T``, the mean over the top's ``clk`` registers, lose a delay
  cell of their own chain when late and get delay cells ahead of their
  buffer when early. Eight cells came out of four ``u_crossbar`` chains
  (0.165 to 0.185 ns each) and two cells went ahead of each of the seven
  ``u_regs`` groups behind its clock gate (+0.30 ns each).
* The partition branch lost the delay cell between the port and its root
  (``clock_delay9186``, 0.199 ns). It stayed 0.188 ns late, so the common
  target was raised to ``T'`` = 4.823 ns by one cell ahead of the top
  registers' root; the SRAM branch (4.831 ns) and the ``aclk`` registers
  (4.807 ns) were within 0.05 ns of it and kept their delay.
* The last cell of a pad is chosen from delay cells and clock buffers of
  every size, whichever ends nearest the target, and each group is padded
  once.
* A partition output whose top wire broke the slew limit
  (``u_sector1/scan_out[0]``, 1.04 ns at ss over 0.13 pF) and one near it
  (``u_sector1/lc_size[3]``, 0.906 ns) got a ``buf_6`` beside the partition
  pin: ``repair_design`` cannot size a partition pin and had not split the
  routed wire.
* The second round's diode-pile split is gone.
* Partition output hold budget (commit 73cee06): the first layout missed the
  output hold budget of ``u_sector2/lc_overflow[4]`` by 0.086 ns at ff (see
  below). The ECO now estimates each partition output's hold budget margin at
  the fast corner on its own extraction (reference: pin arrival plus the
  partition's mean insertion at ff, less 5%, plus the 0.05 ns hold
  uncertainty) and puts a ``dlygate4sd3_1`` at the centre of the loads of
  every output under 0.09 ns: 17 cells, all on ``u_sector2`` (9 ``lc_centre``,
  6 ``lc_overflow``, 2 ``lc_valid``).

From ``build/csv_top/reports/eco.txt`` (the ECO's own extraction, ss)::

    routed: slow setup wns 1.055 ns, hold wns 0.326 ns
    routed: fast setup wns 3.955 ns, hold wns 0.011 ns
    routed: 3 slew and 0 capacitance violations
    clock alignment, before: clk registers 4.337 to 4.961 ns (223 groups), T 4.633 ns
    clock alignment, before: u_sector0 pin 2.762 ns, registers 4.880 to 5.278 ns
    clock alignment, before: u_sector3 pin 2.786 ns, registers 4.904 to 5.302 ns
    clock alignment: clock_delay9186 taken out ahead of clk_partitions_root (0.199 ns), was 0.386 ns late, now 0.188 ns
    clock alignment: common target T' 4.823 ns, T 4.644 ns
    clock alignment: clk registers from 4.644 ns against 4.823 ns, 1 delay cells
    clock alignment: 24 delay cells added or taken out
    clock alignment, after: clk registers 4.601 to 4.986 ns (223 groups), T 4.791 ns
    clock alignment, after: u_sector1 pin 2.486 ns, registers 4.604 to 5.002 ns
    clock alignment, after: u_sector3 pin 2.587 ns, registers 4.705 to 5.103 ns
    17 delay cells on partition outputs for their hold budget
    first round: 58 cells new, resized or moved; 56 nets routed again
    after the first round: slow setup wns 1.246 ns, hold wns 0.264 ns
    after the first round: fast setup wns 4.017 ns, hold wns 0.023 ns
    after the first round: 0 slew and 0 capacitance violations
    second round: 5 cells new, resized or moved; 0 nets routed again
    after the ECO: slow setup wns 1.246 ns, hold wns 0.305 ns
    after the ECO: fast setup wns 4.017 ns, hold wns 0.052 ns

The first round added 24 hold buffers; its detailed route of 56 nets went
from 1,097 violations to 0 in about 25 minutes, and the antenna rounds added
50 and then 7 diodes, each followed by a route to 0 violations. The second
round added 5 hold buffers. The stage took 3,376 s (56 min); without the
hold step it took 2,610 s, against more than five hours for the earlier
ECO. The second round's count of nets routed again reads 0 although it
added 5 cells. The count takes only the nets whose wires the stage itself
removes; OpenROAD's incremental global router, which the hold repair asks
for the new nets' routes, removes the detailed wires of every net that it
marks dirty (GlobalRouter::updateDirtyNets calls destroyNetWire, read in the
OpenROAD source, not stepped through here), so those nets had no wire left
to count. Its detailed route started from 51 violations and ended at
0, and the sign-off's routing, DRC and LVS checks below read the result
clean. The report line counts less than it says; the flow was left as it is.

Sign-off
--------

Verdict of the final layout (commit 73cee06): SIGNOFF OPEN, open only
``levels`` (the partition's run is OPEN on its tool row) and the locked
outline goal that the tool cannot evaluate (a 'tool:' row). The layout of
commit 7248480 gave the same verdict; its ``--record`` run had failed only on
the pending rows for antenna, slew and the record, under which nothing
failed any more, and those rows were dropped. Its figures lie within the
record's tolerance of the final ones.

Lines from the report of the final run::

    slack      45 of 45 items passed
    antenna    1 of 1 items passed
    electrical 19 of 19 items passed
    clocks     16 of 16 items passed
    routing    6 of 6 items passed
    drc        3 of 3 items passed
    lvs        11 of 11 items passed
    ir         2 of 2 items passed
    levels     fail csv_sector: build/signoff/csv_sector/report.json says OPEN
    goals      error aspect_ratio: this run measured no figure width_um
    SIGNOFF OPEN csv_top (not signed off): 29 passed; open: levels, goals;
    not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (ns)
     - +1.113
     - +3.260
     - +4.057
   * - Setup WNS, shift (ns)
     - +14.863
     - +17.010
     - +17.807
   * - Hold WNS, func and shift (ns)
     - +0.297
     - +0.109
     - +0.056

(Layout of commit 7248480: setup +1.117 / +3.263 / +4.057 ns, hold
+0.297 / +0.109 / +0.055 ns.) Clock slew 131.2 ps at tt, port skew 0.207 ns,
the top's own clock skew 0.427 ns, DRC 0, LVS clean, static IR drop 0.047%
(0.844 mV), power 79.6 mW, die 2055.28 x 2034.56 um (4,181,590 um2), cell
area 181,648 um2, wire 1,655,203 um. Layout targets (``target-layout-top``):
153 hold buffers, 0.76% of the standard-cell area (the check counts the
cells that hold repair names; the 17 delay cells of the output hold step,
170 um2, bring the share to 0.84%); channels 38.08 um; die 1.010:1.

Flat timing across both levels
------------------------------

``make -f flow/targets.mk targets`` on the two sign-off runs' netlists and
parasitics, joined per corner (5% OCV, 10% on the SRAMs), final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS func / shift (ns)
     - +1.113 / +12.512
     - +3.260 / +15.828
     - +4.057 / +17.209
   * - Hold WNS, both modes (ns)
     - +0.297
     - +0.109
     - +0.056
   * - Worst insertion (ns)
     - 5.518
     - 3.097
     - 2.049
   * - Skew of ``clk`` across both levels (ns)
     - 0.515
     - 0.363
     - 0.212
   * - Skew of ``aclk`` (ns)
     - 0.190
     - 0.107
     - 0.073

Insertion by group at ss, late arrival with OCV (min / mean / max, ns),
from ``build/targets/flat/func_ss_100C_1v60.log``::

    top registers clk    (1775)   4.990  5.216  5.439
    top registers aclk    (107)   4.980  5.114  5.179
    SRAM clk0 a0 / a1 / b0 / b1   5.175 / 5.188 / 5.162 / 5.195
    u_sector0            (2198)   5.071  5.247  5.481
    u_sector1            (2198)   4.978  5.154  5.388
    u_sector2            (2198)   5.010  5.186  5.420
    u_sector3            (2198)   5.109  5.285  5.518

Skew went from 1.007 to 0.515 ns at ss and from 0.635 to 0.363 ns at tt,
and the flat hold miss at ff (-0.006 ns) is gone (+0.056 ns). The layout of
commit 7248480 read the same to within 0.004 ns.

Partition budgets (``target-budgets``) on the final layouts, worst margin
per instance and check, in ns (the same in ``func`` and ``shift`` where both
judge the port):

.. list-table::
   :header-rows: 1

   * - Check
     - u_sector0
     - u_sector1
     - u_sector2
     - u_sector3
   * - Clock pin at ss (window 0.1 ns)
     - +0.088
     - +0.003
     - +0.031
     - +0.052
   * - Clock pin at ff
     - **-0.014**
     - +0.025
     - +0.011
     - **-0.027**
   * - Input setup at ss (func)
     - +0.458
     - +0.366
     - +0.396
     - +0.494
   * - Output setup at ss (func)
     - +4.544
     - +4.897
     - +5.138
     - +5.471
   * - Input hold at ff
     - +0.016
     - +0.052
     - +0.039
     - +0.004
   * - Output hold at ff
     - +0.179
     - +0.057
     - +0.008
     - +0.117

On the layout of commit 7248480, without the hold step, the output hold of
``u_sector2`` was -0.086 ns (``lc_overflow[4]``) and the clock pin of
``u_sector1`` at ss -0.0003 ns; the rest within 0.01 ns of the table.

The two misses left and their cause: the check takes ``T`` as the top
registers' late mean (4.968 ns at ss, 1.809 ns at ff) and the pins between
the top's leaf output and the partition's first buffer. At ss the four pins
lie 0.145 ns apart (the outer partitions 0.09 to 0.13 ns after the inner
ones) and ``u_sector1`` sits near the early edge of its window; at ff all
four lie 0.065 to 0.127 ns after ``T - I``. The partition branch is
wire-heavy, so it speeds up less from ss to ff than the top's tree (the pins
arrive at ff after 0.373 to 0.375 of their ss time, the top registers' mean
after 0.364): a shift that keeps the pins inside the window at ss leaves the
outer ones late at ff. The finest cell ahead of a partition leaf moved a pin
by 0.18 ns in a trial, too coarse to bring the inner pins to the outer. Both
misses stand in ``signoff/pending`` (``targets:budgets``).

Trials of the output hold step: the step first ran with a margin of 0.2 ns
in a scratch copy of the build. It ranked ``u_sector2/lc_overflow[4]`` worst
(0.032 ns short in its own terms, against 0.086 ns in the flat check) and
padded 49 outputs; the first detailed route, 88 nets, started from 12,127
violations (most likely because the cells stand at their loads, among the
crowded ``u_crossbar`` and ``u_regs`` registers; the violation map was not
read) and was at 658 after eleven iterations and 80 minutes, each slower
than the last, so it was stopped. With the margin at 0.09 ns, the estimate's
0.054 ns offset from the flat check on that pin and 0.03 ns more, 17 outputs
were padded and the route converged, as above.

Timing of the stages: ECO 3,376 s (2,610 s without the hold step); final
stage 12 s; GDS 7 s; each whole sign-off run about 15 minutes, of which DRC
took 506 to 559 s.

The flat timing record and the risk analysis through the map macros and the
partition outputs (``make flat-report``) were made from the final layouts:
records "Flat timing across both levels" and "Timing risks through the map
macros and the partition outputs".

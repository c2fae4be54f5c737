Partition views per corner, and a clean run with them
======================================================

This record covers the partition's timing views taken per corner (flow of
commit 9cff3c6), the budget check on the working layouts with those views,
and a ``make signoff`` of that commit from a clean checkout, which failed at
the top's sign-off. The flow went back to that of commit 73cee06 (commit
bc60c3b); the working layouts and every figure in the README are still
those of 73cee06.

Cause of the clock-pin misses at ff
-----------------------------------

The budget check holds each partition ``clk`` pin to ``T - I``, with ``I``
the mean insertion of the partition's own tree from its timing view at the
same corner. The views of commit 73cee06 are timed on one extraction for
every corner (the flow's single rule set) and with a 0.3 ns edge at the pin
at every corner. In the flat timing of the final layouts the same partition
shows, from pin to registers, 2.322 ns at ss and 0.857 ns at ff, against
``I`` = 2.286 and 0.911 ns from its views: at ff the view is 0.054 ns late,
so the window stood that much early, and the pins of ``u_sector0`` and
``u_sector3`` missed it by 0.014 and 0.027 ns.

The slew that the top's leaf buffers give the four pins was read in the flat
timing of the final layouts (``clk_u_sectorN_leaf/X``): 0.332 to 0.336 ns at
ss, 0.212 to 0.214 ns at tt, 0.148 ns at ff. The views of commit 9cff3c6 are
timed on wires extracted with each corner's own rules (the PDK's OpenRCX
rules, maximum at ss, nominal at tt, minimum at ff, with the nominal cut
resistances of the PDK's tech LEF) and with edges of 0.33, 0.21 and 0.15 ns.
On the same partition layout ``I`` then reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Views of 73cee06 (ns)
     - Pin edge alone changed (ns)
     - Views of 9cff3c6 (ns)
     - In place, flat timing (ns)
   * - ss_100C_1v60
     - 2.286
     - 2.298
     - 2.318
     - 2.322
   * - tt_025C_1v80
     - 1.334
     - 1.311
     - 1.295
     - not read
   * - ff_n40C_1v95
     - 0.911
     - 0.893
     - 0.851
     - 0.857

Budget check on the working layouts with the new views
------------------------------------------------------

``scripts/check_budgets.tcl`` was run on the working layouts (partition of
commit 9e19d08, top after the ECO of 73cee06, the flat parasitics of
``make targets``) with ``SECTOR_BUILD`` pointing at the views above. Every
budget is met in all four positions, in both modes (``PASS budgets`` at ss
and ff, func and shift). Port margins are those of the README, unchanged;
the clock pins now read (margin to the 0.1 ns window, ns):

.. list-table::
   :header-rows: 1

   * - Instance
     - ss (``T - I`` = 2.650 ns)
     - ff (``T - I`` = 0.958 ns)
   * - ``u_sector0``
     - +0.056
     - +0.046
   * - ``u_sector1``
     - +0.035
     - +0.085
   * - ``u_sector2``
     - +0.063
     - +0.071
   * - ``u_sector3``
     - +0.020
     - +0.033

These views were not adopted with the working layouts: the top's tree is
balanced to ``I`` at ss and its ECO reads the fast ``I``, so the flow with
the new views rebuilds the top, which the run below did.

Clean run of commit 9cff3c6
---------------------------

Command, from a fresh clone of commit 9cff3c6 with an empty ``build/`` (a
link to an empty folder), 8 threads a tool::

    make -j2 signoff

Started 2026-12-26 21:05:25 UTC; make stopped at 2026-12-27 00:35:07 UTC
(3 h 29 min 42 s) with the top's sign-off failed, so ``make checks``,
``make targets``, the hand-off and ``signoff run --release`` did not run.
Stage times from the run's log (s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - synthesis
     - 31
     - 15
   * - floorplan, grid, scan flops
     - 6
     - 7
   * - global placement
     - 59
     - 164
   * - detailed placement, scan stitch
     - 13
     - 11
   * - clock tree
     - 24
     - 172
   * - global route
     - 221
     - 200
   * - detailed route
     - 1,359
     - 4,282
   * - ECO on the extracted layout
     - 68
     - 5,244
   * - final database, GDS, LEF, extraction per corner, views
     - 48
     - 26 (final, GDS)

Partition: its final DEF equals that of the working build line for line
(headers aside), and its sign-off gave SIGNOFF OPEN with the same 27 checks
passed and the same figures as the recorded run (setup +1.415 ns at ss,
hold +0.090 ns at ff), open only on the tool row of the outline goal. Its
new views read ``I`` = 2.318 / 1.295 / 0.851 ns at ss / tt / ff.

Top: the tree was built to the new target (partition pins due at 2.390 ns
on placement parasitics). In the ECO the alignment put one or two delay
cells ahead of eight early ``clk`` groups and took one out of a late group
and of the partition branch (common target T' 4.663 ns); the output hold
step put delay cells on 32 partition outputs (six ``lc_overflow`` of
``u_sector1``, 26 outputs of ``u_sector2``; margin 0.04 ns on the new
fast ``I``) and one buffer on a slow partition output; the two antenna
rounds found 29 and then 2 nets and added 87 + 12 and 13 + 9 + 11 diodes
and 5 jumpers. The flow's own clock report after the ECO reads skew 0.510 ns
at ss.

``signoff run signoff/csv_top.toml`` then gave **SIGNOFF FAIL**, 21 checks
passed:

* routing, LVS and parasitics: three nets are open, with no wire at all in
  the final database: ``clock_align9846_net``, ``clock_align9852_net`` and
  ``clock_align9856_net``, each between a ``clkbuf_2`` that the alignment
  put ahead of a group buffer and that buffer, 4.1 um apart in one row or in
  the next row.
* antenna: ``net7912`` on met3 (ratio 1712, at most 400), from the
  long-wire buffer ``wire7912`` to ``u_stub_input.fields_e0[23]``; the
  repair had reported that it could not repair a net that already had
  diodes.
* electrical: 9 pins over the 1.0 ns slew limit at ss (1.062 ns at
  ``_14175_/B`` and ``_14097_/B``).
* clocks: clock pin slew 162.2 ps at tt (limit 150) at 18 of 1,882 pins,
  worst ``u_stub_input.fields_e4[1]``.
* record: ``excepted_endpoints`` 646 against 524 recorded.
* open as before: ``levels`` and the outline goal's tool row.

Setup was +1.106 / +3.242 / +4.060 ns at ss / tt / ff and hold +0.328 /
+0.141 / +0.056 ns, both modes alike.

Why the three nets were left without wires was not found. In the ECO's
database they have neither a wire nor a global-route guide, while a fourth
net of the same kind (``clock_align9848``, the same step, the same cells)
has both. A script run on a copy of that database, which took each net's
load off and put it back inside an incremental global route and then ran
the detailed router, left all three without guide or wire again; a full
(not incremental) global route of the same copy gave each of them two
guides, as the fourth net has. The
working build's ECO made the same kind of cells and routed them, and
inserted no jumper.

The copy with the three nets routed (a full global route for guides, then
the detailed router, 99 s, 0 violations) was taken through the final stage
and ``signoff run signoff/csv_top.toml``: the opens and the parasitics
failures were gone, routing and LVS passed, and antenna, electrical,
clocks and record still failed as above (SIGNOFF FAIL, 24 checks passed).
What the database shows of the first three:

* slew: the nine pins over the limit are the loads of one delay cell of
  the output hold step (``output_hold9892``, a ``dlygate4sd3_1``), which
  drives its nine loads over about 115 um; the ECO's own extraction read no
  slew over the limit there, the sign-off's maximum rules read 1.062 ns.
* clock slew: the 18 pins are registers of one group under its own
  ``clkbuf_16`` (``clock_skew8930``, 19 registers); the ECO does not look at
  clock pin slews on the extracted layout.
* antenna: ``net7912`` has no diode; it runs 180 um on met3 from its
  long-wire buffer to one flop input.

A second script on that copy put a ``buf_4`` behind each of the 20 output
hold delay cells with more than four loads, a ``clkbuf_16`` twin of
``clock_skew8930`` (same input) for the 9 of its registers farthest from it,
and a ``diode_2`` beside the flop on ``net7912``; it legalized them with
every other cell locked, took the wires off the touched nets, made guides
by a full global route and ran the detailed router (392 s, 0 violations).
Sign-off of that copy: SIGNOFF FAIL with 26 checks passed; antenna,
electrical, routing, LVS and parasitics pass; still failing are clocks (8
registers under the twin, spread far apart, at 156.8 ps at tt) and record
(``excepted_endpoints`` 646 against 524); hold +0.050 ns at ff, setup
+1.107 ns at ss. A third variant split that group's 19 registers into three
clusters by location instead: one register lies about 350 um from the group
buffer (Manhattan distance), a cluster of four about 60 um from it, and the
other 14 near it. The two twins, fed from the
buffer's own input net, took that net's slew to 1.124 ns at ss and came
late enough to miss hold by up to 0.471 ns at ss (14 endpoints in
``u_stub_input``); clocks then passed, and slack, electrical and record
failed (25 checks passed). A register that far from its group needs its
own branch from the tree, not a twin on the group's input. These scripts
were experiments on a copy; nothing of them is in the flow.

make also deleted the three ``final_CORNER.spef`` files of the partition at
its end, as intermediate files of a pattern rule; they were rebuilt on
demand, but would need to be kept (``.SECONDARY``) if the views per corner
return.

What this settles, and what not
-------------------------------

* Settled: the clock-pin misses at ff come from the partition's fast view,
  not from the top's tree; with views timed per corner the working layouts
  meet every budget in all four positions.
* Settled: a clean checkout rebuilds the partition exactly, and its sign-off
  repeats the recorded figures.
* Not settled: a top rebuilt to the new views that passes sign-off; the ECO
  must first route every net it makes (or the cause of the three unrouted
  nets be found), and the antenna, slew and clock-slew failures of that run
  be traced.
* Not made: release 1.0, and a whole clean ``make signoff`` of the adopted
  flow.

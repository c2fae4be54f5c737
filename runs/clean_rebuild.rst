Rebuild from a clean checkout
=============================

Command, from a fresh clone of commit 3670f0d with an empty ``build/``::

    make signoff

Started 2026-12-26 10:33:06 UTC, on the same machine as the working build and
beside its top ECO (8 threads each, 15 cores). The run was stopped at
14:39 UTC inside the top's ECO stage, 1 h 28 min into it, because the
working build's ECO of the same layout was nearer its end and the two could
not both finish with their sign-off in the time left. It therefore made no
release: the top was neither finished nor signed off in this run.

Partition
---------

Every stage from synthesis to the timing views, then ``signoff run
signoff/csv_sector.toml``. Stage times from the run's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis
     - 36
   * - floorplan, power grid, scan flops
     - 3
   * - global placement
     - 71
   * - repair and detailed placement, scan stitch
     - 15
   * - clock tree
     - 24
   * - global route with antenna repair
     - 243
   * - detailed route with antenna rounds and fill
     - 1,474
   * - ECO on the extracted layout
     - 68
   * - final database, GDS, LEF, three timing views
     - 42

Verdict: ``SIGNOFF OPEN csv_sector (not signed off): 27 passed; open: goals``,
the open item being the locked outline formula that the tool cannot evaluate
(pending list). Its ``record`` check passed 17 of 17 items: every main figure
lies within 2% of the figures recorded in ``runs/signoff.csv`` from the
working build (flow of commit 9e19d08, the same flow files). Of the 82
figures in its ``report.json``, 81 equal those of the working build's
recorded run exactly; the other is the RTL simulation's run time.

Top
---

Synthesis to global route as in the working build, then detailed routing in
6,626 s (three routes of the whole block, the last two after antenna
repair). The routed database ``6_route.odb`` has the MD5 sum
4b6f58502ccb0fb4b50957722ce52057, equal to that of the working build's
``build/csv_top/6_route.odb``, so the flow repeats exactly at 8 threads from
committed files up to that stage.
The ECO stage did not finish (stopped, see above).

What this run settles, and what not
-----------------------------------

* Settled: a clean checkout rebuilds the partition to the recorded figures,
  and the top to the same routed database, without anything outside the
  repository and the machine's tools.
* Not settled: the top's ECO, final database, sign-off and the project's
  flat targets from a clean checkout; the time of a whole ``make signoff``
  (2 h 37 min to the start of the top's ECO here; the working
  build's top ECO alone ran for more than four hours).

Release 1.1
===========

Release 1.1 carries spare cells at both levels for metal-only changes
(specification, floorplan section). Its flow files are those of commit
0b19155, and the commit that adds this record holds the renewed top record
and the outputs written from the run's build.

Command
-------

In a fresh clone of commit 65baa75, with ``build/`` a link to an empty
folder, on a machine with 15 cores and 8 threads a tool::

    make -j2 signoff

The run started on 2026-12-28 at 03:59:24 UTC. It built the partition and
routed the top (``6_route.odb`` at 07:57 UTC), and was stopped at 08:04 UTC
when the top ECO began, because a development copy showed that the ECO's
clock alignment missed the clock-pin budget at ss (below). The clone was
then moved forward to commit 0b19155, whose only flow change is the top
ECO's step file (``flow/csv_top/eco_hook.tcl``), and the same ``make -j2
signoff`` was started again at 10:44:15 UTC. It found every stage up to
the top's detailed route up to date by content, ran the top ECO (10:48 to
12:25 UTC), the repair stage (403 s), the final database, GDS, views and
both sign-off runs, ``make checks``, ``make targets``, ``make handoff`` and
``make check-handoff``, and ended at 12:51:39 UTC with exit status 0.

Cause and fix of the clock-pin miss
-----------------------------------

On the development copy, ``make targets`` missed the clock-pin budget at ss
of u_sector1 (-0.025 ns) and u_sector2 (-0.051 ns). The ECO read one
extraction, at the platform's rules, for both corners, where the flat
check and sign-off read the slow corner on the kit's maximum rules. On the
platform's rules the top's clk registers came 0.13 ns early (T 4.823 against
4.956 ns), so the alignment centred the pins 0.13 ns under the flat check's
T - I. Commit 0b19155 extracts the routed top at each corner's own rules
before the first round, pads each partition pin more than 0.05 ns earlier
than the latest one with one cell ahead of its own leaf buffer, and trims
the branch by resizing the alignment cell at the clk registers' root:

::

    partition pin u_sector1/clk: 2.497 ns, target 2.627 ns (T - I 2.592 ns), now 2.667 ns, 1 cells ahead of clk_u_sector1_leaf
    partition pin u_sector2/clk: 2.472 ns, target 2.627 ns (T - I 2.592 ns), now 2.644 ns, 1 cells ahead of clk_u_sector2_leaf
    partition branch trim: pins' middle +0.042 ns from T - I, after resize clock_align9951 sky130_fd_sc_hd__clkbuf_16 +0.026 ns (T 4.970 ns)

The smallest cell ahead of a leaf adds about 0.16 ns at ss, so the pins end
0.06 ns apart, and the least clock-pin margin is +0.027 ns (u_sector2).

Verdicts
--------

* ``signoff run signoff/csv_sector.toml``: **SIGNOFF PASS**, 28 checks
  passed, the record (renewed on the same build before the top's ECO) among
  them.
* ``signoff run signoff/csv_top.toml``: SIGNOFF OPEN on the record alone
  (29 passed), whose pending row named the renewal. The pending row was
  then removed and ``signoff run signoff/csv_top.toml --record`` wrote the
  top's figures to ``runs/signoff.csv`` (SIGNOFF PASS, 29 passed, the
  record not compared).
* ``signoff run signoff/csv_sector.toml --release`` and ``signoff run
  signoff/csv_top.toml --release`` (own ``--out`` each, 13:00 to 13:10
  UTC): **SIGNOFF PASS** at both, 28 and 30 checks passed, the record 18
  of 18 and 19 of 19.
* ``make checks``: the four-state reset simulation and the scan shift and
  capture simulation passed on the final netlists and refused their bad
  inputs.
* ``make targets``: every flat target met at ss, tt and ff in both modes;
  every partition budget met in all four positions at ss and ff; layout and
  spare targets met; each check refused its bad input.
* ``make check-handoff`` read every view back; ``check-handoff-bad`` refused
  its bad inputs.

Then ``make flat-report LAYOUT_COMMIT=0b19155``, ``make spare-list``,
``make pictures`` and ``make handoff-manifest`` ran on the build.

Top ECO
-------

::

    first round: 16 cells new, resized or moved; 51 nets routed again
    first round: 2 nets without a guide after the incremental global route clock_align10114 clock_align10118
    second round: 10 cells new, resized or moved; 50 nets routed again
    second round: 0 nets without a guide after the incremental global route
    after the ECO: slow setup wns 1.272 ns, hold wns 0.321 ns
    after the ECO: fast setup wns 4.099 ns, hold wns 0.041 ns

The two unguided nets were routed by the ECO's second incremental pass.
Every detailed route of the ECO ended with no violation: the route after
the first antenna round (30 diodes) started from 905 violations, and the
second round's route (7 hold buffers) from 176. The repair stage found no net without wire and no slew to
mend, and moved three ``u_stub_input`` registers, 212 to 303 um from their
leaf buffer, to leaves 40 to 78 um away.

Figures against release 1.0.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - partition setup / hold (ns, ss / ff)
     - +1.415 / +0.090
     - +1.167 / +0.101
   * - top setup / hold (ns, ss / ff)
     - +1.106 / +0.056
     - +1.220 / +0.055
   * - skew of clk across both levels (ns, ss / tt / ff)
     - 0.496 / 0.327 / 0.194
     - 0.539 / 0.325 / 0.191
   * - insertion, worst (ns, ss / tt / ff)
     - 5.269 / 2.957 / 1.963
     - 5.578 / 3.152 / 2.055
   * - clock pin slew at tt (ps, partition / top)
     - 103.2 / 135.9
     - 97.1 / 126.0
   * - hold buffers (share of cell area, partition / top)
     - 1.19% / 0.98%
     - 1.22% / 0.80%
   * - IR drop (partition / top)
     - 0.010% / 0.047%
     - 0.010% / 0.047%
   * - partition routed utilization
     - 50.5%
     - 51.5%, 3,179.3 um2 of spares included
   * - cell area (um2, partition / top)
     - 186,220 / 182,360
     - 189,910 / 187,990
   * - power (mW, partition / top)
     - 9.79 / 79.68
     - 10.29 / 82.25
   * - excepted endpoints (top)
     - 646
     - 522

Spare cells: partition 315 cells in 21 clusters, 3,179.3 um2, 1.62% of its
standard-cell area; top 300 cells in 20 clusters, 3,044.2 um2, 1.46%.

The top's excepted endpoints fell from 646 to 522 with antenna diodes, not
with the constraints (found after the release, on its build). Both figures add up the endpoints of the four reset
exceptions, the ``set_max_delay`` and ``set_false_path -hold`` from the reset
ports in each mode: 8 each in func in both releases, and 315 each in shift
in release 1.0.1 against 253 in release 1.1. In shift mode both
layouts match the same 251 pins: 239 ``RESET_B`` and 4 ``SET_B`` pins, the
first stages of ``u_sync_core`` and ``u_sync_axi``, the two configuration
clock gates' ``GATE`` pins and the four partitions' ``rst_n`` pins. The
rest are ``DIODE`` pins of antenna diodes on the reset nets, which the
timer takes as endpoints of the ``set_max_delay``: 64 in release 1.0.1 and 2
in release 1.1. Release 1.0.1 had 62 of them on ``net6303``, the buffered
reset into ``u_sector0/rst_n`` (45 from the global-route antenna repair, 17
after the detailed route). The figure therefore moves with the antenna
repair, and every exception still reaches what its comment names.
The sign-off command counts them, and its exceptions check passed.

Release 1.2 stage: trials on the rebuilt top's stage databases
==============================================================

Release 1.2's layout stage (``flow/eco_change.tcl``, patch
``eco/release_1_2_layout.tcl``) starts from release 1.1's final top. On
2026-12-28 the working build had been laid anew from an empty ``build/``
(``make -j2 signoff`` at commit 6af0987, started 21:13 UTC): the partition
was rebuilt equal to release 1.1's (``csv_sector.lef``, ``final.v`` and the
three Liberty views by their release sums, the GDS by
``scripts/gds_digest.py``) and signed off (SIGNOFF PASS, 29 checks), and the
top was still in its stages when these trials ran. They take an earlier
database of the same top as the start, in scratch clones with their own
``build/``, to judge the stage before release 1.1's final top exists. None
of them is release 1.2: their start is not release 1.1's final top, so
their timing, antenna and frozen figures are not those of the release, and
they say nothing of hold or of the figures that move from release 1.1.

Trials at placement
-------------------

Command, in a clone with the top's database as ``START``::

    env LEVEL=csv_top SETTINGS=flow/csv_top_eco/settings.tcl START=build/csv_top/start.odb \
      PATCH=eco/release_1_2_layout.tcl ECO_UNTIL=placement openroad -no_init -exit flow/eco_change.tcl

``ECO_UNTIL=placement`` stops the stage after the new cells are placed and
the estimated slew of each changed net is listed (placement parasitics, ss).

* Clock-tree database ``5_cts.odb`` (commit a7e088c): 35 new clusters,
  545 cells added. One net of the read-back (``net9735``) does not exist
  before the top's global-route stage, so the trial tied that input low.
  The stage tokens joined directly to their spare muxes read 1.000 ns
  (``slot_stage[3]``, 86 um from its ``sdfrtp_1`` driver), 1.026 ns
  (``slot_stage[4]``, 388 um) and 0.930 ns (``half_first``, which carries
  ``slot_stage[6]``, 422 um) against the 1.0 ns limit. With new buffers
  beside the three ``slot_delay`` registers (commit fc616bd) they read
  0.986 ns (0.958 ns before the change: the net is repaired by the top's
  later stages), 0.770 ns and below.
* Global-route database ``6_grt.odb`` (commit fc616bd): every net of the
  patch found, 36 clusters, 563 cells added, no changed net within 20% of
  the slew limit (worst 0.738 ns, ``u_regs.u_gate_control.enable``). The
  reach check (``scripts/spare_reach.py``) on the placed result: every
  register and gate of the four checkers and of the output stage within
  100 um of a spare (farthest 92.4 um, in checker 1).

Trial through sign-off
----------------------

The detailed-routed database ``6_route.odb`` (before the top's ECO and
repair stages) stood in for release 1.1's final top in a clone of commit
fc616bd, whose stage, views and ``signoff run
signoff/csv_top_eco.toml`` then ran as ``make signoff`` runs them (``make``
with ``-o`` on the start's files, so that only release 1.2's stages ran).
The stage was run again with ``flow/eco_change.tcl`` of commit 02c1ff6
after its first run failed (below).

Stage: 563 cells added, 1,027 fillers removed under them, 336 nets new or
with changed pins, their detailed route in 449 s; antenna round one put
diodes at 16 pins and routed again in 243 s; two pins still violated
after round two. The first run of the stage failed after fill: the
placer kept the cells of its check before routing, filled over a diode and
left the sites of removed filler empty (501 fillers placed in the stage,
520 from the same database in a fresh session). Commit 02c1ff6 (placer
reads the database again before fill, row cover checked against the start)
corrected it; the rerun ended with the rows' cover equal to the start's
(443,616.64 um), no start cell moved or resized, and 1,044 start cells
removed, all of them filler under new cells.

Sign-off: SIGNOFF FAIL, 24 passed (design, structure, crossings,
parasitics, corners, equiv, bench, grid, placement, coverage, macros, rtl,
gatesim, exceptions, constrained, sdc, routing, power, mutants, ir, lvs,
drc, levels, size). Failed, with cause and what was done:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and action
   * - electrical
     - ``spare_sector2_mux2_1/S`` 2.585 ns at ss; ``_27087_/Y`` (``o21ai_0``)
       47.98 fF against 26.56 fF
     - CONTROL's write enable drives the clock gate and now the mux.
       Commit f8fdd2d puts a new ``buf_2`` beside the driver
       (anchor ``driver:NET``)
   * - electrical, slack
     - ``spare_sector2_a21oi_1/Y`` 124.6 fF against 77.83 fF, and setup
       -1.761 ns at ss from ``u_map.u_map_a0`` ``dout0[2]`` to
       ``u_regs.response_rdata[2]``
     - The net from the ``a21oi`` to the ``inv`` of the read-back spans
       20 um but carries 120 fF at ss: the router took a long detour
       beside a spot of zero vertical capacity at about (925, 1300) um.
       **Open**; the slack miss is that detour
   * - clocks
     - clock pin slew 217.71 ps at tt (``u_stub_input.live[0]``), 15 pins
       over 150 ps
     - Cluster ``eco24``'s flops joined a leaf whose farthest sink stood
       280 um from its buffer. Commit f8fdd2d takes no leaf that reaches
       beyond 100 um
   * - antenna
     - ``net6193`` at ``u_sector0/cfg_mask_wdata[12]``; ``eco_both_halves_e1_far``
       at ``spare_grid21_mux2_1/A1``
     - The first is the start's (its antenna repair comes in the top's
       later stages). The second kept violating beside one diode: commit
       3f664e4 gives such a pin a second diode
   * - frozen, goals
     - the start netlist could not be read (a net and a buffer named
       ``macro_in7210``), so no ``cells_*`` figure was measured
     - The top's ECO stage renames such nets (``flow/eco.tcl``), so
       release 1.1's final top has none; the trial's start predates it
   * - record
     - ``runs/signoff.csv`` has no row for ``csv_top_eco``
     - written with ``--record`` once release 1.2 passes

Figures of that sign-off run, for the trial's start only: setup WNS
-1.761 ns, hold WNS +0.053 ns, cell area 193,270 um2, power 82.44 mW,
wire length 1.707 m, 526 excepted endpoints.

Second trial through sign-off
-----------------------------

The same start, in a clone of commit f8fdd2d (enable buffer, leaf span,
second diode): the stage ran in 16 minutes, its views in one.

Sign-off: SIGNOFF FAIL, 26 passed; clocks and antenna now pass. Failed:

* electrical: 48 pins over the slew limit at ss, worst
  ``eco_checker0_late/B`` 4.027 ns; ``g_checker[0].u_checker.hit_late[1]``
  ``Q`` 468.4 fF (limit 194.1 fF), and ``spare_sector2_a21oi_1/Y``
  86.16 fF (limit 77.83 fF). Both nets are detours of the router: the
  wires of ``hit_late[1]`` span 1,404 um where its pins span 190 um, and
  those of the read-back's ``eco_read_next_n`` 176 um where its pins span
  24 um.
* slack: setup -1.072 ns at ss to ``u_regs.response_rdata[2]``, through
  the detoured read-back net.
* frozen, goals and record: as in the first trial.

Commit 9262cfb routes such a net again once (wires spanning more than
100 um beyond its pins). The likelier cause is that the stage gives every
net a fresh global route with congestion allowed before the detailed
route, where the ECO steps of the sign-off tool's notes keep the existing
routes in an incremental global route; that is **open**.

On release 1.1's final top
--------------------------

The working build's ``make -j2 signoff`` (commit 6af0987 at its start,
21:13 UTC) rebuilt release 1.1's top and found it equal to release 1.1's
(``make eco-start``: every hand-off sum, and the GDS without dates) at
02:05 UTC, then ran the stage as committed at that time (commit 9262cfb)
and ``signoff run signoff/csv_top_eco.toml``. This is the stage on its true
start, though not a release run.

Stage: 36 clusters, 564 cells added and 1,046 start fillers removed under
them (no other start cell moved, resized or removed), 336 nets new or with
changed pins, their detailed route in 477 s. Nine changed nets came out
detoured (``eco_slot_stage6``'s wires spanned 1,267 um for pins over
422 um, ``eco_both_halves_checkers`` 1,208 um for 552 um, the read-back's
``eco_read_next_n`` 162 um for 24 um); routed again in 202 s, only
``eco_slot_stage6`` stayed so. Two antenna rounds (100 and 86 s) left no
violation; after them ``net8144`` and ``eco_slot_stage6`` read as
detoured. The rows' cover equalled the start's.

Sign-off: SIGNOFF FAIL, 28 passed (lock, design, size, structure,
crossings, placement, parasitics, antenna, grid, equiv, corners, bench,
coverage, macros, rtl, clocks, constrained, exceptions, sdc, gatesim,
power, mutants, routing, ir, lvs, drc, levels, goals). Failed:

* slack: setup -0.140 ns at ss, ``u_map.u_map_a0`` ``dout0[2]`` to
  ``u_regs.response_rdata[2]``: the read-back takes ``_00368_`` from beside
  the register to sector2's cluster (about 180 um) and its result back.
* electrical: seven pins over the slew limit at ss, worst
  ``spare_sector2_a21oi_1/B1`` 1.055 ns, on ``_00368_`` from
  ``_17752_``.
* frozen: ``layer/li1``, 517 changes on the changed nets; the
  configuration now holds no layer (``signoff/csv_top_eco.toml``).
  ``clock_tree`` passed with its 72 excepted flops.
* record: no row for ``csv_top_eco`` in ``runs/signoff.csv``.

Figures of this run: setup WNS -0.140 ns, hold WNS +0.055 ns, cell area
193,620 um2, power 82.50 mW, wire length 1.704 m, 526 excepted endpoints.

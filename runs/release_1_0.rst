Release 1.0
===========

Release 1.0 is commit ff78e7f. It was made by one run of the project's
whole flow and sign-off from a fresh clone with an empty ``build/``.

Command
-------

From a fresh clone of commit ff78e7f, with ``build/`` a link to an empty
folder, on a machine with 15 cores, 8 threads a tool (``flow/common.tcl``)::

    make -j2 signoff

``make signoff`` builds both levels from RTL to GDS and their views, runs
``signoff run signoff/csv_sector.toml`` and ``signoff run
signoff/csv_top.toml``, then the project's checks (``make checks``), its
target checks (``make targets``), the hand-off (``make handoff``) and its
read-back (``make check-handoff``, ``make check-handoff-bad``).

Started 2026-12-27 03:01:46 UTC, ended 06:41:47 UTC with exit status 0:
3 h 40 min 1 s. Until 03:20 UTC a run of an earlier commit shared the
machine (at lower priority; stopped unfinished, it decided nothing), and the
two ``signoff run --release`` runs below ran beside it on its build.

Stage times from the run's log (s):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - synthesis
     - 30
     - 14
   * - floorplan, grid, scan flops
     - 5
     - 7
   * - global placement
     - 230
     - 179
   * - detailed placement, scan stitch
     - 14
     - 12
   * - clock tree
     - 22
     - 189
   * - global route
     - 209
     - 197
   * - detailed route
     - 1,378
     - 3,518
   * - ECO on the extracted layout
     - 62
     - 4,662
   * - repair stage after the ECO
     - (none)
     - 1,071
   * - final database, GDS, extraction per corner, views
     - 52
     - 33 (final, GDS, skew reports)

The partition's sign-off ended at 03:39 UTC, the top's at 06:28 UTC.

Verdicts
--------

* ``signoff run signoff/csv_sector.toml``: **SIGNOFF OPEN**, 27 checks
  passed; open only ``goals`` (the outline goal, then listed in
  ``signoff/pending``: no run measures a figure ``width_um``). Setup
  +1.415 / +2.003 / +2.229 ns at ss / tt / ff, hold +0.416 / +0.213 /
  +0.090 ns.
* ``signoff run signoff/csv_top.toml``: **SIGNOFF OPEN**, 28 checks passed,
  the record among them; open only ``levels`` (the partition's run is OPEN)
  and ``goals`` (the same outline goal). Setup +1.106 / +3.242 / +4.059 ns,
  hold +0.328 / +0.142 / +0.056 ns; clock pin slew 135.9 ps at tt; IR drop
  0.047%; power 79.68 mW.
* ``make checks``: the four-state reset simulation and the scan shift and
  capture simulation passed at both levels, and refused their bad inputs.
* ``make targets``: flat timing met every target in both modes at ss, tt
  and ff (skew 0.496 ns at ss, insertion 5.269 ns at worst); every partition
  budget met in all four positions; the layout targets met; each check
  refused its bad input.
* ``make handoff`` wrote GDS, LEF, Liberty at ss, tt and ff, the final
  netlist with and without physical-only cells, the signed-off SPEF of each
  corner and an SDC of each mode for both levels; ``make check-handoff``
  read every view back (68 checks passed, none failed) and
  ``check-handoff-bad`` refused the SDC with an unknown port and the
  truncated SPEF, as it must.
* ``signoff run signoff/csv_sector.toml --release`` (own ``--out``, on the
  release build, after the partition's run): **SIGNOFF FAIL**, 27 checks
  passed, failed only ``goals``: under ``--release`` a pending row counts
  as a failure.
* ``signoff run signoff/csv_top.toml --release`` (own ``--out``, on the
  release build, after the top's run): **SIGNOFF FAIL**, 28 checks passed,
  failed only ``levels`` (the partition's run is not PASS) and ``goals``
  (the same outline goal).

The outline goal that held both levels open was a misstated limit, not a
fault of the sign-off command, as the pending rows of this release had
called it: it divided ``width_um`` by ``height_um``, figures that no check
measures, where a run's figures are ``die_width_um`` and ``die_height_um``.
The limit was corrected to ``die_width_um / die_height_um`` with the same
bounds, and release 1.0.1 (record "Release 1.0.1") signs off these same
layouts.

Both levels' layouts equal those of the repair stage's trial (the top's
final DEF line for line, the partition's as in the closure pass), and every
sign-off figure is the same as there, the bench's simulation time aside.

After the run
-------------

On the release build, ``make flat-report LAYOUT_COMMIT=ff78e7f`` wrote
``runs/flat_timing.rst`` and ``runs/risk_analysis.rst``, ``make
handoff-manifest`` wrote ``runs/handoff_manifest.rst`` and ``make
pictures`` the two layout pictures in ``runs/``.

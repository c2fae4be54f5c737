Release 1.0.1
=============

Release 1.0.1 is commit 61f89a3. It holds the layouts of release 1.0
(commit ff78e7f) and differs from it in the specification's limits alone:
the outline goal of both levels now reads ``die_width_um / die_height_um``,
where it had named ``width_um`` and ``height_um``, figures that no sign-off
run produces. The bounds are unchanged (partition 1.8 to 2.2, top 1.0 to
1.2). The record (``runs/signoff.csv``) gained the ``aspect_ratio`` figure
of each level, written by ``signoff run --record --only layout,goals`` on
the release 1.0 layouts, since the record check refuses a run whose figures
it does not hold.

Before the run, both levels' whole sign-off on the build of release 1.0
(the layouts of commit ff78e7f, with the corrected limits) gave SIGNOFF
PASS: the partition with 29 checks passed, the top with 31.

Command
-------

From a fresh clone of commit 61f89a3, with ``build/`` a link to an empty
folder, on a machine with 15 cores, 8 threads a tool (``flow/common.tcl``)::

    make -j2 signoff

Started 2026-12-27 11:39:39 UTC, ended 15:18:16 UTC with exit status 0:
3 h 38 min 37 s. The machine also ran a build of a later flow (at lower
priority) for most of that time.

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
     - 112
     - 233
   * - detailed placement, scan stitch
     - 12
     - 12
   * - clock tree
     - 25
     - 198
   * - global route
     - 303
     - 243
   * - detailed route
     - 1,316
     - 3,137
   * - ECO on the extracted layout
     - 54
     - 4,185
   * - repair stage after the ECO
     - (none)
     - 1,214
   * - final database, GDS, extraction per corner, views
     - 46
     - 64 (final, GDS, skew reports)

Verdicts
--------

* ``signoff run signoff/csv_sector.toml``: **SIGNOFF PASS**, 28 checks
  passed, among them the outline goal (``aspect_ratio`` 1.9393) and the
  record (18 of 18). ``lock`` was not applicable in the clone, which lies
  outside the project's own folder; ``signoff lock`` passes on the commit.
  Setup +1.415 / +2.003 / +2.229 ns at ss / tt / ff (worst of both modes,
  the output budget of ``cfg_mask_rdata`` included), hold +0.416 / +0.213 /
  +0.090 ns.
* ``signoff run signoff/csv_top.toml``: **SIGNOFF PASS**, 30 checks passed,
  among them ``levels``, the outline goal (``aspect_ratio`` 1.0102) and the
  record (19 of 19); ``lock`` not applicable as above. Setup +1.106 /
  +3.242 / +4.059 ns, hold and removal +0.328 / +0.142 / +0.056 ns; clock
  pin slew 135.9 ps at tt; IR drop 0.047%; power 79.68 mW.
* ``make checks``: the four-state reset simulation and the scan shift and
  capture simulation passed at both levels, and refused their bad inputs.
* ``make targets``: flat timing met every target in both modes at ss, tt
  and ff; every partition budget met in all four positions; the layout
  targets met; each check refused its bad input.
* ``make handoff`` wrote the views of both levels, and ``make
  check-handoff`` read every one back (68 checks passed, none failed);
  ``check-handoff-bad`` refused the SDC with an unknown port and the
  truncated SPEF, as it must.
* ``signoff run signoff/csv_sector.toml --release`` (own ``--out``, on the
  release build): **SIGNOFF PASS**, exit status 0.
* ``signoff run signoff/csv_top.toml --release`` (own ``--out``, on the
  release build): **SIGNOFF PASS**, exit status 0.

Figures against release 1.0
---------------------------

Both final DEFs equal those of the release 1.0 build line for line, and
the record check, which holds every main figure to within 2% of
``runs/signoff.csv`` (release 1.0's figures with the added
``aspect_ratio``), passed at both levels. Every figure of the two sign-off
runs equals release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack (ns)
     - 1.4145
     - 1.1058
   * - hold slack (ns)
     - 0.08994
     - 0.055713
   * - cell area (um2)
     - 186,220
     - 182,360
   * - wire length (um)
     - 950,560
     - 1,657,500
   * - power (mW)
     - 9.7868
     - 79.684
   * - timed and excepted endpoints
     - 10,642 and 1,584
     - 10,792 and 646
   * - aspect ratio
     - 1.9393
     - 1.0102

The flat timing record and the risk analysis, written by ``make
flat-report LAYOUT_COMMIT=61f89a3`` on the release build, equal release
1.0's in every figure; only the commit that they name changed. ``make
handoff-manifest`` wrote the hand-off manifest: 19 of its 24 files have
release 1.0's checksums, and the other five differ only in the time that
the tools write into them (the partition's SPEF of each corner, whose
``*DATE`` line alone differs, and both GDS files, whose geometry KLayout's
layout comparison finds equal). ``make pictures`` drew the same four
pictures, byte for byte.

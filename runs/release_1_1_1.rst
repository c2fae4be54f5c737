Release 1.1.1
=============

Release 1.1.1 is release 1.1's function with the mended resets
(specification, "Resets"; review rows 21 to 24), laid out from those sources
with the partition clock-pin stage at the top (record "Partition clock pins
on the mended top"). Its flow files are those of commit 64b227c.

Command
-------

In a fresh clone with ``build/`` a link to an empty folder, on a machine
with 15 cores and 8 threads a tool::

    make -j2 signoff

The first clone, of commit 2ab3c94, started at 02:16 UTC on 2026-12-30 and
was stopped at 02:41 UTC in the partition's detailed route, when the
development build showed the clock-pin miss below; a fresh clone of commit
64b227c then took up the same build folder, which held the partition's
stages up to its global route, equal by content. That run was restarted
once with ``make -k -j2 signoff`` at 03:18 UTC between two stages, since
the bench at 64b227c failed on its new swap bound and would otherwise have
stopped the top's flow at the partition's sign-off. It built the top
(detailed route 6,119 s, ECO 3,528 s, repair stage 171 s, clock-pin stage
186 s) and ended at 06:29 UTC with the partition's sign-off as its only
failure. The clone was then moved to commit fbe66ff (documents, bench,
model and cases only; no flow file changed) and ``make -j2 signoff`` ran
again from 06:30 to 06:58 UTC: every stage was up to date by content, and it
ran both sign-off runs, ``make checks``, ``make targets``, ``make handoff``
and ``make check-handoff``, with exit status 0.

Verdicts
--------

* ``signoff run signoff/csv_sector.toml``: **SIGNOFF PASS**, 29 checks
  passed, the lock among them.
* ``signoff run signoff/csv_top.toml``: **SIGNOFF PASS**, 31 checks passed,
  the lock, the partition's level and the record among them.
* ``signoff run signoff/csv_sector.toml --release`` (commit 00fc577, on the
  same partition layout, 03:46 to 03:52 UTC) and ``signoff run
  signoff/csv_top.toml --release`` (commit fbe66ff, 06:35 to 06:47 UTC), each
  with its own ``--out``: **SIGNOFF PASS** at both, 29 and 31 checks passed.
* ``make checks``, ``make targets`` and ``make check-handoff``: every check
  passed and refused its bad input.

Then ``make flat-report LAYOUT_COMMIT=64b227c``, ``make spare-list``,
``make handoff-manifest`` and ``make pictures`` ran on the build.

Against the development build
-----------------------------

The partition's netlist, LEF, DEF and three Liberty views equal those of the
development build (and of release 1.1) by SHA-256. The top's netlist and LEF
are equal too; its DEF differs in the detailed route of a few wires (36
lines), and its Liberty views in the last digits of some arcs (5.35303
against 5.35285 ns). Every sign-off figure below agrees with the development
build's to the digits given.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - Top setup WNS, ss / tt / ff (ns)
     - +1.220 / +3.374 / +4.129
     - +1.005 / +3.239 / +4.055
   * - Top hold WNS, ss / tt / ff (ns)
     - +0.371 / +0.128 / +0.055
     - +0.368 / +0.138 / +0.050
   * - Partition setup / hold WNS (ns)
     - +1.167 / +0.101
     - +1.167 / +0.101
   * - Insertion, worst at ss (ns)
     - 5.578
     - 5.621
   * - Skew of ``clk``, ss / tt / ff (ns)
     - 0.539 / 0.325 / 0.191
     - 0.467 / 0.296 / 0.190
   * - Least clock-pin margin, ss / ff (ns)
     - +0.027 / +0.072
     - +0.033 / +0.034
   * - Top cell area (um2)
     - 187,990
     - 186,815
   * - Top power on the workload at tt (mW)
     - 82.25
     - 82.29
   * - Top clock pin slew at tt (ps)
     - 126.0
     - 146.0
   * - Excepted endpoints at the top
     - 522
     - 474

The worst setup path is the read of ``u_map_a0`` into
``u_regs.response_rdata``, on which the macro's ``clk0`` now lands 0.271 ns
after the register (risk analysis); in release 1.1 it was 0.125 to 0.157
ns. The top's worst clock pin slew is ``u_stub_input.fields_e4[0]``, 405 um
from its leaf buffer, which the repair stage reports and leaves. The cause
of the fall in excepted endpoints was not traced.

Not done
--------

* The slow antenna rounds of the top's detailed route and ECO are as
  before.
* The first run's partition sign-off failed on the bench of commit 64b227c
  (swap bound), which was corrected in the bench before the second run.

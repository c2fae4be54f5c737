Release 1.1.2
=============

Release 1.1.2 is release 1.1.1 with the AXI slave's wait before a transfer
leaves (review row 25; record "Layout of the slave's wait"), laid out from
those sources with the repair stage's clock-pin step mended as below. Its
flow files are those of commit b68ba0a; the release commit is 2a165e8,
which adds the top's renewed record row.

The layout continues the build of record "Layout of the slave's wait": a
fresh clone with ``build/`` a link to an empty folder, whose partition was
signed off there and whose top stopped on its skew check after the repair
stage (``6_fix.odb``). Only ``flow/eco_fix.tcl`` changed since, so every
stage up to the top's ECO (``6_eco.odb``) stayed up to date by content, and
each run below redid the repair stage and what follows it.

The repair stage's clock-pin step
---------------------------------

The step looks for clock nets whose slew at a register or clock gate lies
over 0.135 ns at tt on the flow's extraction, and for pins on them more
than 200 um from their driver. Three runs of the stage on the same ECO
database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Step as run
     - Result
   * - (before, bc769e7)
     - a far pin moves to the nearest leaf of its tree
     - a clock gate moved onto the end of a delay-buffer chain; skew check
       failed at ss (insertion 6.643 ns, skew 2.075 ns)
   * - efc6a6a
     - a far pin moves only to a leaf whose clock arrives within 0.05 ns of
       its own at ss
     - skew check passed (0.481 ns at ss); top sign-off failed on clock
       slew at tt (175.77 ps at ``u_stub_input.fields_e4[29]``, 11 of 1,933
       pins over 150 ps) and on its record row
   * - 08b5e3d
     - any buffer of the tree may host the pin (same arrival rule); diodes
       left on the old net's far wire are destroyed; a far pin that no
       buffer serves goes behind a ``clkbuf_8`` beside the driver
     - the stage crashed in its antenna repair (signal 11 in
       ``dbInst::getBBox``, called from ``RepairAntennas::setDiodeLoc``)
   * - b68ba0a
     - as 08b5e3d, but the far diodes move beside the driver instead of
       being destroyed
     - skew check passed at ss and ff; top SIGNOFF PASS (31 checks)

The clock slew miss of efc6a6a came from the net ``clock_skew_net8886``:
its far register had moved to another leaf, but the 11 antenna diodes that
the ECO's repair had put beside that register's old place stayed on the
net, so its wire still ran 440 um out to them (0.163 pF on one
``clkbuf_16``) and all its 22 registers, 17 to 61 um from the driver, read
175.8 ps. Two more nets held a lone clock gate 250 to 276 um from their
driver (``clknet_leaf_2_clk``: ``u_output.u_gate_e6`` at 160 ps;
``clknet_leaf_3_clk``: ``u_stub_input.u_gate_e6`` and ``u_gate_e8`` at
152 ps), with no buffer of their tree within 200 um whose clock matched.
The crash of 08b5e3d is taken to come from the destroyed diodes, since the
run that moves them instead does not crash; it was not traced inside
OpenROAD.

The stage's report (``reports/eco_fix.txt``) for b68ba0a:

.. code-block:: text

   3. u_regs.u_gate_read.u_gate/CLK: 284 um from delaybuf_0_clk, clock at 3.382 ns, moved to delaybuf_1_clk at 138 um, its output at 3.406 ns
   3. u_output.u_gate_e6.u_gate/CLK: clock at 2.928 ns, now behind clock_far_0 beside clkbuf_leaf_2_clk
   3. u_stub_input.fields_e4\[0\]$_DFF_P_/CLK: 438 um from clock_skew8886, clock at 4.972 ns, moved to clock_skew8890 at 27 um, its output at 4.926 ns
   3. u_stub_input.min_layers_e3\[1\]$_DFF_P_/CLK: 218 um from clock_skew8897, clock at 4.916 ns, moved to clock_skew8885 at 116 um, its output at 4.964 ns
   3. u_stub_input.in_lock_e3$_DFF_P_/CLK: clock at 4.920 ns, now behind clock_far_1 beside clock_skew8897
   3. u_stub_input.u_gate_e6.u_gate/CLK: clock at 2.943 ns, now behind clock_far_2 beside clkbuf_leaf_3_clk
   3. clock pins moved to a nearer buffer: 3; clock buffers for far pins: 3; diodes moved: 12

The clock gate ``g_checker[1].u_checker.u_gate_result.u_gate``, 326 um
from its driver and that net's only load, is left as it stands; sign-off
reads its clock slew within the limit.

The three new ``clkbuf_8`` cells make the clock of the pins behind them
later by their delay, and the hold of paths into those registers is the
thinnest of the block: ``u_stub_input.min_layers_e4[2]`` into
``u_stub_input.min_layers[2]`` (behind ``clock_far_2``) at +0.015 ns at ff,
and ``u_map.neighbour_hold[0][3]`` into ``u_output.count_e6[14]`` (behind
``clock_far_0``) at +0.020 ns. Before the stage those paths read +0.080 and
+0.119 ns at ff (an OpenSTA session on the efc6a6a layout with sign-off's parasitics, one corner a session).
No hold repair runs after the stage.

Command
-------

In the clone, on a machine with 15 cores and 8 threads a tool::

    make -j2 -k signoff

It ran once at each commit of the table (efc6a6a from 03:43 UTC on
2026-12-31, 08b5e3d, b68ba0a from about 04:14 and again from 04:30 after the
partition's sign-off of the 08b5e3d run had held its folder). Stage times
at b68ba0a: repair stage 283 s (its detailed route 91 s, one antenna
round), clock-pin stage 435 s, final database 18 s, GDS 10 s. The top's
sign-off then failed only on its record row (setup and excepted endpoints
moved with the new layout), so ``signoff run signoff/csv_top.toml
--record`` ran with its own ``--out`` (SIGNOFF PASS, 30 checks, the record
not applicable) and its rows were committed (2a165e8). At that commit
``make -j2 -k signoff`` ran again, ending at 05:41 UTC with exit status
0: both sign-off runs, ``make checks``, ``make targets``, ``make handoff``
and ``make check-handoff``.

Verdicts
--------

* ``signoff run signoff/csv_sector.toml``: **SIGNOFF PASS**, 29 checks
  passed.
* ``signoff run signoff/csv_top.toml``: **SIGNOFF PASS**, 31 checks passed,
  the lock, the partition's level and the record among them.
* ``signoff run signoff/csv_sector.toml --release`` (ended 05:35 UTC) and
  ``signoff run signoff/csv_top.toml --release`` (ended 05:48 UTC), at
  commit 2a165e8, each with its own ``--out``: **SIGNOFF PASS** at both, 29
  and 31 checks passed.
* ``make checks``, ``make targets`` and ``make check-handoff``: every check
  passed and refused its bad input.

Then ``make flat-report LAYOUT_COMMIT=b68ba0a``, ``make spare-list``,
``make spare-reach``, ``make handoff-manifest`` and ``make pictures`` ran
on the build. ``make spare-reach`` fails on its own limit of 100 um for the
checkers and the output stage, as on every layout since release 1.1 (README).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.1.2
   * - Top setup WNS, ss / tt / ff (ns)
     - +1.005 / +3.239 / +4.055
     - +0.735 / +3.181 / +4.017
   * - Top hold WNS, ss / tt / ff (ns)
     - +0.368 / +0.138 / +0.050
     - +0.309 / +0.086 / +0.015
   * - Partition setup / hold WNS (ns)
     - +1.167 / +0.101
     - +1.167 / +0.101
   * - Insertion, worst at ss (ns, flat)
     - 5.621
     - 5.452
   * - Skew of ``clk``, ss / tt / ff (ns, flat)
     - 0.467 / 0.296 / 0.190
     - 0.610 / 0.350 / 0.207
   * - Least clock-pin margin, ss / ff (ns)
     - +0.033 / +0.034
     - +0.009 / +0.063
   * - Top cell area (um2)
     - 186,815
     - 188,844
   * - Hold cells at the top (share of cell area)
     - 251 (1.21%)
     - 400 (1.90%): 314 hold-repair, 86 output padding
   * - Top power on the workload at tt (mW)
     - 82.29
     - 82.60
   * - Top clock pin slew at tt (ps)
     - 146.0
     - 132.3
   * - Excepted endpoints at the top
     - 474
     - 498

The worst setup path is again the read of ``u_map_a0`` into
``u_regs.response_rdata``, whose ``clk0`` lands 0.259 ns after the register
(risk analysis). The worst clock pin slew is ``u_stub_input.in_lock_e3``,
behind ``clock_far_1``. The least clock-pin margin is ``u_sector2``'s at ss:
its pin lies up to 0.092 ns after ``T - I`` against a window of 0.1 ns. The
clock-pin stage read it 0.103 ns late on the flow's extraction and took no
cell out, since the only one ahead of its leaf (0.23 ns) would have put the
pin as far early; in the efc6a6a layout, from the same ECO database, the
same pin was 0.036 ns late. What moved it was not traced. The causes of the
rise in hold cells and in excepted endpoints were not traced either.

Not done
--------

* The slow antenna rounds of the top's detailed route and ECO are as
  before; the ECO of this build took 12,717 s (record "Layout of the
  slave's wait").
* No hold repair follows the repair stage, so the hold that its clock
  buffers cost is taken as measured (+0.015 ns at ff is the block's least).

Partition clock pins on the mended top
======================================

The flat checks (``make targets``) on the top built from the mended sources
(record "Resets and the AXI slave") met every flat timing target, but the
partition budgets missed in two of the four positions: the clock pins of
``u_sector1`` and ``u_sector2`` came late against their due time ``T - I``,
and their ``hit_data`` inputs then missed the hold budget at ff. Sign-off of
the top itself passed, since it judges the partition through its view.

Cause
-----

The ECO pads each partition pin that is early against the latest pin (here
``u_sector0``) with the cell that brings it nearest, and the finest cell
ahead of a leaf buffer is a ``clkbuf_16`` of about 0.18 ns. ``u_sector1`` and
``u_sector2`` were 0.11 ns short, so each got one (``clock_align9948``,
``clock_align9949``) and overshot by 0.07 ns. The trim of the partition
branch then left the pins' middle 0.09 ns late, and the routed pad wire of
``u_sector2`` came out at 0.127 pF against 0.048 pF for ``u_sector1``. The
ECO report on its own estimate::

    partition pin u_sector1/clk: 2.648 ns, target 2.759 ns (T - I 2.679 ns), now 2.825 ns, 1 cells ahead of clk_u_sector1_leaf
    partition pin u_sector2/clk: 2.649 ns, target 2.759 ns (T - I 2.679 ns), now 2.826 ns, 1 cells ahead of clk_u_sector2_leaf
    partition branch trim: pins' middle -0.106 ns from T - I, after insert sky130_fd_sc_hd__clkbuf_16 clk_partitions_root +0.089 ns (T 5.040 ns)

Fix
---

A stage after the repair stage, ``6_clock.odb`` (``flow/csv_top/clock_pins.tcl``),
extracts the routed top at each corner's own rules, takes out the delay cells
ahead of each partition's leaf buffer while the pin lies more than half the
cell's delay after ``T - I``, routes the changed nets and fills. The cell and
the leaf buffer are both ``clkbuf_16``, so the net ahead keeps its load and
the pin moves by the cell's delay. Its report (``reports/clock_pins.txt``)::

    routed: u_sector1/clk 2.899 ns, T - I 2.705 ns, +0.194 ns off
    routed: u_sector2/clk 3.028 ns, T - I 2.705 ns, +0.322 ns off
    u_sector1/clk: clock_align9948 taken out ahead of clk_u_sector1_leaf (0.231 ns), was +0.194 ns off, now -0.034 ns
    u_sector2/clk: clock_align9949 taken out ahead of clk_u_sector2_leaf (0.278 ns), was +0.322 ns off, now +0.089 ns
    after: u_sector0/clk 2.783 ns, T - I 2.706 ns, +0.078 ns off
    after: u_sector1/clk 2.760 ns, T - I 2.706 ns, +0.055 ns off
    after: u_sector2/clk 2.770 ns, T - I 2.706 ns, +0.065 ns off
    after: u_sector3/clk 2.765 ns, T - I 2.706 ns, +0.059 ns off

The estimate for ``u_sector2`` before routing was 0.024 ns late of the routed
figure, since the new wire to its leaf is shorter than the old pad wire. The
stage took 240 s. The four pins now lie within 0.023 ns of each other and
0.055 to 0.078 ns late; moving the whole branch earlier would need a cell
under 0.1 ns ahead of its root, which the kit's clock buffers do not give,
so it stays as it is.

Before and after
----------------

Flat timing and budget checks (``make targets``) on sign-off's parasitics,
margins in ns; the partition budgets are worst of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage
     - After
   * - Clock pin margin at ss, ``u_sector0`` to ``u_sector3``
     - +0.033, -0.083, -0.211, +0.051
     - +0.033, +0.056, +0.046, +0.051
   * - Clock pin margin at ff
     - +0.034, -0.003, -0.044, +0.043
     - +0.034, +0.052, +0.051, +0.043
   * - Input hold margin at ff (``hit_data``)
     - +0.004, -0.031, -0.070, +0.013
     - +0.004, +0.021, +0.020, +0.013
   * - Flat setup WNS, ss / tt / ff
     - +1.005 / +3.239 / +4.055
     - +1.005 / +3.239 / +4.055
   * - Flat hold WNS, ss / tt / ff
     - +0.386 / +0.138 / +0.051
     - +0.386 / +0.138 / +0.050
   * - Insertion delay, worst at ss / tt / ff
     - 5.816 / 3.242 / 2.149
     - 5.620 / 3.115 / 2.068
   * - Skew of ``clk``, ss / tt / ff
     - 0.653 / 0.418 / 0.268
     - 0.467 / 0.296 / 0.190

Sign-off of the top on the new layout (``signoff run
signoff/csv_top.toml``): every layout check passed (slack, electrical,
clocks, antenna, routing, DRC, LVS); setup +1.005 ns at ss, hold +0.050 ns at
ff, cell area 186,820 um2. The bench-based checks of that run failed on the
new response bound of the bench (below), not on the layout.

Not done in this record
-----------------------

* The sign-off run above was made while the bench's new bound check
  (commit 4a5b579) failed every swap, which the mended core answers at
  commit + 6 where the interface note had said four. The note and the
  specification give six for a swap since commit 21d6bc3 and the bench
  since bac931e; both levels were signed off again on this layout at commit
  00fc577 (SIGNOFF PASS, 28 and 30 checks, the lock not compared in that
  folder) and in the release run (record "Release 1.1.1").
* The ECO's pin padding itself is unchanged; this stage mends its result.

Closure pass
============

Both levels were built again from the RTL of commit 9131e12, whose one change
since the freeze registers the mask read address at the partition pin
(review row 18). The partition's layout was made by the flow of commit
9e19d08 (``make flow-sector``), its whole sign-off run recorded with
``signoff run signoff/csv_sector.toml --record``; the top followed on the
partition's new views.

Partition
---------

What changed and why:

* The read select of the 12 mask words missed setup at ss by 0.011 ns in the
  first pass. It now starts from a register at the ``cfg_mask_addr`` pins, and
  the read register's useful-skew hook is gone. Setup at ss after the tree
  went from +0.129 ns to +1.317 ns.
* The first pass routed at 58.7% of a core sized at 50% of the scan netlist.
  Area by origin on its routed database, from the scan netlist's
  143,349 um2 of logic: upsizing by repair +20,030 um2 (10,599 at placement,
  9,431 after global routing), taps 5,479, clock tree about 7,000, placement
  buffers 3,934, antenna diodes 3,801, hold buffers 2,222, port buffers 2,061.
  The core is now sized for that growth, 32% over the scan netlist.
* The ECO's second round repairs slew and capacitance only where the extracted
  layout breaks a limit: on this clean layout ``repair_design`` stopped there
  with RSZ-0074 on a net whose global route the incremental router had not
  rebuilt.

Verdict: SIGNOFF OPEN. 27 checks pass; the one open item is the locked
outline goal, whose formula names figures that no check measures (a 'tool:'
row in ``signoff/pending``); the project's outline target stands in and
passes.

Lines from the report::

    slack      39 of 39 items passed
    antenna    1 of 1 items passed
    electrical 13 of 13 items passed
    clocks     10 of 10 items passed
    drc        3 of 3 items passed
    lvs        9 of 9 items passed
    goals      error aspect_ratio: this run measured no figure width_um
    SIGNOFF OPEN csv_sector (not signed off): 27 passed; open: goals

Figures from ``report.json`` of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Setup WNS, func (ns)
     - +1.415
     - +2.003
     - +2.229
   * - Setup WNS, shift (ns)
     - +16.133
     - +17.762
     - +18.459
   * - Hold WNS, func (ns)
     - +0.416
     - +0.213
     - +0.090
   * - Hold WNS, shift (ns)
     - +0.416
     - +0.213
     - +0.090

Clock slew 103.2 ps at tt, port skew 0.220 ns, DRC 0, LVS clean, static IR
drop 0.010%, die 891.48 x 459.68 um (409,796 um2), core 871.24 x 437.92 um.
``make target-layout-sector``: hold buffers 229 (1.19% of the cell area),
utilization 50.5% of the core, outline 1.939:1. The partition's insertion at
its pin's slew (``.insertion`` files): 2.286 ns mean at ss (2.118 to 2.516),
1.334 at tt, 0.911 at ff.

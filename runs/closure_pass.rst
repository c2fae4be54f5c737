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

Top
---

The top was built again on the partition's new views with the flow of
commit 9e19d08 (``make flow-top``). At the stop it had passed floorplan,
placement, clock tree, global routing and a first clean detailed route; the
detailed route after the antenna repair was still running, so there is no
closure-pass sign-off of the top yet.

What changed and why:

* Floorplan: the taller partitions (459.68 um) make the column 1952.96 um with
  channels of 38.08 um; the die is 2055.28 x 2034.56 um (4,181,558 um2,
  1.010:1), within the locked 4,600,000 um2 and 1.0 to 1.2.
* Long nets: the first pass's diode piles (up to 34 diodes on one net) broke
  the slew limit. Nets are now buffered at placement so that no wire between
  buffers runs longer than 400 um: 1,179 buffers on 1,056 nets. Antenna
  violations at global routing fell from 912 to 771, the diodes that five
  repair rounds added from 2,319 to 1,064, and 6 violations were left for the
  routed repair (12 in the first pass).
* Clock tree: the trials on the first pass's placement are in the run table.
  On this placement, after the tree stage (placement parasitics, ss): top
  ``clk`` registers 4.672 to 4.874 ns, ``aclk`` registers 4.765 to 4.956 ns,
  SRAM ``clk0`` 4.935 to 4.962 ns, partition pins 2.369 to 2.460 ns (with the
  partition's own 2.118 to 2.516 ns, registers 4.487 to 4.976 ns), so about
  0.49 ns across both levels; the slowest register clock pin sees 0.189 ns
  (first pass: 0.478 ns). At ff the top registers lie within 1.782 to
  1.878 ns.
* Hold in the ECO is repaired with a 0.05 ns margin at the top (tt missed by
  0.011 ns after a 0.02 ns margin in the first pass); not yet run.

Figures before detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS ss (ns)
     - Hold WNS ff (ns)
     - Note
   * - clock tree
     - +1.156
     - +0.044
     - hold repair 721 um2, 0.38% of the cell area
   * - global route
     - +0.951
     - +0.092
     - no overflow on any layer

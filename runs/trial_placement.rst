Trial placement of both levels
==============================

Both levels were taken from synthesis through floorplan, power grid, scan flop
replacement, global and detailed placement with the project's stages, at the
real 12.5 ns period, and timed at ss_100C_1v60 with 5% derates, the specified
uncertainty, scan flops and clock gates in, ideal clocks and placement
parasitics.

First placement
---------------

At ``MAX_CLUSTERS`` = 4, the flat partition missed setup on one group of
paths, all of them a feed-through of the partition::

    wns -1.096 ns
    tns -29.293 ns
    cfg_mask_addr[2] -> cfg_mask_rdata[9]      1   -1.096
    cfg_mask_addr[2] -> cfg_mask_rdata[4]      1   -1.078

The mask read data was combinational from the address pins, so the top's
register, the partition's 12-word select and the wire back to the top shared
one cycle between two port budgets. The top had a second group::

    u_regs -> s_axi_rdata[9]                   1   -0.739

where a ``clk`` register drove an AXI output that is budgeted on ``aclk``, so
the path could start half an ``aclk`` period before the capture.

Fixes in RTL
------------

* The partition registers its mask read data, and the top takes it one edge
  later, as it takes map words (e3167f8). No path crosses the partition from an
  input to an output.
* Every AXI output comes from an ``aclk`` register in the slave (90f6704).
* Each lane of the partition has its own ``large_min`` snapshot and half select,
  so no register drives more than one lane (e3ffa3c).
* ``MAX_CLUSTERS`` went from 4 to 3 (sizing record), and ``lc_first``, which the
  top never read, was removed (1d72a85).

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Outline (um)
     - Utilization
     - WNS func / shift (ns)
     - TNS func (ns)
     - Hold WNS func (ns)
   * - csv_sector, before
     - 24,394 (K = 4)
     - 851.92 x 429.76 core
     - 44.2% estimate
     - -1.096 / 
     - -29.29
     - -0.258
   * - csv_sector, after
     - 21,808 and 4,379 taps
     - 806.84 x 405.28 core, 827.08 x 427.04 die
     - 50.3%
     - +0.145 / +17.37
     - 0
     - -0.262
   * - csv_top, after
     - 18,988 and 16,348 taps
     - 1990.88 x 1966.56 die (1.012:1)
     - 70.7% with macros
     - +1.864 / +15.61
     - 0
     - +0.289

The worst remaining paths are the partition's address-to-read-register path
(+0.145 ns, 35 endpoints) and, at the top, the SRAM read after the falling
edge into the read register (+1.86 ns). Channels between the partitions are
38.08 um. The SRAM column is at x = 1247.59 um with ``u_map_a0`` MX,
``u_map_b0`` R0, ``u_map_a1`` MX and ``u_map_b1`` R0, bands of 81.2 um and a gap
of 62.2 um.

Not checked here
----------------

* Hold is read before the clock tree, with ideal clocks: the partition's
  -0.262 ns is the removal check on ``rst_n``, whose minimum input delay is 0.
* The SRAM has a typical view only, so every figure that rests on it is an
  estimate.
* The farthest load on each ``dout0`` net sits 106 to 119 um from its pin,
  against the 100 um of the plan; capacitance is within the limit at
  placement and is judged again after routing.

Pictures: ``csv_sector_place.png`` and ``csv_top_place.png``, made by
``flow/picture.py`` from the placed databases.

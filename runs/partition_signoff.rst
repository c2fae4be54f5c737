First whole sign-off of the partition
=====================================

The partition was taken through scan stitching, clock tree, global and
detailed routing and GDS, and ``signoff run signoff/csv_sector.toml`` was run
whole on it. Its figures are recorded in ``runs/signoff.csv`` (commit 7436b70).
The layout predates the second antenna repair after detailed routing and the
slew margin for antenna diodes that f78d6cd added to the flow.

Verdict: SIGNOFF FAIL, with every failing item listed in ``signoff/pending``, so
the next run with the same layout reads OPEN. 24 checks pass, among them
bench, coverage, mutants, gate simulation, equivalence, RTL match, structure,
crossings, placement, grid, routing, power, IR drop, DRC and LVS.

Lines from the report::

    antenna   39 nets break an antenna rule: net1 on met2 at
              u_mask/g_lane[2].large_min_q[0]/D (ratio 722.60, at most 400.00)
    slack     setup/func/ss_100C_1v60 -0.48346 ns, cfg_mask_addr[3] to
              u_mask/cfg_mask_rdata[26]/D; 26 of 4401 endpoints miss
    electrical slew/func/ss_100C_1v60 219 pins over; worst
              g_lane[2].u_former/_05704_/B1 1.517 ns (at most 1)
    drc       0 violations, 236 KLayout rules
    lvs       0 opens, 0 shorts
    ir        drop/VPWR 0.012 % (at most 1)

Diagnosis
---------

* The setup miss is one input path. The port net of ``cfg_mask_addr[3]``
  carries 164 fF because global placement pulled its port buffer away from the
  pin, so the 12-word select that follows the 6.25 ns input budget is late.
  The address-to-read-register path had only +0.145 ns at placement.
* The slew and the one capacitance miss sit on nets that the antenna repair
  loaded with diodes after timing repair had sized their drivers.
* The antenna misses are long met2 and met3 runs from the per-lane
  ``large_min`` snapshot registers into the window networks.

Next fixes, none of them run yet: keep the port buffers of the configuration
inputs at their pins (a placement keep-out or fixed buffer), repair antennas
after detailed routing and route the touched nets again, and repair slew with
the diodes in place, as an ECO stage on the routed database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS func, ss_100C_1v60
     - -0.483 ns (26 endpoints)
   * - Setup WNS shift, ss_100C_1v60
     - +16.02 ns
   * - Hold WNS func and shift, ff_n40C_1v95
     - +0.043 ns
   * - Clock insertion, mean at the registers
     - 4.31 ns (with the 1.5 ns source latency of the budget)
   * - Clock skew in the partition
     - 0.418 ns
   * - Clock slew at the typical corner
     - 111 ps (limit 150)
   * - Utilization, core
     - 54.9%, 806.84 x 405.28 um
   * - Cells placed, cell area
     - 24,253, 174,079 um2
   * - Wire length, vias
     - 964,017 um, 179,500
   * - Power on the workload
     - 9.62 mW
   * - Router violations, DRC, LVS
     - 0, 0, clean

Not checked here: flat timing across both levels, and the top, whose routing
had not finished. Picture: ``csv_sector_route.png``.

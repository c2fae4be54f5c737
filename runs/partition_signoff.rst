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

Second layout: ECO stage and port buffers
=========================================

The partition was laid out again from placement at commit 8ca9331 and later,
with each port buffer moved back beside its pin before repair, and with a new
stage ``6_eco`` between detailed routing and the final database: repair of
slew, capacitance, setup and hold on the extracted routed layout, routing of
the changed nets only, and antenna repair after it. Each row below is a whole
``signoff run signoff/csv_sector.toml`` of one layout; the last one was run
with ``--record`` with the flow of commit 203b9e7, which made the same layout and views (figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Setup func ss (ns)
     - What else failed
   * - port buffers at their pins, ECO without clock edits
     - FAIL
     - -0.158 (11 endpoints)
     - only stale pending rows: antenna and electrical passed
   * - read register clocked 0.35 ns later in the ECO
     - FAIL
     - +0.064
     - one new clock net unrouted (made before the incremental router
       started), and the delayed registers 0.41 ns after the mean arrival
       where registers at ports may stand 0.3 ns from it
   * - read register clocked to 0.22 ns after the mean
     - OPEN
     - -0.011 (3 endpoints)
     - nothing; recorded
   * - read register clocked to 0.26 ns after the mean, setup margin 0.2 ns
     - FAIL
     - -0.042 (1 endpoint)
     - port skew 0.341 ns; this layout was dropped and the previous one made
       again from the same inputs, with the same figures

Lines from the recorded run::

    slack     setup/func/ss_100C_1v60 -0.010683 ns, cfg_mask_addr[2] to
              u_mask/cfg_mask_rdata[15]/D; 3 of 4401 endpoints miss
    slack     hold/func/ff_n40C_1v95 0.069055 ns
    clocks    port_skew/func/ss_100C_1v60/clk 0.20995 ns (at most 0.3)
    clocks    slew/func/tt_025C_1v80 102.72 ps (at most 150)
    antenna   0 nets break an antenna rule
    electrical slew/func/ss_100C_1v60 0 pins over; worst 0.9056 ns (at most 1)
    ir        drop/VPWR 0.012056 % (at most 1)
    lvs       compared 57016 instances, 23131 nets and 364 ports; 0 opens, 0 shorts
    SIGNOFF OPEN csv_sector (not signed off): 26 passed; open: slack

.. list-table::
   :header-rows: 1

   * - Figure (recorded run)
     - Value
   * - Setup WNS func, ss / tt / ff
     - -0.011 / +2.901 / +4.011 ns
   * - Setup WNS shift, ss / tt / ff
     - +17.74 / +20.65 / +21.76 ns
   * - Hold WNS, ss / tt / ff (both modes)
     - +0.356 / +0.165 / +0.069 ns
   * - Insertion, mean at the registers at ss (with the 1.5 ns source latency)
     - 4.548 ns; 2.272 ns from the pin at a 0.3 ns pin slew (flow)
   * - Registers at ports, farthest from the mean (ss)
     - 0.210 ns (limit 0.3)
   * - Cell area, power on the workload
     - 186,490 um2, 9.82 mW
   * - IR drop VPWR / VGND
     - 0.012% / 0.009%
   * - DRC, LVS, antenna
     - 0, clean, 0

The miss is the 12-word read select of the mask behind the 6.25 ns input
budget of ``cfg_mask_addr``. Flat timing of the earlier layouts put these
partition pins about 2.5 ns after the top's clock edge, so the budget gives
the top far more than it uses.

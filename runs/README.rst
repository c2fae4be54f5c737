Runs
====

Each row is a run that decided something. Slack figures are at ss_100C_1v60
with 5% derates and the specified uncertainty; before the clock tree they use
ideal clocks and placement parasitics. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS func / shift (ns)
     - TNS func (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - sizing
     - c814d6e
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see the sizing record
   * - first placement, flat partition
     - 6f63cde
     - csv_sector
     - detailed placement
     - -1.096 / 
     - -29.29
     - -0.258
     - 
     - 
     - 161,944
   * - trial placement
     - d04f9e4
     - csv_sector
     - detailed placement
     - +0.145 / +17.37
     - 0
     - -0.262
     - 
     - 
     - 144,584
   * - trial placement
     - d04f9e4
     - csv_top
     - detailed placement
     - +1.864 / +15.61
     - 0
     - +0.289
     - 
     - 
     - 

   * - first whole sign-off
     - 7436b70
     - csv_sector
     - GDS, sign-off FAIL (antenna, slack, electrical)
     - -0.483 / +16.02
     - -4.98
     - +0.043 (ff)
     - 0
     - 0
     - 174,079

   * - first whole sign-off
     - 042f36d
     - csv_top
     - GDS, sign-off FAIL (antenna, electrical, hold, clock slew, levels)
     - +0.296 / +14.05
     - 0
     - -0.010 (ff)
     - 0
     - 0
     - 181,814

   * - partition layout with port buffers at their pins and the ECO stage
     - 8ca9331
     - csv_sector
     - GDS, sign-off FAIL (setup; stale pending rows)
     - -0.158 / 
     - -1.02
     - +0.068 (ff)
     - 0
     - 0
     - 186,320

   * - read register clocked 0.35 ns later in the ECO
     - f950517
     - csv_sector
     - GDS, sign-off FAIL (one unrouted clock net, port skew 0.41 ns)
     - +0.064 / 
     - 0
     - 
     - 0
     - 
     - 186,550

   * - read register clocked to 0.22 ns after the mean (recorded)
     - c81c527
     - csv_sector
     - GDS, sign-off OPEN (setup)
     - -0.011 / +17.74
     - -0.019
     - +0.069 (ff)
     - 0
     - 0
     - 186,490

   * - read register clocked to 0.26 ns after the mean, margin 0.2 ns
     - not committed
     - csv_sector
     - GDS, sign-off FAIL (setup, port skew 0.341 ns); dropped
     - -0.042 / 
     - -0.042
     - 
     - 0
     - 
     - 186,540

   * - configuration input budget 5.0 ns (trial, not kept)
     - not committed
     - csv_sector
     - GDS, sign-off FAIL (sdc: input delay under 6.25 ns; port skew 0.53 ns)
     - met / 
     - 0
     - 
     - 0
     - 
     - 

   * - second top layout, on the ECO partition's views (recorded)
     - eed446c
     - csv_top
     - GDS, sign-off FAIL (tt hold -0.011; antenna 2, slew 171 pins, clock slew 415 ps, levels open)
     - +1.519 / +14.86
     - 0
     - +0.012 (ff), -0.011 (tt)
     - 0
     - 0
     - 175,083

   * - closure pass, partition: registered mask read address, core for 50% routed (recorded)
     - 9e19d08
     - csv_sector
     - GDS, sign-off OPEN (locked outline goal unreadable, tool)
     - +1.415 / +16.13
     - 0
     - +0.090 (ff)
     - 0
     - 0
     - 186,221

   * - closure pass, top clock tree trials on the first pass's placement
     - not committed
     - csv_top
     - clock tree: top registers 0.92, then 0.24 ns apart at ss (legalized balancing, group buffers at the registers' centre, clkbuf_2 delay chains)
     - +1.70 / 
     - 
     - +0.030 (ff)
     - 
     - 
     - 

   * - closure pass, top: 400 um wire bound, planned clock tree; routed, before its ECO (not recorded)
     - 9e19d08
     - csv_top
     - route, sign-off FAIL (antenna 6 nets, slew 3 pins, stale pending rows; flat skew 1.007 ns)
     - +0.932 / +14.68
     - 0
     - +0.041 (ff)
     - 0
     - 0
     - 180,996

   * - clean rebuild, make signoff from a fresh clone (stopped in the top's ECO)
     - 3670f0d
     - both
     - partition sign-off OPEN as recorded (record 17 of 17); top routed, identical to the working build
     - +1.415 / +16.13 (partition)
     - 0
     - +0.090 (ff, partition)
     - 0
     - 0
     - 186,221 (partition)

   * - top ECO: clock aligned by register group and by branch both ways, partition outputs buffered, no diode-pile split (recorded)
     - 7248480
     - csv_top
     - GDS, sign-off OPEN (partition level and locked outline goal, tool); flat skew 0.515 ns at ss; output hold budget of u_sector2 missed by 0.086 ns; ECO 43.5 min
     - +1.117 / +14.87
     - 0
     - +0.055 (ff)
     - 0
     - 0
     - 181,430

   * - top ECO as above, with delay cells on the 17 partition outputs nearest their hold budget (final)
     - 73cee06
     - csv_top
     - GDS, sign-off OPEN (tool rows only); flat targets met; budgets: two clock pins 0.014 and 0.027 ns late at ff; ECO 56 min
     - +1.113 / +14.86
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 181,648

   * - clean make signoff with the partition views timed per corner (not adopted)
     - 9cff3c6
     - both
     - GDS; partition equal to the working one, sign-off OPEN (tool row); top sign-off FAIL: three unrouted ECO nets, one antenna, 9 slew pins, clock slew 162 ps at tt; stopped before targets
     - +1.106 / +14.56
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 182,182

   * - repair stage after the ECO, on a copy of the top of the 9cff3c6 run (recorded)
     - dd739c9
     - csv_top
     - GDS, sign-off OPEN (tool rows only) after ``--record``; flat targets and every partition budget met; stage about 15 min
     - +1.106 / +14.57
     - 0
     - +0.056 (ff)
     - 0
     - 0
     - 182,357

   * - release 1.0: make signoff from a fresh clone with an empty build/ (recorded)
     - ff78e7f
     - both
     - GDS; partition sign-off OPEN and top sign-off OPEN (tool rows only); flat targets and every partition budget met; layouts equal to the repair stage's trial
     - +1.106 / +14.57 (top), +1.415 / +16.13 (partition)
     - 0
     - +0.056 (ff, top)
     - 0
     - 0
     - 182,357 (top)

   * - release 1.0.1: make signoff from a fresh clone with an empty build/, limits with the corrected outline goal (recorded)
     - 61f89a3
     - both
     - GDS; partition and top SIGNOFF PASS, ``--release`` PASS at both; flat targets and every partition budget met; layouts equal to release 1.0
     - +1.106 / +14.57 (top), +1.415 / +16.13 (partition)
     - 0
     - +0.056 (ff, top)
     - 0
     - 0
     - 182,357 (top)

   * - spare cells, development run (partition signed off but for the record; top stopped in detailed routing)
     - 86d16e0
     - both
     - partition GDS, sign-off OPEN (record only); top detailed route
     - +1.132 / +16.12 (partition)
     - 0
     - +0.101 (ff, partition)
     - 0
     - 0
     - 189,945 (partition)

   * - spare cells, second session (partition from a clean clone, signed off but for the record; top with quiet-spot clusters routed, its ECO past a pin without access point on a retry and stopped unfinished)
     - 95cdd69, 226623f
     - both
     - partition GDS, sign-off OPEN (record only); top detailed route, ECO first route (stopped)
     - +1.167 / +16.13 (partition); +1.208 routed (top)
     - 0
     - +0.101 (ff, partition)
     - 0
     - 0
     - 189,910 (partition)

   * - spare cells, third session (clean clone stopped at the partition's GDS, mended; top route repeated the quiet-spot build; the ECO's unwired nets located, held-wire trials not adopted)
     - 8db1f6c, 3bda477
     - both
     - partition GDS, sign-off OPEN (record only); top detailed route (first antenna round), ECO first route (stopped after 19 iterations at 2,981 violations)
     - +1.167 / +16.13 (partition)
     - 0
     - +0.101 (ff, partition)
     - 0
     - 0
     - 189,910 (partition)

   * - spare cells, fourth session (clock alignment and output hold cells in the global-route stage; development copy of the top from its clock tree; clean clone of 65baa75 to the top's route, partition record renewed)
     - 65baa75
     - both
     - partition sign-off PASS after --record; top route clean (9,048 s in the copy), ECO (7,135 s) and repair stage clean; top sign-off in the copy all checks but the record (lvs and levels with the judged partition GDS); flat targets met; clock-pin budget at ss missed at u_sector1 and u_sector2 (-0.025, -0.051 ns)
     - +1.167 / +16.13 (partition); +1.443 (top, ECO's extraction of the routed top)
     - 0
     - +0.101 (ff, partition); +0.016 (ff, top, same extraction)
     - 0
     - 0
     - 189,910 (partition)

   * - release 1.1 (clean clone of 65baa75 to the top's route, taken up at 0b19155 from the top ECO: per-corner extraction in the ECO, partition pins padded ahead of their leaves)
     - 0b19155
     - both
     - SIGNOFF PASS at both levels and --release PASS at both; checks, flat targets, budgets in all four positions, layout and spare targets met
     - +1.167 / +1.220 (partition / top, ss)
     - 0
     - +0.101 / +0.055 (partition / top, ff)
     - 0
     - 0
     - 189,910 / 187,990 (partition / top)

   * - release 1.2 change in metal alone (patch ``eco/release_1_2_spares.tcl`` on release 1.1's final top, placement estimates at ss; no wire drawn)
     - cfbda4e
     - csv_top
     - stopped before routing: 24 of 92 changed nets over the 1.0 ns slew limit (19 on met2 figures), all in or toward the checkers; the register, read-back and pipeline alone pass
     - +1.937 (worst new path, ss, estimate)
     - 
     - 
     - 
     - 
     - 187,990 (release 1.1, unchanged)

   * - reset mend (new build of both levels from the mended sources, machine replaced, empty build)
     - 73b09ba
     - both
     - SIGNOFF PASS at both levels (29 and 30 checks, the top's record renewed); make checks PASS; flat targets, hand-off and release not run
     - +1.167 / +1.005 (partition / top, ss)
     - 0
     - +0.101 / +0.051 (partition / top, ff)
     - 0
     - 0
     - 189,910 / 186,870 (partition / top)

   * - partition clock pins (stage 6_clock.odb on the reset mend's top: two pad cells out ahead of u_sector1 and u_sector2 leaves)
     - 64b227c
     - csv_top
     - every layout check of the top's sign-off passed (its bench-based checks failed on the bench's new swap bound, since mended); flat targets and partition budgets in all four positions met (clock pin margins +0.033 ns or more at ss, +0.034 at ff)
     - +1.005 (top, ss)
     - 0
     - +0.050 (top, ff)
     - 0
     - 0
     - 186,820 (top)

   * - release 1.1.1 (fresh clone with an empty build, flow files of 64b227c, re-judged at fbe66ff)
     - 64b227c
     - both
     - SIGNOFF PASS at both levels (29 and 31 checks) and --release PASS at both; checks, flat targets, budgets in all four positions, layout and spare targets met
     - +1.167 / +1.005 (partition / top, ss)
     - 0
     - +0.101 / +0.050 (partition / top, ff)
     - 0
     - 0
     - 189,910 / 186,815 (partition / top)
   * - slave's wait, fresh clone
     - bc769e7
     - both
     - final GDS; top skew check failed
     - partition +1.167; top -2.558 (flow view, flow-only path)
     - 
     - partition +0.101; top -1.720 / -0.681 (flow view, slow / fast)
     - 0
     - 0
     - 189,910 (partition)
   * - repair stage, far clock pins to a leaf of matching arrival (same build)
     - efc6a6a
     - csv_top
     - skew check passed (0.481 ns at ss); top sign-off failed on clock slew at tt (175.77 ps, 11 pins) and its record row
     - +0.683 (top, ss)
     - 0
     - +0.071 (top, ff)
     - 0
     - 0
     - 188,772 (top)
   * - repair stage, any buffer of matching arrival, far diodes destroyed (same build)
     - 08b5e3d
     - csv_top
     - repair stage crashed in its antenna repair (signal 11)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 1.1.2 (same build, far diodes moved; record renewed at 2a165e8)
     - b68ba0a
     - both
     - SIGNOFF PASS at both levels (29 and 31 checks) and --release PASS at both; checks, flat targets, budgets in all four positions, layout and spare targets met
     - +1.167 / +0.735 (partition / top, ss)
     - 0
     - +0.101 / +0.015 (partition / top, ff)
     - 0
     - 0
     - 189,910 / 188,844 (partition / top)

Records: ``release_1_1_2.rst`` (release 1.1.2: the repair stage's clock-pin step mended in three runs on the build of the slave's wait, verdicts and figures against release 1.1.1), ``slave_wait_layout.rst`` (the layout of the slave's wait: cause
and fix, the AXI race simulation, the partition signed off and the top
stopped by its skew check after the repair stage), ``release_1_1_1.rst`` (release 1.1.1: the clean run of the mended sources, its restarts, verdicts and figures against release 1.1), ``clock_pins.rst`` (the partition clock pins of the mended top: the ECO's pad cells that overshot, the stage that takes them out, and the budgets before and after), ``reset_mend.rst`` (the mend of the resets: cause and fix, the new tests and the reset race simulation, and the layout run from the mended sources), ``eco_1_2_figures.rst`` (release 1.2's ECO layout in its development build, timing beside release 1.1's), ``eco_1_2_metal_only.rst`` (the change of release 1.2 mapped onto release 1.1's spare cells and stopped before any wire, with the slew figures of each changed net and why the checkers cannot be reached), ``spares_development.rst`` (spare cells: the builds of both levels with them, the ECO's loose ends, the antenna repair and the quiet-spot sites), ``release_1_1.rst`` (release 1.1: spare cells at both levels, the clean run taken up at the top ECO, the cause and fix of the clock-pin miss, its verdicts and its figures against release 1.0.1), ``release_1_0_1.rst`` (release 1.0.1: the clean run with the corrected outline goal, its verdicts and its figures against release 1.0), ``release_1_0.rst`` (release 1.0: the clean run, its commands, times and verdicts),
``closure_pass.rst`` (both levels of the closure pass), ``top_eco.rst``
(the top's ECO with two-way clock alignment, its sign-off, flat timing and budgets), ``top_signoff.rst`` (the top's whole sign-off runs and the flat timing),
``partition_signoff.rst`` (the partition's whole sign-off runs),
``clean_rebuild.rst`` (make signoff from a fresh clone),
``views_per_corner.rst`` (the partition's views per corner, the budget check with them, and the clean run of 9cff3c6),
``repair_stage.rst`` (the repair stage after the top's ECO and its trial on a copy of the rebuilt top),
``sizing.rst`` (choice of ``MAX_CLUSTERS``), ``trial_placement.rst``
(the first placements of both levels and the long paths fixed in RTL).

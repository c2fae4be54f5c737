First whole sign-off of the top
===============================

The top was routed to GDS with the flow of commit 7436b70, on the routed
partition's LEF and Liberty views, and ``signoff run signoff/csv_top.toml`` was
run whole on it at commit 042f36d (scripts unchanged since 7436b70).

Verdict: SIGNOFF FAIL. 22 checks pass, among them bench, coverage, mutants,
equivalence, RTL match, placement, macros, grid, routing, power, IR drop, DRC
(0 markers) and LVS. The misses, with the tool's lines:

* ``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant. They
  are, by design: the slave answers only OKAY and SLVERR. Listed under
  ``[[allow]]`` with that reason, which makes the check pass.
* ``crossings``: the two reset inputs into the three reset synchronizers had no
  ``[[crossing]]`` entry. Listed as ``reset`` crossings in ``func``, which makes
  the check pass.
* ``gatesim``: the pending row for the missing final netlist was stale; the
  final netlist passes every run, so the row was removed.
* ``antenna``: ``10 nets break an antenna rule ... net6985 on met2 at
  place6984/A (ratio 608.80, at most 400.00)``.
* ``electrical``: ``364 pins over; worst u_map.u_map_a0.u_macro/csb0 1.353 ns
  (at most 1)`` and ``u_map.u_map_b0.u_macro/dout0[1] 29.92 fF (at most 27.56)``.
  The SRAM inputs are driven from the logic column without a buffer beside the
  macro, and one ``dout0`` net has its first load beyond 100 um (review row 8).
* ``slack``: ``hold/func/ff_n40C_1v95: -0.01047 ns, scan_in[6] to
  u_sector3/scan_in[0]``, a port path that hold repair did not see.
* ``clocks``: ``slew/func/tt_025C_1v80: 302.29 ps (at most 150),
  u_stub_input.fields_e4[32]/CLK; 96 of 1881 pins over``, behind the delay
  cells that balance early register groups.
* ``levels``: the partition's run said FAIL.
* ``record``: no row for the top yet.

A second whole run at commit 79d7b3a, with the crossings, the allowed constant
outputs and the pending rows in place, recorded the top's figures in
``runs/signoff.csv``. It passed 25 checks, left antenna, slack, clocks,
electrical and levels open, and failed only ``record``, on the pending row for
the missing record, which that run had just made stale; the row is removed.

Figures (the top is timed with the partition's Liberty views, not flat):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS func, ss / tt / ff
     - +0.296 / +2.895 / +3.832 ns
   * - Setup WNS shift, ss
     - +14.05 ns
   * - Hold WNS func, ss / tt / ff
     - +0.227 / +0.099 / -0.010 ns
   * - Clock insertion, mean at the top registers
     - 4.35 ns
   * - Clock skew at the top registers
     - 0.623 ns
   * - Port skew
     - 0.142 ns
   * - IR drop, worst rail
     - 0.048% (0.86 mV)
   * - Power on the workload
     - 78.8 mW, of which 67.4 mW in macros (partitions and SRAMs)
   * - Die, utilization
     - 1990.88 x 1966.56 um, 71.8% with macros
   * - Cells placed, cell area
     - 25,477, 181,814 um2
   * - All levels, cells
     - 93,402
   * - DRC, LVS, router
     - 0, clean, 0

Next fixes, none run yet: buffers beside every SRAM input pin and a register or
buffer within 100 um of every ``dout0`` pin, antenna repair with a re-route of
the touched nets, hold repair that includes the scan ports, and a clock tree
whose balancing delay sits above the leaf buffers so that leaf slew stays
within 150 ps. Flat timing across both levels on the sign-off's parasitics was
not run. Picture: ``csv_top_route.png``.

Second layout of the top
========================

The top was laid out again from floorplan on the views of the partition's
ECO layout, with the flow of commits 8ca9331 to eed446c (port buffers at their
pins, a buffer beside every map macro signal pin, skew buffers where the tree
put each group's driver, balanced partition branch leaves) and an ECO stage
that aligns the clock windows on extracted wires, repairs slew, capacitance,
setup and hold there, and in a second round splits wires that carried piles of
antenna diodes. ``signoff run signoff/csv_top.toml --record`` was run whole on
it with the flow of commit eed446c (figures in ``runs/signoff.csv``).

Verdict: SIGNOFF FAIL. 25 checks pass, among them DRC (0), LVS (172,643
instances, 22,782 nets, 1,090 ports, clean), routing, crossings, equivalence,
gate simulation, power and IR drop. It failed ``slack`` on one hold miss at the
typical corner and on the stale pending row of the old fast-corner miss; the
rest is on the pending list, which now lists every miss of this run:

* ``antenna``: ``2 nets break an antenna rule: net6292 on met3 at
  place6291/A (ratio 923.44, at most 400.00), net6885 on met3 at _15021_/B
  (ratio 584.08)`` (10 nets before).
* ``electrical``: ``slew/func/ss_100C_1v60: 171 pins over; worst
  diode_split9031/A 2.181 ns`` and ``capacitance: place6029/X 360.6 fF (at most
  353.4)``. The SRAM pins and the ``dout0`` nets pass (364 slew misses before,
  all on SRAM inputs). The misses now sit on the buffers that replaced diode
  piles: placed halfway along long wires, they were loaded with diodes again
  by the following antenna round.
* ``slack``: ``hold/func/tt_025C_1v80: -0.010729 ns, u_map.window_upper[41]/Q
  to u_crossbar.neighbour_centre[179]/SCD`` (the flow repairs hold at ss and ff
  only); hold at ff is +0.012 ns, so the old ff row was stale.
* ``clocks``: ``slew/func/tt_025C_1v80: 415.36 ps (at most 150),
  u_stub_input.fields_e6[5]/CLK; 139 of 1881 pins over``: leaf nets that reach
  registers strung along the stub delay line. A split of those leaves into
  groups of four was tried in the ECO and taken out (0.5 ns clock buffers, a
  removal miss of -0.046 ns).
* ``levels``: the partition's run says OPEN.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top timed with the partition's views)
     - Value
   * - Setup WNS func, ss / tt / ff
     - +1.519 / +3.507 / +4.210 ns
   * - Setup WNS shift, ss / tt / ff
     - +14.86 / +17.17 / +17.96 ns
   * - Hold WNS, ss / tt / ff (both modes)
     - +0.021 / -0.011 / +0.012 ns
   * - Clock arrival, mean at the top registers, ss: clk / aclk
     - 4.888 / 4.723 ns
   * - Clock skew at the top registers (sign-off's figure)
     - 0.870 ns
   * - Port skew
     - 0.298 ns (limit 0.5)
   * - Clock slew at tt
     - 415 ps (limit 150)
   * - Cells, cell area, utilization
     - 22,779 placed, 175,083 um2, 71.7% of the core outside the macros' area as the tool counts it
   * - Power on the workload (tt), of it the SRAMs
     - 80.96 mW, 68.21 mW
   * - IR drop VPWR / VGND
     - 0.042% / 0.048%
   * - DRC, LVS
     - 0, clean

Flat timing, insertion delay and skew across both levels, on the two
sign-off runs' netlists and parasitics, are in the next section.

Flat timing across both levels
------------------------------

``make targets`` on the two whole sign-off runs above: the top's and the
partition's final netlists, with each partition instance's parasitics joined
into one file per corner, one session per corner and mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Setup WNS func / shift
     - +1.408 / +12.175 ns
     - +4.210 / +17.207 ns
   * - Hold WNS func / shift
     - +0.021 / +0.021 ns
     - +0.012 / +0.012 ns
   * - Insertion, worst register
     - 5.570 ns (limit 6.0)
     - 2.028 ns
   * - Insertion, top registers min / mean / max (clk)
     - 4.657 / 5.133 / 5.570 ns
     -
   * - Insertion, SRAM clk0 a0 / a1 / b0 / b1
     - 5.213 / 5.202 / 5.199 / 4.941 ns
     -
   * - Insertion, partition registers mean (u_sector0 to 3)
     - 5.060 / 4.970 / 4.967 / 5.055 ns
     -
   * - Skew, clk (limit 0.8)
     - **0.870 ns**, fields_e8[7] at 4.435 to word_late[0][2] at 5.305
     - 0.303 ns
   * - Skew, aclk
     - 0.109 ns
     - 0.043 ns

The partitions' windows now sit inside the top's (in the first layout they
came 0.6 ns after it, skew 1.08 ns); what is left is the spread of the top's
own tree. Hold buffers: partition 1.16%, top 1.30% of standard-cell area;
channels 38.08 um; die 1.012:1; partition utilization 58.7% (missed, target
50%). Each check refused its bad input. Picture: ``csv_top_route.png``.

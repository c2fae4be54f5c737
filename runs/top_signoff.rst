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

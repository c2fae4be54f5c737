Layout of the slave's wait
==========================

This run laid out release 1.1.1 with the AXI slave's wait before a transfer
leaves (review row 25), from a fresh clone with the flow files of release
1.1.1. Only ``csv_axi_slave`` changed, so the partition was rebuilt from
unchanged inputs. The partition was signed off; the top was not, because its
repair stage put one clock pin 1.6 ns late.

Cause and fix
-------------

A master reset by ``aresetn`` may drop its valids and change its address
and data together at the fall. In the slave of release 1.1.1 the held flags
see the valid through the handshake logic, while the payload copies take
the bus straight into their D pins behind a clock gate. Within about 0.3 ns
before an ``aclk`` edge a flag could take the part while its copy took the
new word, or kept the previous one behind a gate that had already closed.
The transfer left one ``aclk`` cycle later, before ``slave_reset`` rose, so
the core executed it.

The slave now sends a transfer once its held flags have stood unchanged at
two edges (registers ``held_last`` and ``held_before``), three ``aclk``
cycles after its last handshake. ``slave_reset`` rises by then whenever
``aresetn`` fell before the edge after the handshake, so such a transfer is
dropped. A first version counted the wait from its own decode of the
handshakes (commit 535e9ae). The race simulation showed that decode missing
a read handshake that the flag took, and the read was sent with an address
never offered, so the wait now reads the flags' own registers (b0a9fcd).

``make axi-race`` synthesizes the slave alone at ss, annotates its cell
delays in Icarus, and steps the fall of ``aresetn`` from 1.5 ns before to
0.6 ns after the handshake edge ``T``, and from 24.6 to 25.4 ns after it,
in 20 ps steps refined to 1 ps where an outcome changes. BAD is any request
other than nothing or the offered transfer whole.

.. list-table::
   :header-rows: 1

   * - Master at the fall
     - Slave of release 1.1.1
     - First version (535e9ae)
     - Current slave
   * - Valids low, ``AWADDR`` to 0
     - -272 to -259 ps: earlier write again; -258 to 0 ps: write to 0x000
     - no BAD point
     - no BAD point
   * - Also ``WDATA`` and ``WSTRB`` to 0
     - -272 to -259 ps: earlier write again; -258 to 0 ps: 0 to 0x000, strobe 0
     - no BAD point
     - no BAD point
   * - Valids only
     - -272 to -259 ps: earlier write again
     - no BAD point
     - no BAD point
   * - A read, ``ARADDR`` to 0
     - -306 to -141 ps: unknown address; -140 to 0 ps: read of 0x000
     - -306 to -245 ps: unknown address
     - no BAD point

The current slave drops the offered transfer for every fall up to 25.000
ns after ``T`` and sends it whole from 25.001 ns, where the fall misses
``slave_reset``'s first flop at the next edge. The netlist is unplaced, so
the windows in silicon differ, but the outcomes follow from the structure.

Command
-------

In a fresh clone with ``build/`` a link to an empty folder, on a machine
with 15 cores and 8 threads a tool::

    make -j2 -k signoff

The clone of commit 535e9ae started at 20:30 UTC on 2026-12-30 and was
stopped at 20:35 in the partition's global route, when the race simulation
showed the first version's fault; the clone, moved to f2f6134 (the current
slave), took up the same build folder and ran from 20:35. It was moved to
d88d83b and then to bc769e7 while the top was in its flow (bench, model,
cases and documents only; no stage input changed). Stage times at the top:
detailed route 5,159 s, ECO 12,717 s (one detailed-route pass of its
antenna rounds took 2 h 30 min), repair stage 784 s, clock-pin stage 62 s.
The make ended at 03:03 UTC on 2026-12-31 with the top's skew check as its
only failure, so the top's sign-off, ``make checks``, ``make targets`` and
the hand-off did not run.

Verdicts
--------

* ``signoff run signoff/csv_sector.toml`` (commit d88d83b's bench):
  **SIGNOFF PASS**, 29 checks passed, the lock among them. ``signoff run
  signoff/csv_sector.toml --release`` at commit bc769e7, with its own
  ``--out``: **SIGNOFF PASS**, 29 checks.
* Top: the flow's skew check (``flow/skew.tcl``) at ss failed, so
  ``signoff run signoff/csv_top.toml`` was not run. Not signed off.

The partition's figures equal release 1.1.1's to the digits given: setup
+1.167 ns at ss, hold +0.101 ns at ff, 51.5% utilization, power 10.29 mW,
IR drop 0.010%.

Figures
-------

The skew report at ss (``reports/skew_ss_100C_1v60.txt``)::

    clk registers                   4.568    4.818    6.643 ns
    aclk registers                  4.957    5.023    5.052 ns
    u_sector1 registers             4.802    4.956    5.134 ns, pin at 2.596 ns
    insertion delay 4.568 to 6.643 ns, skew 2.075 ns
    insertion delay 6.643 ns over 6.0 ns
    skew 2.075 ns over 0.8 ns

At ff the same check passed (insertion 2.577 ns, skew 0.784 ns). The
flow's own timing of the top, before and after the repair stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup / hold WNS (ns)
     - Fast setup / hold WNS (ns)
   * - after the ECO
     - -2.550 / +0.428
     - -1.727 / +0.069
   * - after the repair stage
     - -2.558 / -1.720
     - -1.715 / -0.681

The setup figure is the flow-only path from ``rst_n`` through the reset
bypass to the AXI readies, as in every earlier run. The hold figures fell
in the repair stage, whose step 3 moved five register clock pins on slow
clock nets to a nearer leaf buffer of the same tree. One of them went from
``delaybuf_0_clk`` to ``delaybuf_10_clk``::

    3. g_checker\[1\].u_checker.u_gate_result.u_gate/CLK: 326 um from delaybuf_0_clk, moved to delaybuf_10_clk at 12 um

The step takes every leaf below the same root, through buffers and delay
cells, as aligned to one target. A leaf deep in a chain of delay buffers is
not, and the late register at 6.643 ns is most likely that clock gate. This
is reasoned from the stage's report and the skew figures; the path itself
was not traced. The mend is to move a pin only to a leaf whose clock
arrival matches its present driver's, and then to run the repair stage
again on the ECO's database and sign off the top.

Not done
--------

* The top's sign-off, ``make checks``, ``make targets``, the hand-off and
  ``signoff run --release`` at the top did not run on this layout.
* The repair stage's leaf choice is not mended here, and no layout of the
  current top exists that passes the skew check.
* The ECO's antenna rounds took 3.5 hours, three times release 1.1.1's.

The record "Release 1.1.2" takes this build up from the ECO's database with
the repair stage mended.

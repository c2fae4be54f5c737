Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added cases 10 to 12, rows 13 to 19 were
found while the design was built, and row 20 is the change of function of
release 1.2 with its risks. Rows 21 to 24 are faults in how the slave and the
core registers meet the resets, found on the laid-out design.
Each row below is a fault that held for the plan, or a change, with the fix
that the specification now carries and the test or run that covers it. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The map registers of stubs 0 and 1 reload at E5 with the next
       crossing's word while half 1 passes the crossbar, so layers 3 to 5 are
       tested on the next crossing's sector pair.
     - high
     - Every value that both halves use is loaded once per crossing at E0 and
       held for both halves; the crossbar select holds from E4 to E6.
     - bench ``test=neighbour``
   * - 2
     - Neighbour clusters placed at ``64 + centre`` can never match a shower
       that crosses an eta boundary, and give false hits near pad 63.
     - high
     - Both sectors are tested at their own centre; 6-bit pad; bit 30 enables
       the neighbour.
     - bench ``test=neighbour``
   * - 3
     - Map valid and the pair select change at one edge while three crossings
       are in flight, so the first swap vetoes stubs on power-up contents.
     - high
     - The pair select and map-valid bit are taken per crossing at E0 and
       travel with it; a stub from an invalid map reports 0 layers.
     - bench ``test=map``; four-state simulation
   * - 4
     - A threshold write splits a crossing, because ``large_min`` is used at E1
       to E4 and ``min_layers`` at E8.
     - medium
     - The configuration is taken once per crossing at E0; the interface note
       names the first crossing a write affects.
     - bench ``test=config``
   * - 5
     - Runs ranked by position only: four noise hits ahead of a shower cluster
       push it out.
     - medium
     - Large runs are kept first; overflow is sticky; sums cover all runs.
     - bench ``test=clusters``
   * - 6
     - Request and acknowledge toggles cleared by different resets: one reset
       alone leaves them unequal and replays a request.
     - high
     - Both toggles are cleared by ``rst_n`` alone, and ``aresetn`` leaves
       them as they stand; the slave sees the core reset through an ``aclk``
       synchronizer and ends a held transfer with SLVERR.
     - bench ``test=resets`` and ``test=cuts``
   * - 7
     - A phase error cannot be recovered without ``rst_n``; partitions fed from
       the raw ``hit_first`` would move their half select on one glitch.
     - medium
     - The lock drops and is taken again on the next ``hit_first``; partitions
       take ``phase_first`` from the top.
     - bench ``test=phase``
   * - 8
     - Map registers at the band mouth put 141 to 530 um of met3 on each
       ``dout0`` net (33 to 117 fF against 27.6 fF).
     - high
     - A buffer or the first map register stands within 100 um of every
       ``dout0`` pin; the bands keep standard-cell rows.
     - sign-off ``electrical`` at the top; floorplan check (band rows)
   * - 9
     - 48 stub pins at two tracks need 64 um, more than a 40 um channel; 121
       vetoed-stub pins do not fit between two SRAMs.
     - medium
     - Stub pins one track apart in the channels; vetoed-stub pins spread along
       the east strip.
     - floorplan check (pin sides and positions)
   * - 10
     - The lock was judged at the output, so a crossing assembled across a
       one-cycle slip of ``hit_first`` left as valid once the lock was taken
       again, and the crossing that set the lock was processed with a half
       select that could not be right.
     - high
     - Each crossing slot carries its own in-lock bit (``hit_first`` correct in
       the cycle before, and in both halves); the locking crossing is never a
       slot in lock.
     - bench ``test=phase``
   * - 11
     - Asynchronous clearing of the toggles through two reset trees can show
       unequal toggles to a ``clk`` edge and replay a swap; ``rst_n`` made the
       toggles equal before the slave saw the core reset, so a held transfer
       could end with OKAY.
     - high
     - ``rst_n`` is synchronized into each clock on both edges; detection is
       blocked first and the toggles are cleared synchronously; the payload
       has no reset.
     - bench ``test=cuts`` (every cut cycle of a write, read, swap and map
       write); the late-resolving synchronizer was shown only on a scratch
       copy with an extra stage
   * - 12
     - Clock gates held open by ``test_mode`` in capture leave every load
       enable untested by scan, so a stuck enable ships.
     - medium
     - The gate's test pin is driven by ``scan_en``; ``test_mode`` only
       bypasses the reset synchronizers.
     - scan shift simulation (capture with ``scan_en`` low)
   * - 13
     - The plan keeps short runs after the large ones, but the partition sends
       only large clusters, so the kept short runs reach no output and their
       logic would serve nothing.
     - low
     - The partition selects only the first ``K`` large runs; overflow still
       counts runs of every size.
     - bench ``test=clusters``
   * - 14
     - The swap bit "reads 1 while pending" can never be seen, because the
       slave holds one transfer at a time and answers the swap only after it.
     - low
     - The swap bit reads 0.
     - bench ``test=map``
   * - 15
     - The mask read data was combinational from the address pins, a
       feed-through that took two port budgets in one cycle and missed setup
       by 1.1 ns at placement.
     - medium
     - The partition registers its read data; the top takes it one edge later.
     - trial placement record
   * - 16
     - ``lc_first`` and the partition's ``test_mode`` pin had no reader, so
       their logic served nothing.
     - low
     - Both ports are gone; the top times partition outputs from its own slot
       pipeline and the partition has no reset synchronizer.
     - mutants of the partition
   * - 17
     - An AXI read answered from a ``clk`` register onto ``s_axi_rdata``, whose
       budget is on ``aclk``, could start half an ``aclk`` period before the
       capture (-0.74 ns).
     - medium
     - Every AXI output leaves from an ``aclk`` register.
     - trial placement record
   * - 18
     - The mask read select of 12 words started at ``cfg_mask_addr``, behind
       the 6.25 ns input budget that allows for 1.9 mm of wire from
       ``csv_regs``, and missed setup at ss by 0.011 ns in the partition's
       sign-off. Worked through with the registered address: a read answered
       at the edge after its commit, as before, let the slave copy the word of
       the read before, since the slave copies at an ``aclk`` edge after it
       sees the answer and the word came one edge later (bench
       ``test=config`` failed on it).
     - medium
     - The partition registers the address at its pin, so the select starts
       from a register; the word leaves two edges after the commit, and
       ``csv_regs`` takes it and answers the slave at that edge. A read cut by
       ``rst_n`` still gets its word, since neither new register has a reset.
     - bench ``test=config``, partition sign-off (slack)
   * - 19
     - The top's clock tree, balanced on placement parasitics, spread its own
       registers over 0.624 ns at ss once extracted, and brought the partition
       pins 0.39 ns after their due time ``T - I``; the ECO's alignment, which
       only added delay to whole groups, could not narrow the spread and lifted
       every insertion (flat skew 1.007 ns against the 0.8 ns limit).
     - high
     - The ECO on the extracted layout aligns both ways: late register groups
       and the partition branch lose delay cells, early groups and the top
       registers' root gain them, towards one target that the partition
       branch sets. Flat skew 0.515 ns at ss; the clock pin window of the
       partition budgets is still missed by up to 0.026 ns, listed as open.
     - record "Top ECO with two-way clock alignment", flat timing
   * - 20
     - A change of function after the freeze: ``CONTROL`` bit 2
       (``both_halves``), with which a veto also needs a hit in layers 0 to 2
       and one in layers 3 to 5. Risks: the bit taken at another crossing
       than the veto enable, so that one write splits a crossing; a wrong
       half boundary or the neighbour's hits left out of the halves; the
       read-back or reset value wrong; the frozen bench no longer matching
       the frozen RTL.
     - medium
     - The bit travels the veto enable's configuration stages (E0 to E6)
       and enters each checker's decision beside it; the count and latency
       are unchanged. The change is a patch applied to a copy of the
       sources. Its metal-only layout was stopped (checker nets over the
       slew limit).
     - bench ``test=halves`` (one half and both, own and neighbour,
       ``min_layers`` 0 to 6, writes while stubs flow, read-back, reset),
       ``test=config`` and ``test=axi`` on the patched sources; the patched
       bench fails on the frozen RTL (``make eco-bench-base``); record
       "Release 1.2 change in metal alone"
   * - 21
     - The slave took transfers for two to three ``aclk`` edges after
       ``rst_n`` fell, since it saw the core reset only through a synchronizer
       on both edges, and answered them with SLVERR.
     - high
     - Either reset closes the port at once: the readies and response valids
       are gated by ``alive`` and by ``u_reset_port``, a reset synchronizer of
       ``rst_n`` on ``aclk``. The readies rise after the release as before.
     - bench ``test=resets`` (a write offered from the ``aclk`` edge after each
       fall, at both ``clk`` phases, and held until taken; readies checked in
       every cycle of a reset); fails on the earlier RTL
   * - 22
     - A read taken with one part of a write and held behind it survived a
       core reset and was answered OKAY after it, although the core had not
       acknowledged it when ``rst_n`` fell.
     - high
     - A held read is answered SLVERR with data 0 at the first ``aclk`` edge at
       which the slave sees the core reset. The held part of the write stays,
       and the write is taken at its other part's handshake after the release.
     - bench ``test=resets`` (address first and data first); fails on the
       earlier RTL
   * - 23
     - A read committed as ``rst_n`` fell could be answered OKAY with a
       half-cleared or stale word: the answer toggle and the read word were
       loaded from registers that the core reset clears, each by its own
       path, at the same edge.
     - high
     - The answer toggles one ``clk`` edge after the word is taken, from the
       flop ``answer``, which the core reset clears; a fall that can reach the
       word before its edge clears ``answer`` a cycle before the toggle's edge.
       Request detection waits while ``answer`` is set.
     - ``make reset-race``: ``csv_regs`` synthesized and simulated with its ss
       delays annotated, the fall stepped every 20 ps (1 ps at changes) through
       the cycles before and after a read's commit edge, for ``CONTROL``,
       ``THRESHOLD``, ``STATUS`` and ``OVERFLOW``. No answer carries a changed
       word; the earlier RTL answers with a reset or partly cleared word for
       falls from 1.037 ns before the edge. The netlist is unplaced with an
       ideal reset net, and the simulator checks no setup or recovery
   * - 24
     - ``aresetn`` falling just before the ``aclk`` edge that completes a write
       could split the request toggle from its payload: the toggle, the write
       flag and the payload registers followed the handshake terms, which
       ``alive`` clears asynchronously, through paths of different delay, so
       the core could execute a read nobody asked for or replay a write.
     - high
     - The slave's state has no asynchronous reset and sees ``aresetn`` only
       through ``u_sync_slave``; a transfer leaves from the held flags, never
       from the handshake terms (row 25 sets the wait); the payload is copied
       whenever the slave would take the part, port open or not. The toggle, write flag and
       payload thus update from clocked signals only, and sign-off times
       every path into them (slack, ``crossings``). ``aresetn`` no longer
       touches the toggles.
     - sign-off timing of the slave (every path into the toggle, write flag and
       payload is a timed register path); bench ``test=resets`` and
       ``test=cuts``
   * - 25
     - A master reset by ``aresetn`` may drop its valids and change its address
       and data together at the fall. Within about 0.3 ns before an ``aclk``
       edge a held flag, which sees the valid through the handshake logic,
       could take the part while the payload copy, whose input is the bus
       itself, took the new word or kept the previous transfer's behind its
       closed gate. The transfer left one ``aclk`` cycle later, before
       ``slave_reset`` rose, so the core could execute the earlier write again
       or a write to an address never offered.
     - high
     - A transfer leaves three ``aclk`` cycles after its last handshake, once
       the held flags have stood unchanged at two edges (``held_last``,
       ``held_before``), so ``slave_reset`` stops every transfer whose last
       part was taken at the last edge before the fall. The wait reads the
       flags' own registers: a wait timed from a separate decode of the
       handshakes still sent a read with an address never offered. The
       interface note says which transfers are executed and which dropped.
     - ``make axi-race`` (the slave at ss with annotated cell delays, the fall
       and the master's changes stepped through a write's and a read's
       handshake edge and the next edge; both earlier slaves must show the
       race); bench ``test=resets`` (transfers taken at the last edge and at
       the one before a fall of ``aresetn``)

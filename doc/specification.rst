Erzurum-CSV specification
=========================

Erzurum-CSV is the GEM cluster-size shower veto of a forward muon trigger ASIC,
built in sky130hd at 80 MHz. It takes the trigger bits of one six-layer chamber
stack, finds clusters of hit strip pairs in each of four eta sectors, and
vetoes each of up to four muon stubs per crossing when enough layers hold a
large cluster inside a window that an alignment map places around the stub.
The ASIC carries two instances of the block. The behaviour at the ports and
registers is given in the interface note; this document gives the structure,
pipeline, floorplan and clocking behind it.

Levels and units
----------------

The block has two levels. The partition ``csv_sector`` is hardened once and
placed four times (``u_sector0`` to ``u_sector3``). The top ``csv_top`` holds
the partitions, the four map SRAMs and the logic between them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``csv_sector_input``
     - partition
     - West input register for ``hit_data``
   * - ``csv_mask``
     - partition
     - Staged and active hot-strip mask (384 bits each) and the AND with the hits
   * - ``csv_cluster_former`` (3)
     - partition
     - Runs, large runs and the first ``K`` large clusters of one layer
   * - ``csv_accumulator``
     - partition
     - Run and strip-pair sums, overflow, partition output register
   * - ``csv_stub_input``
     - top
     - West stub input register, ``hit_first`` register, phase lock and stub delay line
   * - ``csv_map``
     - top
     - SRAM wrappers, pair select, read schedule, map registers, window centres
   * - ``csv_crossbar``
     - top
     - Per stub, the large clusters of its own and its neighbour sector
   * - ``csv_checker`` (4)
     - top
     - Window test, layer count and veto of one stub slot
   * - ``csv_output``
     - top
     - East output register
   * - ``csv_axi_slave``
     - top, ``aclk``
     - AXI4-Lite slave and the request toggle
   * - ``csv_regs``
     - top, ``clk``
     - Configuration, status and overflow registers, request execution
   * - ``csv_sram_512x32``, ``csv_clock_gate``, ``csv_reset_sync``, ``csv_sync``
     - both
     - Wrappers of the SRAM, the clock gate cell and the synchronizers

``MAX_CLUSTERS`` (``K``) is set once in ``csv_pkg`` and is never overridden at an
instance. It is 3, from the synthesis counts of every accepted value.

Planned size. At ``MAX_CLUSTERS`` = 3, the smallest value that the
requirements accept, synthesis gives 20,117 cells for the partition and 15,810
for the top (run record "Trial placement of both levels"), about 96,000 for
the block with four partitions, against the requirements' estimates of about
17,000 and 15,000. The sign-off's cell counts (34,000 and 30,000) are ceilings
by design, with room for synthesis settings, which alone move a count by up
to half; they are not planned sizes.

The RTL is frozen at commit bbdd0c3. A later change needs a reason from a
report, a review or a failing test.

Release 1.2 changes the function after the freeze: ``CONTROL`` bit 2
(``both_halves``) makes a veto need a hit in both halves of the chamber
stack (interface note, "Layer hits and veto"), because a burst confined to
one half should not veto a stub. The change touches the register file,
the stub path's configuration stages and the four checkers. It is a patch
to the current RTL, model, cases and bench (``eco/release_1_2.patch``),
which ``make eco-source`` applies to a copy. Release 1.1's layout is rebuilt
only from a checkout of its own commit. The base-layer ECO that carried the
change on release 1.1's routed top (``flow/eco_change.tcl``, run record
"Release 1.2 in the base layers") stays outside the build and is not
released. The partition is unchanged.

Pipeline
--------

Edges are counted from E0, the west input register that takes half 0 of a
crossing slot starting in cycle ``c`` (E0 is edge ``c+1``). Half 1 follows one
edge behind on the hit path.

.. list-table::
   :header-rows: 1

   * - Edge
     - Hit path
     - Stub and map path
   * - E0
     - partition input register
     - stub input register, ``hit_first`` register
   * - E1
     - mask, run starts and ends, large-run flags
     - stub register beside the map (SRAM address)
   * - E2
     - selection of the first ``K`` large runs
     - SRAM captures the reads of stubs 0 and 1
   * - E3
     - cluster centres
     - map registers of stubs 0 and 1; SRAM captures stubs 2 and 3
   * - E4
     - partition output register
     - map registers of stubs 2 and 3
   * - E5
     - checker input register (half 0)
     - window bounds per layer
   * - E6
     - layer hits of layers 0 to 2
     - 
   * - E7
     - layer hits of layers 3 to 5
     - 
   * - E8
     - hit-layer count and veto decision
     - 
   * - E9
     - output merge
     - 
   * - E10
     - east output register
     - 

The latency from E0 to E10 is 10 cycles for every crossing, within the limit
of 11. The path from the partition output register to the checker input
register is one cycle.

Every value that both halves of a crossing use is loaded once per crossing at
E0 into a register that holds it for both halves: the active mask, the
thresholds, the veto enable, the pair select and the map-valid bit (and,
in release 1.2's RTL, the both-halves bit). These loads use clock gates
enabled by ``phase_first``.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing and meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock; synchronized core reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan shift and chains
   * - ``hit_data``
     - in
     - 192
     - One half per cycle, layout as at the top's ``hit_sS``
   * - ``phase_first``
     - in
     - 1
     - High in the cycle in which ``hit_data`` carries half 0 of a crossing slot
   * - ``lc_valid``
     - out
     - ``3K``
     - In cycle ``c+5+h``: bit ``K*k + j`` is kept large cluster ``j`` of layer
       ``3h + k``
   * - ``lc_centre``
     - out
     - ``18K``
     - Its centre in bits ``6*(K*k + j) +: 6``; free when not valid
   * - ``lc_overflow``
     - out
     - 6
     - In cycle ``c+6``: bit ``l`` is set when layer ``l`` had more than ``K`` runs
   * - ``lc_count``
     - out
     - 8
     - In cycle ``c+6``: runs of all six layers
   * - ``lc_size``
     - out
     - 9
     - In cycle ``c+6``: set strip pairs of all six layers
   * - ``cfg_mask_we``, ``cfg_mask_addr``, ``cfg_mask_wdata``
     - in
     - 1, 4, 32
     - Writes staged mask word ``addr`` (``2l + w``) at the edge where ``we`` is high
   * - ``cfg_mask_rdata``
     - out
     - 32
     - Staged mask word at ``cfg_mask_addr``, with the address and the word
       each registered: the word at the address of cycle ``t`` leaves in
       cycle ``t+2``
   * - ``cfg_large_min``
     - in
     - 7
     - Sampled with the active mask at E0

A cycle in which ``phase_first`` is low is taken as half 1 of the last half 0.
The partition has no output that marks half 0: the top times the outputs from
its own slot pipeline. The mask read address and data are registered, so no path crosses
the partition from an input to an output.
The outputs in cycles other than those named above are free, and the top does
not read them. The active mask loads from the staged words at the edge at
which ``phase_first`` is high, so a crossing sees the staged words as they
stood just before its E0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, ``func``
     - Period, ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - port, north edge
     - 12.5 ns
     - 40 ns
     - 0.4 / 0.05 ns
   * - ``aclk``
     - port, north edge
     - 25 ns
     - 40 ns
     - 0.75 / 0.05 ns

``aclk`` is divided from the source of ``clk`` outside the block, and its
rising edges coincide with every other rising edge of ``clk`` at the pins. We
time the two clocks together as synchronous. The request from the AXI slave to
the core is a toggle with its payload held stable until the core answers with
a toggle, so each request acts exactly once, whichever ``clk`` edge sees it
first. No synchronizer sits on the request, the answer or the payload; the
only synchronizers carry the resets.

The top has its own branches to the partition clock pins and to the four SRAM
``clk0`` pins, each a root buffer beside the clock port, a hub halfway along its
sinks and a leaf buffer beside each sink. The tree builder serves only the top
registers and their clock gates, in clusters of at most 16 registers within
60 um, with the same number of levels on gated and free branches. On that
tree:

* A clock pin whose edge is slower than 0.22 ns at ss (150 ps at tt is about
  0.25 ns at ss) gets the strongest cell of its driver's kind, and a leaf that
  is still slow gets a twin buffer on the same input net, so at the same
  level, which takes the half of the registers on the far side.
* The registers are grouped by the net that clocks them. A group more than
  0.15 ns ahead of the latest one gets its own buffer at the centre of its
  registers and a chain of small clock buffers ahead of it, so that the
  balancing delay stands above the leaf. New cells are legalized before each
  measurement.
* Each root is padded so that the top registers, the SRAM pins and the
  ``aclk`` registers meet at ``T``, while each partition pin meets at
  ``T - I``, where ``I`` is the partition's own mean insertion delay,
  measured in its timing view at the same corner on wires extracted with
  that corner's rules and with the edge that a top leaf buffer gives its pin
  there (0.33 ns at ss, 0.21 ns at tt, 0.15 ns at ff); the groups are
  then balanced again, within 0.1 ns, since the padding changes the slews
  below it.
* In the ECO on the extracted layout, the clock is aligned again at ss, both
  ways, since the tree's nets extract up to a third off their placement
  estimates. A top register group whose mean lies more than 0.2 ns from
  ``T`` (the mean over the top's ``clk`` registers) loses a delay cell of its
  own chain when late, or gets delay cells ahead of its buffer when early.
  The partition branch loses delay cells between the port and its root while
  its pins lie late against ``T - I``; where it stays late, ``T`` is raised to
  meet it by delay ahead of the top registers' root, and the SRAM and
  ``aclk`` branches follow the same target. A partition output whose top
  wire breaks the slew limit gets a buffer beside the partition pin, and one
  whose hold budget margin, estimated at ff against the partition's
  reference register, lies under 0.04 ns gets a delay cell at its loads.
* After the ECO, a repair stage works on the routed layout extracted with
  each corner's own rules. On a clock net whose slew at a register pin lies
  over 135 ps at tt, a register or clock gate more than 200 um from its
  driver, and not that net's only load, moves to the nearest buffer of the
  same tree (below the same clock gate or port, through buffers only) within
  200 um whose clock arrives within 0.05 ns of the pin's own at ss; antenna
  diodes left on the old net's far wire move beside its driver. A far pin
  that no such buffer serves goes behind a ``clkbuf_8`` beside its driver,
  which makes its clock later by that buffer's delay.

``T`` must never exceed 6.0 ns and skew across both levels must stay within
0.8 ns; the aim is 5.0 ns and 0.6 ns.

On the placed top of the closure pass (commit 9e19d08, placement parasitics,
ss) the top ``clk`` registers lie within 4.67 to 4.87 ns, the ``aclk``
registers within 4.77 to 4.96 ns, the SRAM pins at 4.94 to 4.96 ns and the
partition pins at 2.37 to 2.46 ns with ``I`` = 2.29 ns, and the slowest
register clock pin sees 0.19 ns. The stock tree of the first pass spread the
top registers over 0.82 ns there. The flat check across both levels measures
insertion and skew on extracted parasitics.

Resets
------

``rst_n`` resets the core and the partitions, ``aresetn`` the AXI slave. Each is
asserted asynchronously and released through its own ``csv_reset_sync``.
Either reset closes the AXI port at once: the slave gates its readies and
response valids with ``alive``, which ``aresetn`` clears, and with the output
of ``u_reset_port``, a third ``csv_reset_sync`` that carries ``rst_n`` into
``aclk``. Behind the port no register sees a reset's assertion directly. The
slave's state sees ``aresetn`` through ``u_sync_slave``, and the slave and the
core's request logic see ``rst_n`` through ``u_sync_axi`` and ``u_sync_core``,
all ``csv_sync`` stages that carry both edges. The request toggle, the write
flag, the payload and the slave's state therefore update from clocked signals
only, so sign-off times every path into them.

A handshake sets its held flag, and the transfer leaves from the held flags
three ``aclk`` cycles after its last handshake, so the toggle and the write
flag never follow a handshake term directly. Each part of the payload is
copied whenever the slave would take it, whether the port is open or not, so
no copy depends on the port gate either. A master reset by ``aresetn`` may
drop its valids and change its payload at the fall. A fall in the setup
window of an ``aclk`` edge can then set a held flag while the payload copy
takes the new word, or keeps the previous transfer's because its gate has
closed. The wait covers ``u_sync_slave``: a fall before the edge that follows
the last handshake raises ``slave_reset`` by the second edge after the
handshake, and that stops the send at the third. The slave counts the wait
from the held flags' own registers (``held_last`` and ``held_before``), since
any other decode of the handshake can see that edge differently from the
flags. A transfer whose last part
was taken at the last edge before the fall is therefore dropped, whatever its
flags and payload hold.

The core's answer toggles one ``clk`` edge after the edge that takes the read
word, from the flop ``answer``, which the core reset clears. The reset tree
from ``u_reset_core`` reaches ``answer`` and the registers behind the word
alike, and sign-off times each of its leaves for recovery within one ``clk``
cycle. A fall that reaches the word before its edge therefore clears
``answer`` before the toggle's edge a cycle later, with the recovery slack at
``answer`` as the margin, less the reset-to-output delays of the flops, which
are not timed. A fall after the word's edge leaves the word whole. Only the
toggle itself can race with a fall just before its own edge, as a single flop
that the slave reads a whole ``clk`` cycle later. For a write, a register or
map read and a mask read the delay costs no response time, since the toggle
still moves before the next ``aclk`` edge. A swap sets ``answer`` at the
third edge after its commit, so its toggle moves at the fourth, an ``aclk``
edge, and the slave sees it at the next ``aclk`` edge: the swap is answered
six ``clk`` cycles after its commit.

Each synchronizer may resolve one edge late, so we count ``clk`` edges from the
first one after ``rst_n`` falls:

* The port closes at the fall, and execution stops there, since ``execute``
  and ``answer`` clear.
* The core blocks request detection from edge 3 or 4.
* The slave's ``core_reset`` rises at an ``aclk`` edge between edges 3 and 6.
  From the next ``aclk`` edge on the slave sends nothing and answers with
  SLVERR a sent transfer, a held read and a write whose parts are both held.
  It keeps a single held part of a write. Its last completion check, at the
  edge where ``core_reset`` is first seen, uses the answer toggle from before.
* The core clears its answer toggle at edge 6 or 7, after it has seen
  ``reset_seen`` on three consecutive edges. The cleared answer is first
  sampled after edge 6, so it can never end a cut transfer with OKAY.
* The slave clears its request toggle one ``aclk`` cycle after it sees the
  reset (edges 5 to 8), when the core has already blocked detection, so the
  clear never looks like a request.

The minimum reset length of 8 ``clk`` cycles leaves each synchronized reset
set for at least seven edges, which covers both clears. After the release the
readies rise once ``u_reset_port`` and ``u_sync_axi`` have both released.

``aresetn`` clears the slave's state at the first ``aclk`` edge at which
``slave_reset`` is seen, two or three edges after the fall, and leaves both
toggles as they stand. A transfer whose last part was taken at an earlier
edge than the last one before the fall is sent before that, and the core,
which never sees ``aresetn``, executes it once. Its answer arrives at most seven ``clk`` edges after the send, long
before the readies rise again, so the toggles agree when the next transfer
leaves, and its response is lost as the interface note allows.

Modes and scan
--------------

Two modes are timed, ``func`` and ``shift``. In ``shift`` the tester drives
``clk`` and ``aclk`` at 25 MHz in phase with ``test_mode`` and ``scan_en`` at 1.
``test_mode`` bypasses both reset synchronizers; ``scan_en`` holds every clock
gate open while shifting, and in capture the gates follow their functional
enables, so that scan observes them. Every flop is a scan flop and the SRAMs
are not scanned. Chains never mix the two clocks and never end on a
synchronizer's first stage. Each partition has two chains on ``clk``; the top
has four on ``clk`` and one on ``aclk``.

Chains are stitched by location after placement. Each runs out from its pin
edge and back in 20 um slices, and the chains of one clock share its flops
equally. The stages of each synchronizer lead their chain, first stage first
and next to each other, so no chain ends on a first stage; the scan check
refuses a chain list in which they are apart. The chain lists are written
beside each level's database for the scan shift simulation.

Floorplan
---------

The partition's figures below come from its routed layout (flow of commit
9e19d08, run record "Closure pass"), the top's from its floorplan in the same
pass.

Partition. Synthesis gives 20,076 cells; with scan flops the cells take
144,436 um2. The first full pass sized the core at 50% of that and routed at
58.7%: from the scan netlist to the routed layout the standard cells grew by
taps (5,479 um2), upsizing in repair at placement and after global routing
(about 20,000 um2), the clock tree (about 7,000 um2), placement buffers
(3,900 um2), antenna diodes (3,800 um2), hold buffers (2,200 um2) and port
buffers (2,000 um2). The core is now sized for that growth (32% over the scan
netlist) at 50%: 871.24 x 437.92 um (1.99:1 east-west), and the die
891.48 x 459.68 um (409,795 um2, 1.939:1). The routed cells and taps fill
50.5% of the core. Hits enter on the west edge, every other pin is on the
east edge facing the top logic. The partition routes on met1 to met4 and has
its supply pins on met4.

Top. The die is 2055.28 x 2034.56 um (1.010:1, 4,181,558 um2):

* The four partitions stand in one column on the west edge, ``u_sector0`` in
  the south, all R0, 30 um in from the die edge for the top's port buffers.
  Four partitions of 459.68 um and three channels of 38.08 um (the largest
  whole number of rows under 40 um) fill the column, with 40 um above and
  below.
* A logic column of 390 um east of the partitions holds the stub path, the
  crossbar, the checkers and the output stage, with the AXI slave and
  registers at its north end below the AXI pins. It kept its width from the
  first pass, whose global route had no overflow in it; the taller stack adds
  to its height.
* The SRAMs stand in one column from x = 1311.99 um, south to north
  ``u_map_a0`` (MX), ``u_map_b0`` (R0), ``u_map_a1`` (MX), ``u_map_b1`` (R0). Port
  0's control pins face the logic on the west edge of each macro. The macros of
  one copy face each other across a band of 81.2 um that keeps standard-cell
  rows along both macro edges, so a buffer or the first map register can stand
  near every ``dout0`` pin (27.6 fF limit). The gap between ``u_map_b0`` and
  ``u_map_a1`` is 62.2 um.
* An east strip of 60 um carries the vetoed-stub pins, spread along it. The
  stub pins sit one track apart in the middle channel between partitions.
* The top routes on met1 to met5 with power on met4 and met5.

Spare cells. Both levels carry clusters of spare cells, so that a late
functional fix can be made in the metal layers alone, with the base layers
and the placement unchanged. Every cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``inv_2``
     - 2
     - 7.51
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - 25.02
   * - ``a21oi_2`` (AND-OR), ``o21ai_2`` (OR-AND)
     - 1 each
     - 17.52
   * - ``xor2_1``, ``mux2_2``
     - 1 each
     - 20.02
   * - ``buf_2``, ``buf_8``
     - 1 each
     - 20.02
   * - ``sdfxtp_1``, ``sdfrtp_1``
     - 1 each
     - 57.55
   * - ``conb_1`` (tie)
     - 1
     - 3.75

A cluster takes 151.4 um2. The cells are created after global placement at
their site, two rows side by side, and legalized with the rest. Gate inputs
and flop data inputs are tied low by the cluster's own tie cell, and the
reset of ``sdfrtp`` is tied high. Gate outputs are left open. Gates, tie
cells and tie nets are ``dont_touch``. The flops are left free for the clock
tree builder, so each sits on a leaf of its clock's tree, and they are
stitched into the scan chains by location like every other flop. A flop
taken into use then needs no new scan wiring, and scan tests the spares as
well. Instances are named ``spare_SITE_CELL_N`` and ``spare_SITE_tie``, their
tie nets ``spare_SITE_low`` and ``spare_SITE_high``.

The flops are created at ``_1``, and being free they can be sized up to
``_2`` or ``_4`` by the design repair after the scan stitch or on
global-route parasitics. This happens where a flop's ``Q`` drives a long
scan hop to the next flop of its chain and breaks the slew limit. We accept
these sizes because a ``dont_touch`` flop would stop the clock tree builder
(ODB-0370), and the repair stops on a ``dont_touch`` load of a net that it
buffers (RSZ-3006). The spare list gives each flop's size as built, and the
cluster areas here are those as created.

* Partition. 21 clusters (315 cells, 3,179 um2, about 1.6% of the routed
  cell area) on a grid of 7 by 3 over the core, so no point of the core lies
  more than 96 um from a site. The mask, the three cluster formers and the
  accumulator spread over the whole core, and the accumulator's sums and
  overflow and the cluster formers' run logic are where a late change is
  likeliest, so the grid covers it all evenly. The spare check holds every
  register to within 100 um of a cluster.
* Top. 20 clusters (300 cells, 3,028 um2 as created, about 1.6% of the
  routed cell area). Ten lie on a grid of 2 by 5 over the logic column,
  which holds the
  crossbar, the checkers, the output stage and, at its north end, the
  register file. Four stand at the middle of each partition's output edge,
  where the partition outputs enter the crossbar and checkers, four beside
  each map macro's control pins (pair select and read schedule) and two in
  the bands between the macros of a copy, by the ``dout0`` pins (map
  registers and window centres). The flops of the north-west grid site, next
  to the AXI slave, run on ``aclk``, and every other spare flop on ``clk``.
  After global placement each top cluster moves up to 40 um from its site,
  to the spot whose surroundings hold the least placed cell area, so that
  it does not pack the already crowded squares where the partition outputs
  meet the crossbar; a site whose surroundings reach into a macro's halo
  always moves out of it.

* Top, release 1.2. The change of release 1.2 opens the base layers, so the
  top gains clusters of the same kind where its checkers and output stage
  had none near. Every register and gate of the checkers and of the output
  stage has a spare cell within 100 um (Manhattan, cell centre to cell
  centre), the partition's reach. The sites are chosen greedily
  (``scripts/spare_sites.py``): each covers the cells still out of reach
  within 80 um of the site, which leaves 20 um for the cluster's spread,
  and needs free rows for one and a half times the cluster's area within
  35 um across and two rows up and down. Since the ECO moves no start
  cell, a cluster's cells take the nearest free sites, its flops halfway
  towards the leaf buffer of the chain flop that they follow.

The reach of 100 um follows from the weakest gate of a cluster, ``xor2_1``.
At ss, from a 0.5 ns input slew, into a lumped wire of 0.172 fF/um (the
platform's met1 figure) and 5 fF of pins, its output slew is
(``scripts/spare_drive.tcl``, run with ``sta``):

.. list-table::
   :header-rows: 1

   * - Wire (um)
     - ``xor2_1`` (ns)
     - ``a21oi_1`` (ns)
     - ``nand2_2`` (ns)
   * - 100
     - 0.769
     - 0.778
     - 0.252
   * - 125
     - 0.898
     - 0.910
     - 0.281
   * - 150
     - 1.027
     - 1.044
     - 0.310

An x1 gate thus meets the 1.0 ns slew limit up to about 145 um of wire, which
a route of a 100 um Manhattan distance keeps with a detour of up to 45%. The
``_2`` gates of a cluster reach much further. The checkers' ``a21oi_1``
decisions, 202 to 221 um from the nearest cluster of release 1.1, are the
case that this rule excludes.

A metal-only change takes a spare's inputs off its tie net and joins them,
and its output, to the nets of the fix. The spare list of each level
(``make spare-list``, written to ``runs/``) gives every spare's cell and
place and, for a flop, the leaf buffer that clocks it.

Port budgets and the clock arrival at the partition pin are derived in
"Timing budgets".

Power
-----

The partition grid is met1 rails and met4 straps, with its power pins on met4.
The top has met1 rails in its standard-cell area, met4 straps where neither a
partition nor an SRAM lies, and met5 straps over the whole die that join the
partitions' met4 pins and the SRAMs' rings. The 3% static IR drop limit is
shared out as 1.0% inside the partition and 2.0% in the top, with 5 mW for
each SRAM.

Spare cells, development run
============================

The flow of commit 86d16e0 adds clusters of spare cells at both levels
(specification, floorplan section), and commit 76923bf mends the top ECO's
two loose ends. This record covers the first build of both levels with
spares, started from the release 1.0.1 synthesis and floorplans, and the
trial of the ECO fix on a copy of the release top. It is a development
run, not a release: the top had not finished when the session ended.

Partition
---------

The partition was built to its views and signed off. Its spares are 21
clusters of 15 cells (315 cells, 3,179 um2, 1.62% of the 196,368 um2 of
routed standard cells), and its check (``make target-spares-sector``)
passed every item::

    PASS inputs csv_sector: 0 spare inputs floating
    PASS clocks csv_sector: 42 spare flops, 0 without a clock buffer
    PASS reach csv_sector: farthest register u_mask/active_upper\[44\]$_DFF_PN0_, 95.1 um from its nearest cluster, limit 100.0 um
    PASS spares csv_sector: 315 cells in 21 clusters, 3179.3 um2, 1.62% of the standard-cell area, listed in runs/spares_csv_sector.txt

The list is ``runs/spares_csv_sector.txt``. Each chain grew from 1,099 to
1,120 flops, and the spare flops sit 9.5 to 92 um from their leaf buffers.
The bad input (one spare inverter's input taken off its tie,
``make target-spares-bad``) was refused on ``inputs``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - With spares
   * - setup WNS at ss (ns)
     - +1.415 (``cfg_mask_rdata`` output)
     - +1.132 (``cfg_mask_rdata[30]`` output)
   * - hold WNS at ff (ns)
     - +0.090
     - +0.101
   * - clock pin slew at tt (ps)
     - 103.2
     - 97.1
   * - hold buffers
     - 1.19%
     - 1.22%
   * - utilization of the core (layout targets)
     - 50.5%
     - 51.5%, spares included
   * - power (mW)
     - 9.79
     - 10.29
   * - IR drop
     - 0.010%
     - 0.010%

``signoff run signoff/csv_sector.toml`` on this layout passed 27 checks,
among them slack, clocks, electrical, placement, structure, equiv, rtl,
gatesim, DRC, LVS and IR drop. It failed only ``record``: the spares move
the setup slack (1.132 against the recorded 1.4145 ns) and the power
(10.29 against 9.79 mW, the 42 spare flops on the clock tree) beyond the
record's tolerance. The record is to be renewed with ``--record`` on the
release that carries the spares; until then the item stands in
``signoff/pending``. The partition outline is that of release 1.0.1.

Top
---

The top's spare sites were computed on its floorplan (20 clusters, 300
cells, 3,028 um2). Its clock tree stage placed every spare flop on a leaf
(40 flops, 0 without a clock buffer at the tree stage); the two ``aclk``
flops of the north-west site lie 146 and 155 um from their leaf, the
others 3 to 47 um. After the tree, setup read +1.273 ns at ss (release
1.0.1: +1.216 ns) and hold +0.031 ns at ff (+0.044 ns). Detailed routing
was slow: the route after the second antenna round (82 diodes and 2
jumpers, against 88 and 3 in release 1.0.1) went from 4,522 violations to
66 in 15 iterations and then stood at 1 (a met1 short) from its 17th
iteration on, where release 1.0.1's reached 0 in 9. An earlier version of
this record said that the run was stopped in its 35th iteration. Its log,
read afterwards, shows that the 35th iteration reached 0 violations and the
stage wrote its database (11,429 s for the stage, against 3,137 s in release
1.0.1); the run was stopped just after the ECO had started. The top's ECO,
repair stage, sign-off, flat timing and budgets with spares were not
reached in that session. The section "Top, second session" below follows
it up.

ECO loose ends
--------------

Both causes were found on a copy of the release top's routed database,
with small test scripts run from it.

Nets without a guide. OpenROAD's incremental global router reroutes a
dirty net only where a pin has changed gcell since the net was first
marked. The clock alignment inserts a delay cell, finds that a second one
overshoots and takes it out with ``remove_buffers``, whose net merge marks
the surviving net with its current pins. Where detailed placement then
keeps every pin in its gcell, the router sees no change and the new net
gets no guide. A delay cell kept as inserted got 2 guides in the test, one
removed again got none, and the same moved 30 um got 7. The cause lies in
OpenROAD; the ECO now gives each net left without wire and guide a new net
of the same name in a second incremental pass. A full global route also
gives the guides, but it reroutes every open net (325 in the first round),
and the antenna repair after it found 64 violations and inserted 180
diodes, against 50 and 87.

"0 nets routed again". The router takes the wire off every net that it
marks dirty, at its end, and inside ``repair_timing`` whenever the design
is wholly routed as the repair starts. The count took only the wires that
the stage removed itself. It now counts every touched net and the nets
that the router unwired.

On the copy of the release top, the ECO with the fix and the repair stage
after it gave::

    first round: 43 cells new, resized or moved; 325 nets routed again
    first round: of these, 43 new, 43 wires taken off here, 0 taken off by the router before and 239 at its end
    first round: 3 nets without a guide after the incremental global route clock_align9846 clock_align9852 clock_align9856
    after the ECO: slow setup wns 1.198 ns, hold wns 0.324 ns
    1. nets without wire after the ECO: 0

against ``1. nets without wire after the ECO: 3 clock_align9846
clock_align9852 clock_align9856`` before. Every slack line of the ECO
report was unchanged. The repair stage still buffered one net for slew
(1.030 ns on the slow corner's own rules) and needed one antenna round
instead of two. The final stage and sign-off were not run on that copy.
The 239 nets that the router unwires at the end of the first round were
counted, not identified, and the second round changed nothing there, so
its new counts were seen only in the tests.

Top, second session
-------------------

The first session's routed top (commit 86d16e0's flow, with the ECO of
commit 76923bf) was taken on to its ECO. The ECO stopped at its first
placement check::

    [WARNING DPL-0011] Padding check failed (1).
     spare_sector0_tie
    [ERROR DPL-0033] detailed placement checks failed.

The route stage's antenna repair had put a diode (``ANTENNA_1616``)
against the left side of a spare tie cell. Every placing stage holds one
site free on each side of a ``conb_1``, since a tie cell beside some cells
breaks the kit's npc.2 rule; the route stage had not set that padding, so
its diodes ignored it. Commit 95cdd69 sets it there.

The same log showed the route stage's antenna repair calling
``repair_antennas -iterations 5`` on a detailed-routed database. OpenROAD
warns against that (GRT-0121): its later passes judge nets whose new
diodes have no wires yet, and in the second round they added 13, 21, 18
and 22 diodes for the same two or three violations, where the router then
took 35 iterations. Commit 9ca81a4 makes each round one pass (route stage
up to three rounds, ECO and repair stage as before).

To read further on, the ECO was run again on a scratch copy with that one
diode left free to move (a change made for the trial only, not in the
flow). Its first round touched 32 cells and routed 678 nets again (612 of
them unwired by the incremental global router at its end, against 239 on
the release top); its detailed route began at 17,984 violations (release
1.0.1's ECO: 6,305) and stood at 4,778 after 9 iterations of 4 to 8
minutes, and it was stopped. A shorter trial of the same round, with a
violation report after each iteration, placed the violations after the
first iteration (10,779) in the logic column's west band: 10,691 of them
within x 900 to 1100 um and y 700 to 1400 um, where the partition outputs
enter the crossbar and the ECO puts its 26 output hold cells (x 955 to
980 um). Placement density there, in squares of 25 um on the routed
database, against release 1.0.1:


.. list-table::
   :header-rows: 1

   * - Square (lower left corner, um)
     - Cluster in it
     - Release 1.0.1
     - With spares
   * - 925, 775
     - ``sector1``
     - 44%
     - 99%
   * - 925, 750
     - ``sector1``
     - 54%
     - 85%
   * - 925, 1250
     - ``sector2``
     - 53%
     - 84%
   * - 925, 1275
     - ``sector2``
     - 28%
     - 76%
   * - 1000, 1000
     - ``grid20``
     - 40%
     - 87%

A cluster is 151 um2 in two rows about 40 um long, so a cluster dropped on
a spot already half full leaves the legalizer no room but its neighbours'.
The top's route of the flow at commit 95cdd69 (antenna fix and padding, in
a clean clone) showed the same tail before any antenna repair: its first
detailed route reached 2 violations by its 16th iteration and 0 only in
its 43rd (65 minutes on a machine shared with a second run, against 29 in
release 1.0.1 and 46 in the first session's run). The location of that
tail was not read (the router's report holds only the last iteration).

Commit 226623f lets each top cluster move up to 40 um from its site after
global placement, to the spot whose surroundings (the cluster's footprint
and 10 um around it, in bins of 5 um, macros, their halos and blockages
counting as full) hold the least placed cell area, with half a point of
fill charged for each 10 um of distance. On the placement of the flow at
commit 226623f it moved the clusters as follows (``reports/spares.txt`` of
the placement stage; a fill is the share of the window's area that placed
cells take, at global placement, before the tree and repairs grow it;
"blocked" means that the window at the site reached into a macro's
halo):

::

    300 spare cells in 20 clusters, 3028 um2, 1.92% of the standard-cell area
    grid00 moved 0 0 um, cell fill around it 2% (2% at its site)
    grid01 moved -5 0 um, cell fill around it 2% (2% at its site)
    grid10 moved 15 -40 um, cell fill around it 2% (25% at its site)
    grid11 moved -5 -15 um, cell fill around it 2% (14% at its site)
    grid20 moved -40 -35 um, cell fill around it 22% (33% at its site)
    grid21 moved 10 35 um, cell fill around it 21% (28% at its site)
    grid30 moved 0 20 um, cell fill around it 2% (11% at its site)
    grid31 moved 15 35 um, cell fill around it 2% (23% at its site)
    grid40 moved 0 -10 um, cell fill around it 2% (3% at its site)
    grid41 moved -5 0 um, cell fill around it 2% (2% at its site)
    sector0 moved 30 0 um, cell fill around it 2% (blocked at its site)
    sector1 moved 35 -10 um, cell fill around it 37% (blocked at its site)
    sector2 moved 35 40 um, cell fill around it 32% (blocked at its site)
    sector3 moved 30 0 um, cell fill around it 2% (blocked at its site)
    mapa0 moved -30 0 um, cell fill around it 2% (blocked at its site)
    mapa1 moved -40 25 um, cell fill around it 26% (blocked at its site)
    mapb0 moved -25 -40 um, cell fill around it 38% (blocked at its site)
    mapb1 moved -30 -5 um, cell fill around it 2% (blocked at its site)
    banda0b0 moved 0 0 um, cell fill around it 2% (2% at its site)
    banda1b1 moved 0 0 um, cell fill around it 2% (2% at its site)

The top from that placement (a clone of commit 226623f whose build began
from the clean clone of 95cdd69: the partition's placement ran again and
came out equal, so its later stages did not) gave, against the grid sites
of commit 95cdd69:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid sites (95cdd69)
     - Quiet spots (226623f)
   * - setup / hold WNS at global route, ss (ns)
     - +1.034 / +0.336
     - +1.135 / +0.391
   * - setup / hold WNS at global route, ff (ns)
     - +3.983 / +0.051
     - +4.050 / +0.035
   * - global route overflow
     - 0
     - 0
   * - first detailed route: iterations to 0 violations
     - 43 (2 violations or fewer from the 16th)
     - 16 (3 or fewer from the 13th)
   * - first detailed route: time
     - 65 min (machine shared)
     - 28 min (machine shared for its first half)
   * - first antenna round
     - 251 violations, 534 diodes
     - 233 violations, 509 diodes; route to 0 in 13 iterations

The route stage of the quiet-spot top took 7,228 s (release 1.0.1: 3,137 s;
the first session's grid sites: 11,429 s). Its first detailed route was as
quick as release 1.0.1's; the time went to the antenna rounds. With one
repair pass a round (commit 9ca81a4) the checker found 233, 51 and 18
violations before the three rounds (509, 84 and 41 diodes), each round
followed by a detailed route of 13 to 19 iterations (30, 37 and 20
minutes), and 5 violations were left for the ECO. Release 1.0.1, with five
passes a call, had found 251 and then 38 and needed two rounds: within a
call, its later passes brought the checker's count from 16 to 2 and from 5
to 0, since the checker counts a new diode at once. The later passes are
thus useful; they fail only on a net that stays in violation after a diode,
where every pass adds more. Commit 9276032 therefore runs passes of one
until a pass leaves as many violations as before it, at most five. On the
routed quiet-spot top (5 violations) a first pass inserted 42 diodes and
left none, and the passes stopped; the stage with it has not yet been run.
The second antenna route spent 25 minutes of its 9th iteration on one tile
with one thread. A probe of the same stage (same database and thread
count) that lists the second round's diodes and writes the router's report
after each iteration was started to find that tile; it had not reached
the second round when this session's runs ended, so the tile is not
located.

The ECO of the quiet-spot top (the ECO of commit 9ca81a4 with the
router's report every ten iterations) read on the routed layout::

    routed: slow setup wns 1.208 ns, hold wns 0.362 ns
    routed: fast setup wns 4.058 ns, hold wns 0.034 ns
    routed: 0 slew and 0 capacitance violations

(the grid-site top of the first session: +1.166 and +0.001 ns, 23 slew
violations). Its output hold step put 56 delay cells on partition outputs
(first session 26, release 1.0.1 32), and its first round reported::

    first round: 92 cells new, resized or moved; 872 nets routed again
    first round: of these, 92 new, 83 wires taken off here, 0 taken off by the router before and 697 at its end
    first round: 1 nets without a guide after the incremental global route clock_align10001

The second incremental pass gave that net its guide (the ECO stops when
one is left without). Two minutes into the first detailed route the
router stopped::

    [ERROR DRT-1231] Pin u_axi_slave.s_axi_rvalid$_DFF_PN0_/RESET_B does not have access point

That register (``sdfrtp_2`` at 1149.1, 1996.5 um, in the top row of the
core, next to the north pins) is not beside a spare cluster; whether the
ECO touched its reset net or its neighbours was not read. OpenROAD's detailed
router is known to stop so in an ECO on a routed block, on a pin of a net
that was not touched, and the remedy seen before is to take the wires off
that pin's nets as well and route again. Commit c5572fa makes the ECO do
so (the wires of every net on the named pin's cell come off, at most three
attempts). The ECO run again with it on the same routed layout took the
wires off six nets (``_00381_``, ``net932``, ``axi_rst_n``,
``u_axi_slave.read_address[10]``, ``net7120``, ``clock_skew_net9510``)
and its router got past that point; the first iteration then ended at
21,013 violations (release 1.0.1's ECO: 6,305; the first session's: 17,984),
and the run was stopped there when this session's runs ended. The repair
stage, sign-off, flat timing and budgets of the top with spares remain to
be run, and the ECO's route is the next thing to read: its 56 output hold
cells stand in the same crowded band.


Top, third session
------------------

A clean clone of commit 8db1f6c (``make -j2 signoff``, ``build/`` a link
to an empty folder, 8 threads a tool) stopped after the partition's final
database: KLayout, writing the partition's GDS, read every LEF file in the
DEF's folder (its ``read-lef-with-def`` option is on in the kit's tech
file), among them the partition's own abstract, which the LEF stage was
writing at the same moment under ``-j2``::

    ERROR: RuntimeError: Unexpected end of file (inside MACRO/PIN) (line=576, cell=csv_sector, file=csv_sector.lef) in Layout.read

Release 1.0.1's clean run had the same race and won it. Commit 3bda477 turns
the option off in the generated tech file, which already names every LEF
that the layout needs. With a LEF cut short beside the DEF, the old script
failed and the new one wrote the GDS; KLayout's layout comparison found the
new GDS equal to one written by the old script with the whole LEF beside
it. The run went on in the same clone, moved to commit 3bda477 (no other
file changed), with the stages whose inputs were unchanged kept by their
stamps. The partition's final DEF is equal to that of the clean clone of
commit 95cdd69, and its sign-off gave the same verdict (SIGNOFF OPEN, 27
passed, only ``record`` open). The top's databases up to the global route
(``4_gpl.odb``, ``5_cts.odb``, ``6_grt.odb``) are byte for byte those of the
quiet-spot build, and its detailed route repeated that build's violation
counts iteration for iteration, through the first antenna round (509
diodes; the stopping passes ended after one pass, the checker finding no
violation left). The run was stopped there, since it added nothing to that
build, and its cores went to the ECO below.

The ECO of the quiet-spot top (commit 8db1f6c's ECO, run stage by stage on
that build) repeated the second session's start: 56 output hold cells, 92
cells new or moved, 872 nets routed again, the retry past the pin without
access point, and 21,013 violations after the first iteration. The
router's report after its tenth iteration put 4,173 of its 4,417
violations within x 900 to 1,050 um and y 700 to 1,400 um, at the
partitions' output edge and the crossbar's inputs; met1 and met2 shorts
made up 81% of them. The iterations then slowed: the 11th to the 15th took
19, 23, 41, 34 and 27 minutes, much of it with one thread busy, and the
route stood at 3,302 violations after 15 iterations, four hours after the
ECO began, and at 2,981 after 19 iterations, when it was stopped at the end
of this session's runs.

Where the extra work comes from: a copy of the ECO that stops after its
first incremental global route and lists the nets that lost their wire
there without this stage having touched them (pins and cells as before)
found the 697 nets of the count above: 287 of two pins, 105 of three, the
largest of 49, and 584 of them with all their pins within x 900 to 1,100 um. The
incremental router reroutes every net that its callbacks saw change, and
takes its wire off; the likely source of these marks (reasoned, not traced
in OpenROAD's source) is the repair steps, which resize and buffer cells on
trial and undo most of what they try. With every
routing layer's adjustment set to 0 in the ECO (the route stage keeps 20%
free), the count fell to 557, so most of these nets are not moved for
want of room.

Six trials held wires off the router (each wire detached before
``global_route -end_incremental`` and put back after it), on copies of the
same build:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - First detailed route
   * - wires held, congestion allowed
     - 175
     - 1,602 after the first iteration; 261 left after 64 iterations
   * - wires held, adjustments 0, congestion not allowed
     - (stopped)
     - GRT-0232, routing congestion too high, at the incremental route's end
   * - wires and guides held, adjustments 0, congestion allowed
     - 175
     - 1,622 after the first iteration; 262 left after 64 iterations
   * - wires held, but taken off every net with a guide within one gcell of a new or moved cell or of a changed partition pin; congestion allowed
     - 4,157 (3,982 of them near the changes)
     - 22,964 after the first iteration, 12,288 after the second; stopped, no better than the flow's
   * - wires and guides held as in the third trial, and the output hold step left out (no cell on a partition output)
     - 63
     - 68 after the first iteration, 2 after the fifth; those 2 (met2 shorts between two nets each) left after 64 iterations
   * - wires and guides held as in the third trial, each output hold cell 15 um east of its partition pin, on the pin's height
     - 175
     - 1,139 after the first iteration; 196 left after 64 iterations, now on the hold cells' nets to their loads

The router still counts a held wire, so it reports overflow that the layout
does not have, and stops unless congestion is allowed. No held net's guides
had changed (the third trial puts them back and found none to put back).
The violations that no iteration mended lie at u_sector2's outputs that got
output hold cells (``lc_centre[25]``, ``[34]`` and ``[35]`` of that
partition, top nets ``lc_centre[133]``, ``[142]`` and ``[143]``) and on the
nets of those cells: the router reaches the partition's met3 pin from met4,
which shorts with the partition's obstruction and with a ground strap at
its east edge. Read from the trials alone: with the neighbours' wires held,
the router no longer reaches the met3 track east of those pins, which the
full ECO's router frees by routing the neighbours again. None of these
trials is in the flow; the flow's ECO is still that of commit 8db1f6c.
The fifth trial, which cannot stand as a result since the budget check
needs the output hold cells, shows that the held wires alone route the
ECO's other changes in minutes, and that the output hold nets are what the
held-wire router cannot mend; its two leftover shorts are not explained.
The sixth moved the hold cells next to the partition pins: the pins'
nets then routed, and the stuck violations moved to the hold cells' nets
towards their loads in the crossbar's inputs. The way that follows, not
yet run: pad the partition outputs before the detailed route, so that the
main route takes their cells and nets, and hold the untouched wires in the
ECO.

Top, fourth session
-------------------

Commit 65baa75 moves the clock alignment and the partition output hold step
ahead of the detailed route. The top's global-route stage
(``flow/route_global.tcl``, with the level's ``route_repair_hook.tcl``)
now runs both on global-route parasitics after its first repair and before
its timing repair, with an output hold margin of 0.15 ns, and legalises and
globally routes the cells that they add; the ECO runs the same procedures
(``flow/csv_top/clock_align.tcl``) on the extracted layout, with its margin
of 0.04 ns, and mends what the estimate missed. Both stages write every
partition output's margin (``reports/output_hold_route.txt`` and
``reports/output_hold_eco.txt``). The ECO's held-wire trials above are not
in the flow.

A development copy of the quiet-spot build ran the top's stages one by one
from its ``5_cts.odb`` (the same bytes as the clean clone's below):

* Global-route stage, 943 s (221 s before; the alignment's timing updates
  are single-threaded). On global-route parasitics the partition pins read
  2.647 to 2.765 ns at ss (the ECO on the extracted layout had read 2.656 to
  2.798 ns) and 0.41 ns late against their due time; the delay cell at the
  partitions' root came out (0.232 ns), the top's registers got one delay
  cell at their root and seven early register groups one each, and the
  common target T' became 4.800 ns. 95 partition outputs got an output
  hold cell (74 of u_sector2, 18 of u_sector1, 3 of u_sector3); the least
  margin left was +0.156 ns. No overflow; setup +1.387 ns at ss, hold
  +0.039 ns at ff on global-route parasitics.
* Detailed route, 9,048 s: the first route reached 0 violations in 11
  iterations, and three antenna rounds of stopping passes (264, 59 and 23
  violations before them; 501, 149 and 56 diodes) each routed to 0. Two
  iterations of the second round's route ran 34 and 20 minutes on one
  thread.
* ECO: on the extracted layout the partition pins lay within 0.012 ns of
  their due time, so no branch delay changed; seven register groups got
  delay cells and the map macros one; no partition output was under its
  margin (least +0.111 ns), so no output hold cell was added. 24 cells new,
  44 nets routed again, none unwired by the incremental global route (697
  before), 3 new clock alignment nets without a guide routed by the second
  incremental pass; the first detailed route went from 26 violations to 0
  in four iterations.
* ECO, continued: the antenna rounds after its first route dominate. The
  first round's 3 violations (left by the route stage's third round) took
  30 diodes, and the route went from 970 violations to none in 15
  iterations; the second round's one violation took 19 diodes, and the
  route went from 480 to none in 12 iterations, some of them single-threaded
  for 20 to 30 minutes. The second round found nothing to repair (0 cells,
  0 nets). The ECO took 7,135 s and ended at setup +1.267 ns at ss and hold
  +0.055 ns at ff on its extraction, with no slew or capacitance violation.
* Repair stage, 323 s: no net without wire (the loose end of nets without
  guide is mended inside the ECO), no net over 0.95 ns of slew; it moved
  three ``u_stub_input`` registers, 212 to 303 um from their leaf buffer,
  to leaves 40 to 78 um away, and ran one antenna round. Setup +1.219 ns at
  ss, hold +0.067 ns at ff on each corner's own rules.
* Skew across both levels (``flow/skew.tcl``): insertion 4.590 to 5.105 ns
  and skew 0.515 ns at ss, 1.744 to 2.068 ns and 0.323 ns at ff.
* The top's whole sign-off on this copy: 27 checks passed, among them
  slack (setup +1.219 ns at ss, hold +0.052 ns), antenna, routing, DRC,
  electrical, clocks, IR drop and goals; ``record`` OPEN (its pending row);
  ``lvs`` and ``levels`` failed on one cause: the copy's partition GDS,
  written by an earlier build, differs in its bytes (KLayout's time stamps)
  from the one that the partition's own sign-off judged in the clean clone,
  whose report the copy carries, so no run of the partition's own has
  judged it. The record's other misses: cell area 187,990 um2 against
  182,360 (spares and output hold cells), excepted endpoints 522 against
  646 (not explained; an earlier top build read 524 as well), and power
  41.07 mW against 79.68. The power figure is taken here, reasoned from the
  figures and not checked in the command, as the top's own cells alone: 41.07 mW and four partitions at
  10.29 mW make 82.2 mW, near release 1.0.1's 79.68 mW and four times the
  partition's rise of 0.50 mW, and with ``levels`` failed the partitions'
  own runs were not taken in.
* With the partition GDS that its own sign-off judged put in the copy
  (``signoff run --only lvs,levels``, own ``--out``; the top's GDS was not
  written again), ``lvs`` and ``levels`` passed, so every check but the
  record passed on this layout across the two runs. ``make checks`` on the
  copy: the four-state reset simulation and the scan shift and capture
  simulation passed at both levels on the final netlists (13 chains,
  10,882 flops), and refused their bad inputs.
* ``make targets`` on the copy: flat timing met every target in both modes
  at ss, tt and ff (setup +1.219 ns at ss, hold +0.052 ns at ff, insertion
  5.552 ns at worst, skew of ``clk`` 0.631 ns and of ``aclk`` 0.211 ns at
  ss); the layout targets and the spare checks of both levels passed
  (partition 315 spare cells in 21 clusters, 3,179.3 um2, 1.62% of its
  standard-cell area; top 300 cells in 20 clusters, 3,044.2 um2, 1.46%);
  every partition budget at ff passed. **Missed**: the clock-pin budget at
  ss of two partitions, in both modes: u_sector1's pin at 2.471 to 2.487 ns
  and u_sector2's at 2.444 to 2.461 ns against T - I = 2.596 ns with a
  window of 0.100 ns each way (margins -0.025 and -0.051 ns). The ECO's
  alignment had judged the four pins' midpoint (2.451 ns) against its own
  due time (2.463 ns), from the mean of the top's registers on its
  extraction, which lies 0.13 ns under the flat check's; not yet traced.
  Each check refused its bad input.
A clean clone of commit 65baa75 (``make -j2 signoff``, ``build/`` a link to
an empty folder, 8 threads a tool) ran alongside, started 03:59:24 UTC.
Stage times (s): partition synthesis 41, global placement 124, clock tree
30, global route 282, detailed route 1,749, ECO 67, final database, views
and GDS 60; top synthesis 21, global placement 195, clock tree 221, global
route 1,003, detailed route 10,472 (the two runs shared the cores for most
of it). Its top ``5_cts.odb`` has the same bytes as the development copy's,
its ``6_grt.odb`` and ``6_route.odb`` write the same DEF, line for line,
and its route repeated the copy's violation counts iteration for
iteration. The partition is the one of the clones of commits 95cdd69 and
3bda477 (final DEF, LEF, views and insertion files equal), and its sign-off
was SIGNOFF OPEN on the record alone.

In that clone the partition's record was then renewed
(``signoff run signoff/csv_sector.toml --record``: cell area 189,910 um2,
setup +1.1667 ns, hold +0.1005 ns, power 10.286 mW, wire length 962,110 um,
10,726 timed endpoints; the other figures unchanged) and its pending row
removed; the partition's whole run then gave **SIGNOFF PASS**, 28 checks
passed. The top's pending row now names its record, which the spare cells,
the output hold cells and the alignment move, in place of its ``levels``
check, which reads the partition's verdict. The record and the pending
file of this repository are those of that clone.

The clean run was stopped at 08:04 UTC, when its top ECO had just begun,
so that the development copy's ECO had the cores: at the session's end a
run that is still going is lost, and the routed top of the clean run
(``6_route.odb`` and its content stamp) is kept for the same command to
take up. Release 1.1 is not made. The pictures ``spares_csv_sector_route.png``
(the partition's final layout) and ``spares_csv_top_route.png`` (the top
after its route stage, before the ECO) are drawn from that clone's
databases; release 1.0.1's pictures are unchanged.

Top, fifth session
------------------

The clock-pin miss above came from the ECO's extraction: it read the
platform's rules for both corners, and on those the top's clk registers
came 0.13 ns earlier at ss than on the kit's maximum rules that the flat
check reads. Commit 0b19155 extracts the routed top at each corner's own
rules before the ECO's first round, pads each early partition pin ahead of
its own leaf buffer, and trims the partition branch by the nearest single
resize or cell. A copy of the hook on the clean clone's routed top moved the
pins from 2.472 to 2.627 ns against T - I = 2.592 ns to 2.604 to 2.667 ns
against 2.610 ns. The clean clone was then taken up from its routed top and
made release 1.1 (record ``release_1_1.rst``), where the least clock-pin
margin at ss is +0.027 ns.

Repair stage after the top's ECO, and the partition views per corner
=====================================================================

This record covers the stage that the flow adds after the top's ECO
(``flow/eco_fix.tcl``, database ``6_fix.odb``), with which the partition's
timing views per corner (record "Partition views per corner, and a clean
run with them") came back into the flow in commit dd739c9, and the
stage's trial on a copy of the top that the clean run of commit 9cff3c6
had rebuilt and whose sign-off had failed.

What the stage does
-------------------

The top's ECO routes its changes inside OpenROAD's incremental global
router and judges slew on the flow's single extraction. On the rebuilt top
that left four kinds of fault that only sign-off saw. The stage finds each
kind on the routed layout by a rule, not by name:

1. nets with two or more pins and no wire; they get guides from a full (not
   incremental) global route, after which the detailed router routes them
   and keeps every existing wire;
2. nets whose slowest load lies over 0.95 ns of slew at ss on wires
   extracted with the slow corner's own rules (the PDK's maximum OpenRCX
   rules, ``flow/extract_corner.tcl``): a ``buf_4`` (up to eight loads) or
   ``buf_8`` beside the driver takes all the loads;
3. clock nets where a register clock pin lies over 135 ps at tt on the
   nominal rules (10% under the 150 ps limit): a register more than 200 um
   (Manhattan) from its leaf buffer moves to the nearest leaf of the same
   tree (below the same clock gate or port, through buffers only) within
   200 um, and a leaf keeps at least one register;
4. antennas after the detailed route: up to three rounds of
   ``repair_antennas`` and detailed route, then a diode beside each gate
   that a violating net still drives.

New cells are legalized with every other cell locked; the wires of the
touched nets go; the stage ends with no net without wire (it stops with an
error otherwise), fill and the supply check. It reports to
``reports/eco_fix.txt``.

A first version moved every register more than 200 um from its leaf,
whatever its slew: it moved 8 registers, emptied one leaf of its last
sinks, and the detailed router stopped on that leaf's driver pin
(DRT-0222, no guide); the slew condition and the rule that a leaf keeps a
register came from that run.

Trial on a copy of the rebuilt top
----------------------------------

The copy is the top of the clean run of commit 9cff3c6 (its ``6_eco.odb``,
partition views per corner), whose sign-off had failed on three unrouted
nets, one antenna, 9 slew pins and a clock slew of 162 ps at tt. The
stage's report on it (``reports/eco_fix.txt``, excerpt)::

    1. nets without wire after the ECO: 3 clock_align9846 clock_align9852 clock_align9856
    after the ECO, slow corner on its own rules: setup wns 1.106 ns, hold wns 0.328 ns
    after the ECO, typical corner on its own rules: setup wns 3.242 ns, hold wns 0.141 ns
    after the ECO, fast corner on its own rules: setup wns 4.060 ns, hold wns 0.056 ns
    2. net output_hold9892_net: slew 1.060 ns at the slow corner's rules, 8 loads, slew_fix9895 sky130_fd_sc_hd__buf_4 at 972.2 1029.5 um
    3. clock net clock_skew_net8824: u_map.valid_e3$_DFF_P_/CLK at 0.140 ns at the typical corner
    3. clock net clock_skew_net8930: u_stub_input.fields_e4[11]$_DFF_P_/CLK at 0.150 ns at the typical corner
    3. u_map.valid_e3$_DFF_P_/CLK: 251 um from clock_skew8824, no leaf of its tree within 200 um; left to sign-off
    3. u_stub_input.fields_e4\[1\]$_DFF_P_/CLK: 349 um from clock_skew8930, moved to clock_skew8932 at 160 um
    routing of the open and touched nets: detailed route in 104 s
    4. antenna round 1 done
    4. antenna round 2 done
    nets without wire after this stage: 0

The stage took about 15 minutes at 8 threads (two antenna rounds of
``repair_antennas``, which added 67 diodes and 4 jumpers in all, each with
a detailed route). The final stage, GDS and ``signoff run
signoff/csv_top.toml`` on the copy then gave **SIGNOFF FAIL** with 27
checks passed; routing, LVS, parasitics, antenna, electrical and clocks,
which had failed, all passed. The one failure was ``record``:
``excepted_endpoints`` 646 against 524 recorded. Open as before: ``levels``
and the outline goal's tool row.

Why ``excepted_endpoints`` moved was traced in the sign-off run's own
endpoint lists (``timing/MODE/CORNER/sta.tsv``) of the working top and
of the rebuilt one. In func mode both list the same 10,722 endpoints. In
shift mode the rebuilt top has 61 more (10,543 against 10,482), all of
them ``DIODE`` pins of antenna diodes, which the timer takes as setup
endpoints; the rebuilt top has more diodes on nets in the fanout of the
reset ports, which the reset exceptions cover. The record was renewed on
the copy with ``signoff run signoff/csv_top.toml --record`` (the whole run).

``make targets``' flat timing and budget checks on the copy (the partition
of the clean run, equal to the working one, and the copy's top) met every
target in both modes at ss, tt and ff, and every partition budget in all
four positions, the clock pins included (margins to the 0.1 ns window, ns):

.. list-table::
   :header-rows: 1

   * - Instance
     - ss (``T - I`` = 2.439 ns)
     - ff (``T - I`` = 0.888 ns)
   * - ``u_sector0``
     - +0.058
     - +0.049
   * - ``u_sector1``
     - +0.026
     - +0.090
   * - ``u_sector2``
     - +0.075
     - +0.072
   * - ``u_sector3``
     - +0.047
     - +0.045

Release run
-----------

The clean ``make signoff`` of commit ff78e7f (record "Release 1.0") rebuilt
both levels with this stage. Its top's ECO report equals that of the 9cff3c6
run line for line, the stage's report equals the excerpt above, its final
DEF equals the copy's line for line, and its sign-off figures equal the
copy's (the bench's simulation time aside): SIGNOFF OPEN with 28 checks
passed, the record among them.

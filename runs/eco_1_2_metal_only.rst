Release 1.2 change in metal alone
=================================

Release 1.2 was to carry one change of function, CONTROL bit 2
(``both_halves``, interface note "Layer hits and veto"), made in the metal
and via layers of release 1.1's routed top on its spare cells. We mapped
the change onto the spares and judged the mapping on the routed top before
drawing any wire. The checkers' part of it breaks the slew limit of 1.0 ns
at ss on 19 to 24 nets, so the change was stopped there: no cell was
moved, added or resized, and no wire was drawn. A change on all layers is
another job. The change itself stands at RTL, verified, as a patch to the
frozen sources (``eco/release_1_2.patch``, see the README).

What the change needs
---------------------

We synthesized the patched RTL (``make eco-synth``: 15,963 cells against
release 1.1's 15,840 in the synthesis reports) and compared it with
release 1.1's netlist. The change is:

* the register of CONTROL bit 2 on ``clk``, loaded on a CONTROL write and
  reset by the core reset, and its read-back into ``response_rdata[2]``;
* five pipeline stages (E0, E1, E3, E4 and E6), loaded like the veto
  enable's stages, so that the bit takes effect at the crossing at which a
  write of the veto enable does;
* in each of the four checkers, the extra term in the veto decision, from
  the six layer-hit registers and the present decision.

In the spare cells, with the netlist's own inverted hit bits, that is one
``sdfrtp``, five ``sdfxtp``, six ``mux2``, two buffers and four gates for
the register, pipeline and read-back, and seven gates for each checker
(46 spares, 92 nets changed). The patch file ``eco/release_1_2_spares.tcl``
names each spare, its new nets and the reason. The flops sit on the
``clk`` leaves that they have in release 1.1, and every stage is an enable
flop through a spare ``mux2``, since no spare clock gate exists.

How it was judged
-----------------

``make eco-reach`` (``flow/eco_reach.tcl``) applies the patch in memory to
release 1.1's final top (the release run's ``final.odb``, copied into a
development build), estimates every net from placement and reports,
for each changed net, its driver, its span, its slew and its setup slack at
ss. The estimate uses the platform's met1 figures (0.172 fF/um); on met2's
0.136 fF/um, the lowest of the routing layers, the same run still fails.

.. list-table::
   :header-rows: 1

   * - Mapping and wire figures
     - Nets over 1.0 ns
     - Worst slew (ns)
     - Verdict
   * - whole change, met1 figures
     - 24 of 92
     - 2.871 (``g_checker[2].u_checker.decision``)
     - FAIL
   * - whole change, met2 figures
     - 19 of 92
     - 2.315 (same net)
     - FAIL
   * - register, read-back, pipeline E0 to E4 (``make eco-reach-part``)
     - 0 of 30
     - 0.955 (``u_stub_input.both_halves_e1``)
     - PASS

Report excerpt (``reports/eco_reach.txt``, met1 figures)::

    spares used 46, nets changed 92, slew limit 1.0 ns
    g_checker\[0\].u_checker.decision            a21oi_1                         243.4    1.535    4.955 slew over limit
    g_checker\[1\].u_checker.decision            a21oi_1                         484.5    2.840    2.429 slew over limit
    g_checker\[3\].u_checker.hit_late\[1\]       sdfxtp_1                        607.0    1.819    2.487 slew over limit
    eco_checker3_veto_next                       a21oi_2                         682.6    2.239    1.937 slew over limit
    u_stub_input.both_halves_e4                  sdfxtp_1                        595.7    1.599    9.118 slew over limit
    FAIL 24 of 92 changed nets break a limit, so the change cannot be made in metal alone

Setup is not the limit: the worst new path keeps 1.94 ns at ss, and the
read-back, two gates behind the driver of ``response_rdata[2]``, keeps
0.96 ns on these estimates (1.60 ns before the change on extracted
wires).

Why the checkers cannot be reached
----------------------------------

The four checkers lie between x = 1,245 and 1,460 um and y = 890 and
1,100 um, east of the logic column's grid. The nearest cluster, at grid
site 21 (x = 1,206 to 1,232 um, y = 1,049 um), is 202 to 221 um from the
checkers' decision gates and holds the cells of one checker. The next
clusters (grid 20, map B0, map A1) lie 440 to 490 um away, and the rest
further.

* Each decision is driven by an ``a21oi_1`` (``a21oi_2`` in checker 3),
  whose gates in turn are ``nand2_1`` and ``o21ai_0`` cells, and every
  hit register is an ``sdfxtp_1`` or ``sdfxtp_2``. At ss an ``a21oi_1``
  reaches 1.0 ns of transition at about 30 fF, that is under 200 um of
  wire, so even checker 0's decision reads 1.26 to 1.54 ns at the nearest
  cluster.
* A spare buffer cannot help, since it stands at the cluster and not
  beside the weak driver. Taking the decision gate's inputs instead of its
  output moves the problem onto cells that are weaker still.
* The term needs all six hit bits and the decision at edge ``c+8``, so no
  earlier or later signal of the checker carries it.

The register, read-back and pipeline fit (``make eco-reach-part``), and
the mapping of one checker at grid site 21 meets every limit but the
decision net's slew. A later metal-only change inside the checkers, the
crossbar's east half or the output stage needs spare clusters placed
among them (integration notes, "Spare cells").

What was not done
-----------------

No routing, extraction, sign-off, ``[frozen]`` check, ``equiv`` or
``rtl`` proof, mask comparison or release was made for the change, since
it stopped before any wire was drawn. The figures above are placement
estimates, not extracted wires. Hold was not judged.

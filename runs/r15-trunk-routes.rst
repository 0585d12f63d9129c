r15 clock trunk routes held on Metal4 and Metal5
=================================================

Why
---

Run r14 left 2,992 shapes of the clock nets above the leaf level on Metal2 and Metal3 beyond a pin's via stack (item c of the product-rule report), one SRAM output at 64.51 fF against its limit of 64 fF at the slow corner, and one repair buffer's input at an antenna ratio of 200.4 against 200 in the kit's layered deck (runs/r14-clock-tree.rst).

Changes
-------

- ``tree_cells_off_straps`` (``flow/clock_routes.tcl``, called in ``flow/post_cts.tcl``) moves every tree cell with a signal pin within 1.2 um of a Metal4 supply strap by whole sites, in its row or up to four rows away, to the nearest free spot, and keeps it there while the other cells are legalized.
- ``flow/route_tree_first.tcl``, run by ``make grt`` in a session of its own after the flow's global route, detailed-routes the 1,500 nets above the leaf level alone, with the other nets' guides taken away and the layer range set to Metal4 and Metal5, and writes them held: each net is special, with its shapes as special wiring, its own wire detached and its guides in a file. ``flow/post_detail_route.tcl`` gives the wires and guides back after the flow's detailed route.
- Each route of the closure ECO holds the tree's nets in the same way, but for those on the cells of a net that the last router report names. The ECO leaves the routes of tree nets that the detour list names.
- The ECO buffers every SRAM output that the violator listing names, and the worst pin when it lies within 3% of its limit, since the listing (``report_check_types -violators``) left out slot 0's ``A_DOUT[7]`` on r14, which the plain report gives as the worst pin. It repairs antennas with its margin of 20% in every round, where it did so only when ``check_antennas`` found a net over the limit.

Trials
------

Each trial started from r14's placement (commit 199a575's ``3_place.odb``) in a scratch build, with the flow's scripts of this run.

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - What it gave
   * - first route, flow's range
     - the tree's nets alone in the detailed route's session, layers Metal2 to TopMetal1
     - 0 markers, 2,519 um of Metal2 and 4,714 um of Metal3 wire, 2,492 shapes beyond a pin's via stack: with nothing else in the way the router still jogs on Metal3 inside a pin's routing cell, whose guide spans Metal1 to Metal3, to the next cell's Metal4 guide
   * - first route, Metal4 and Metal5
     - the same with ``set_routing_layers -signal Metal4-Metal5``, which binds the detailed router (its own ``-bottom_routing_layer`` is refused, DRT-0509)
     - no Metal2 or Metal3 wire; 10 markers after four passes, all Metal4 shorts with a strap at cells that had found no spot off the straps
   * - held route in one session
     - first route and the flow's route in the detailed route's session
     - the global router's guide reading crashed on special nets that kept guides (signal 11 in mergeSegments); with the guides set aside, the second route kept the first one's layer range and stopped on the other nets' guides (DRT-0155)
   * - held route, own session
     - first route in its own session, flow's route on the held database
     - the route converged to 2 markers and then crashed writing the access points back (signal 11 in dbITerm::setAccessPoint); with the stored pin access cleared it wrote the database, but every held net had lost its wire, which the write-back destroys
   * - held route, wires detached
     - the same with each held wire detached and attached again by its id
     - 2 markers after the flow's route; item c 13 shapes on the 4 nets that the first route had left with markers; item b 2 shapes, those of the 2 markers
   * - closure ECO on it
     - the ECO with the tree's nets held in each round
     - setup +0.089 ns, hold +0.048 ns on the ECO's extraction; item c unchanged at 13; one marker left, a Metal5 landing of the leaf net ``clknet_5_26_0_clk_trunk_3_0`` on a reserved track where it crosses the backpointer macro on TopMetal1, since the held stack of its driver's input took the spot where the landing fitted on r14

The last two changes of the list above came from this ECO trial: a tree cell just inserted by the clock balancing now counts its spots from the nearest row (seven balance buffers on one unaligned spot had found none), and the tree's nets on the cells of a net in the last router report are left free in the ECO's route.

Whole run r15a
--------------

``make signoff`` ran in a clean clone of commit 07468f9, with ``build/`` empty, through the flow, the sign-off's extraction of the base layout and the closure ECO; the clone was brought to commit f9a3e16 before the ECO began (the two commits differ only in ``flow/eco_lib.tcl``, ``flow/eco_closure.tcl`` and the design review, which no earlier step reads). After the views, the whole sign-off ran with ``--record`` on that build, with the built views copied into the checkout, beside ``make -k own-checks``.

- Tree cells: 1,316 of 3,239 moved clear of the straps, none left near one.
- First route of the tree: 1,500 nets, 0 markers, all held. The flow's route then ended with 2 markers, both Metal5 spacing or shorts against the reserved-track obstructions.
- Closure ECO: 12 SRAM outputs buffered in round 1 (all that the violator listing and the worst-pin report named), the tree's nets held in each route; 2 rounds, setup +0.035 ns and hold +0.050 ns by its extraction, 0 capacitance or slew violators, 0 antenna nets, and 2 markers of one net left (below).

The sign-off (``--record``)::

    PASS  rebuilt      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  antenna, clocks, gatesim 24 of 24, ir, power, equiv, crossings, sdc, constrained
    FAIL  routing      4 of 10 items passed
            fail rules/Metal_Spacing/Metal2: 198 ...
            fail rules/Short/Metal3: 84 ...
            fail rules/Metal_Spacing/Metal5: 1: clknet_5_26_0_clk_trunk_3_0 and obstruction: at 350.300 485.415 um
            fail shorts: 86 shorts ...
    FAIL  drc          3 of 5 items passed (M2.b 198, M4.b 4)
    FAIL  lvs          10 of 11 items passed (85 shorts)
    OPEN  mutants
    SIGNOFF FAIL knoll_stx (not signed off): 26 passed; failed: routing, drc, lvs; open: mutants

Its figures: setup +0.035 ns (func, slow), hold +0.050 ns (fast), shift setup +0.423 ns, power 71.1 mW (clock 23.4 mW), IR drop 0.095%, 56,301 placed cells, utilization 57.5%, 4.54 m of wire, 435,735 vias. The product-rule report of this layout (``make views``) gives item c **0 shapes** beyond a pin's via stack, of 14,272 below Metal4 on the 1,500 routed tree nets, and item b 1 shape (the marker of ``clknet_5_26_0_clk_trunk_3_0``). ``runs/signoff.csv`` was not renewed from this run, and its views were not committed, since the layout is not clean.

The shorts and Metal2 errors all lie at the tree's via stacks. The first route of the tree adds min-area patches on Metal2 and Metal3 to its stacks, which the wire's encoding holds as patch records, not as path shapes; the held special wiring was made from the path shapes alone, so the flow's route did not see the patches and ran other nets over them. At the first DRC marker, (2213.34, 930.90), the Metal2 patch of ``clknet_3_2_0_u_accum.gen_final[7].group_clk`` spans 2213.18 to 2213.38 by 930.99 to 931.56 um, and the Metal2 wire of ``u_accum.updated[57]`` ends 0.17 um below it. Held nets now carry their patches too, read from the wire's encoding (commit c2a9a81).

The remaining marker is a leaf net, ``clknet_5_26_0_clk_trunk_3_0``, whose buffer sits south of the backpointer macro and whose five registers sit north of it. It crosses the macro on TopMetal1, and its TopVia1 landing on Metal5 falls on a reserved track's keep-out. On a Metal5 track of the 0.48 um grid a TopVia1 landing always overlaps the keep-out of the reserved track next to it (design review row 10); on r14 the router placed this net's landing off the grid, at its pin, and here the held trunk ``clk_trunk_3_0``, which runs on Metal5 at y = 478.56 um across that column, and the stack of the buffer's input took the place. Leaving the tree's nets on that buffer free in the ECO's route (commit f9a3e16) did not move it. Not fixed: the tree builder's cluster straddles the macro, which the next change of the tree has to split.

Patches held, run r15b
----------------------

With the patches held (commit c2a9a81), two routes were made:

- A trial from r14's placement in a scratch build (the tree of an earlier build of this run, in which four nets near the straps had been left to the flow's route): the global route, the first route of the tree, the flow's route and the finish, then ``signoff run signoff/knoll_stx.toml -D variant=base --only routing`` on the routed database. The router check found 3 markers and no short: no marker at the tree's via stacks, where r15a had 289; one Metal4 spacing of a tree net that the first route had left to the flow's route, the reserved-track landing of ``clknet_5_26_0_clk_trunk_3_0``, and a Metal5 short of ``net24643`` against an obstruction at a macro's pin edge, which the closure ECO reroutes.
- ``make signoff`` in the clone of r15a, brought to commit c2a9a81, with the results from the global route on removed, so that the global route, the first route of the tree, the flow's route, the finish, the extraction and the ECO ran again: 1,500 nets held with 0 markers, 1 marker after the flow's route (the landing of ``clknet_5_26_0_clk_trunk_3_0``). The ECO buffered 12 SRAM outputs and added 3 diodes at SRAM inputs in round 1, and after round 2 had setup +0.052 ns, hold +0.050 ns, no slew or capacitance violator, 1 antenna net and 2 markers. Its third round stopped inside the detailed router (DRT-0053, "updateGCWorker cannot find frNet in DRWorker") at 40% of its first pass, with 17 violations, so the run ended there, with no views and no sign-off. Not traced yet: the rounds before it routed around the same held nets, and this round's only difference known is the Metal2 and Metal3 patches now held.

The same ECO with the hold off (its ``eco_route`` given no net to hold, run in the same clone as the variant ``econohold``) ended in two rounds: setup +0.055 ns and hold +0.050 ns by its extraction, no slew, capacitance or antenna miss and no router marker; the leaf net's landing moved off the reserved track, since the trunk beside it was free to move. The product-rule report of its database (``6_1_fill.odb``, before the final report) gives item b 0 shapes and item c 9 shapes beyond a pin's via stack (7 at 1 to 5 um, 2 at 5 to 10 um) on 3 tree nets that the ECO's routes moved. No sign-off ran on it. The ECO now holds the tree only with ``ECO_HOLD_TREE=1``.

Still open after r15
--------------------

- The closure ECO's third round crash with the tree's nets held (DRT-0053); without the hold, the 9 shapes that the ECO's routes leave on Metal2 and Metal3.
- The leaf net ``clknet_5_26_0_clk_trunk_3_0`` across the backpointer macro, whose Metal5 landing fell on a reserved track after the flow's route (one marker, which only the ECO without the hold removed).
- A whole sign-off of the flow with the patches held, and the views and ``runs/signoff.csv`` from it. The committed views and ``runs/signoff.csv`` are still those of r14.

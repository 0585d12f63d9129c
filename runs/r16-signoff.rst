r16 clean rebuild with the tree's nets routed again after the ECO
=================================================================

Why
---

Run r15b's closure ECO, with the tree's nets left free in its routes, ended with no router marker and no timing, capacitance or antenna miss, but its routes had moved 3 clock nets above the leaf level onto Metal2 and Metal3 beside new repair cells (item c, 9 shapes), and no whole sign-off of the flow with the held patches had been run (runs/r15-trunk-routes.rst).

Change
------

After the ECO, ``flow/eco_tree_layers.tcl`` (run by ``make eco`` in a session of its own) finds every net above the leaf level with a shape on Metal1 to Metal3 beyond the 1 um margin around its pins, destroys that net's wire, holds every other routed net as special wiring with its patches, and routes the nets found on Metal4 and Metal5 alone (``set_routing_layers -signal Metal4-Metal5``, 12 passes at most). It then gives the held nets their wires and guides back, places the fill again and writes the database. On r15b's ECO database it found ``clknet_leaf_4_clk_trunk_3_4`` (2 shapes), ``u_accum.gen_working[29].entry_clk`` (2) and ``u_accum.gen_working[5].entry_clk`` (5), rerouted them in 53 s with no marker, and the product-rule report went from 9 shapes of item c to none (commit 443d134).

Whole run
---------

The steps of ``make signoff`` ran one by one in a clean clone of commit 443d134 with ``build/`` empty: ``make finish``, the sign-off's extraction of the base layout, ``make eco``, the extraction of its layout and ``make views``. The built views were then copied into the checkout and the whole sign-off ran with ``--record`` on that build, beside ``make -k own-checks`` on its extraction.

Every stage's database up to the ECO equalled, byte for byte, that of r15b's build of the same scripts (``1_synth``, ``2_floorplan``, ``3_3_place_gp``, ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route`` and ``6_1_fill``), and the ECO's log gave the same figures as r15b's ECO without the hold, so the flow repeats at its pinned thread counts. The tree step gave the same database as the trial, which ran at 4 threads against the flow's 8.

- First route of the tree: 1,500 nets, 0 markers, all held. The flow's route left 1 marker.
- Closure ECO: 2 rounds, setup +0.055 ns and hold +0.050 ns by its extraction, no slew, capacitance or antenna miss and no marker.
- Tree step: 3 nets rerouted, none left below Metal4, no marker.

The sign-off (``--record``)::

    PASS  rebuilt      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1097 s
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN knoll_stx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The product-rule report of the layout (``build/views/knoll_stx_rules.rst``)::

    a  padding intact on every cell with five or more signal pins  0 of 12,275 cells with a neighbour within one site  pass
    b  no block wire on a reserved Metal5 track                    0 shapes on 728 reserved tracks                      pass
    c  no clock trunk wire below Metal4                            0 shapes beyond a pin's via stack, of 14,272
                                                                   below Metal4 on 1,500 routed trunk nets               pass
    d  nothing on TopMetal2                                        0 shapes                                             pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (stock tree builder's leaves, trunk by script)
     - r16
   * - setup, func, slow (ns)
     - +0.057
     - +0.055
   * - setup, shift, slow (ns)
     - +0.335
     - +0.117
   * - hold, fast (ns)
     - +0.043
     - +0.050
   * - worst SRAM output load, slow (fF, limit 64)
     - 64.51
     - 62.2
   * - router check, DRC, LVS
     - clean
     - clean
   * - item c (shapes beyond a pin's via stack)
     - 2,992
     - 0
   * - item b (shapes on a reserved Metal5 track)
     - 0
     - 0
   * - clk insertion at slow, min to max (ns)
     - 1.790 to 2.182
     - 1.826 to 2.213
   * - clk skew at slow, typical, fast (ns)
     - 0.392, 0.255, 0.188
     - 0.387, 0.247, 0.161
   * - clk port registers from their mean, slow (ns, limit 0.5)
     - 0.126
     - 0.170
   * - clock-pin slew, typical (ps, limit 150)
     - 65.9
     - 65.3
   * - clock power (mW)
     - 23.4
     - 23.4
   * - power on the workload (mW)
     - 71.1
     - 71.1
   * - IR drop, worst rail
     - 0.102%
     - 0.095%
   * - cells as placed
     - 56,212
     - 56,265
   * - wire (m), vias
     - 4.52, 431,544
     - 4.54, 435,586

The figures of the tree are those of ``make check-clock-tree`` on the sign-off's extraction, which gave the same figures in the functional and shift modes (1,500 nets above the leaf level, 9,011 sinks of ``clk`` and 76 of ``cfg_clk``, 9 SRAM clock pins at 1.162 to 1.235 ns at slow). The tree is that of r14, so its counts are unchanged; what changed is where its nets run.

Own checks
----------

``make -k own-checks`` on the layout: the cell counts (39,473 synthesized cells without buffers and ties, 56,265 placed without fill, and 9 macros), the four-state reset check, the product rules, the clock tree in each corner and mode, and the scan shift (9 chains, 1,223 shift cycles, every chain back after exactly its length) passed, and each refused its bad input. The kit's antenna deck on the GDS with each layer's protection counted on its own (``make check-antennas``) failed, and refused its bad input too::

    antenna rules by layer on .../eco/6_final.gds (knoll_stx): 31 rules, 18 markers at 4 gates
    FAIL: Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: gate at (2431.70, 818.66), ratio 203.3
    FAIL: Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: gate at (2433.06, 816.96), ratio 203.3
    FAIL: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: gate at (3140.70, 457.98), ratio 200.6
    FAIL: Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2: gate at (3140.70, 459.85), ratio 200.6

The gates are an input of ``_41992_`` (``sg13g2_a22oi_1``) and the input of ``place21740`` (``sg13g2_buf_1``, net ``net21751``, 353 um of Metal3 and 209 um of Metal4 to 7 loads). The input nets of ``_41992_`` run 540 to 790 um on Metal2 to Metal5. The closure ECO repairs antennas as OpenROAD's checker judges them, with a margin of 20%, and that checker found none of these nets near the limit; the sign-off's antenna check passes. The miss stands in ``signoff/pending`` as the project's ``check_antennas`` row. Not fixed in this run.

.. image:: img/r16-eco.png

Still open
----------

- The mutant bar, 25 of 30 against 26, after its third attempt (``signoff/pending``).
- The layered antenna deck's 4 gates at ratios of 200.6 and 203.3 (``signoff/pending``, ``check_antennas``).
- The closure ECO's crash with the tree's nets held (DRT-0053), not traced; the ECO does not hold them, and the tree step stands in for the hold.
- The leaf net ``clknet_5_26_0_clk_trunk_3_0``, whose cluster straddles the backpointer macro, kept a Metal5 landing on a reserved track after the flow's route; the ECO's route moved it off. Its cluster is not split.

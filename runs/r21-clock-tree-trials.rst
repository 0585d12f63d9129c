r21: the clock tree sized to its load
=====================================

Why
---

Run r20 found 80% of release 1.1's clock-tree power in the builder's free-running trees below the taps, 680 ``sg13g2_buf_16`` driving leaves of at most eight clock pins, and 248 dummy loads drawing 1.1 mW while driving nothing. The targets for 1.2 are at most 60.0 mW on the workload and at most 12.0 mW in the tree (as ``make power-split`` counts it), with everything that passes on 1.1 still passing and the skew at slow at most 0.40 ns by ``make check-clock-tree``.

How each tree was judged
------------------------

Six trees were built, each from 1.1's repaired placement (``3_place.odb`` of the release build, so that only the tree and what follows it differ), in a scratch build of its own with four threads, through the tree step and the global route. Each was judged on its database after the tree step and after the global route by:

- ``scripts/quick_power.tcl``: the workload's power at typical with placement parasitics and the sign-off's activity of 1.1's workload on every pin that the database shares with 1.1's layout; a new tree's cells take the activity propagated from their inputs. On 1.1's own tree database it gave 71.482 mW, tree 22.904 mW, against the sign-off's 71.101 and 22.597 on the routed layout.
- ``scripts/check_clock_tree.tcl`` at each corner in func, with placement parasitics: the registers' insertion and skew, and the worst clock-pin transition.
- the flow's own setup and hold repair after the tree step and after the global route, from its log.

The figures in the table are these, at the tree step. "Skew" is the spread of the registers' clock arrivals; "transition" the worst clock pin's at typical.

.. list-table::
   :header-rows: 1

   * - Tree
     - What changed
     - Tree mW
     - Total mW
     - Skew slow / typical / fast (ns)
     - Transition (ns)
   * - 1.1 (reference)
     - no buffer list: ``sg13g2_buf_16`` everywhere, 248 dummy loads, repeaters every 100 um
     - 22.904
     - 71.482
     - 0.396 / 0.287 / 0.215
     - 0.089
   * - T1
     - buffer list ``sg13g2_buf_4`` and ``sg13g2_buf_8``: leaves and levels ``sg13g2_buf_4``, each tree's root ``sg13g2_buf_8``; dummy loads kept
     - 11.028
     - 59.395
     - 0.579 / 0.366 / 0.263
     - not read
   * - T2
     - T1 without dummy loads, taps ``sg13g2_buf_8``
     - 10.058
     - 58.429
     - 0.616 / 0.380 / 0.265
     - not read
   * - T3
     - T2 with repeaters every 200 um
     - 9.959
     - 58.293
     - 0.489 / 0.347 / 0.265
     - 0.126
   * - T4
     - T3 with the leaf clusters split at the macro, cells sized to 0.15 ns of transition at slow, and leaf balancing within 0.25 ns
     - 10.550
     - 58.834
     - 0.260 / 0.194 / 0.157
     - 0.094
   * - T5
     - T4 with ``sg13g2_buf_8`` for the builder's levels
     - 11.478
     - 59.764
     - 0.270 / 0.195 / 0.177
     - 0.080
   * - T6 (the flow's tree)
     - T4 with the root ``sg13g2_buf_8``
     - 10.542
     - 58.826
     - 0.260 / 0.194 / 0.157
     - 0.094

What each step showed
---------------------

- **Sizing (T1).** A buffer list halves the tree: 22.9 to 11.0 mW, the workload 71.5 to 59.4 mW. But with ``sg13g2_buf_4`` a level of the builder's tree costs about 0.2 ns at the slow corner, and the skew rose from 0.396 to 0.579 ns.
- **Dummy loads and taps (T2)** saved another 1.0 mW; the skew did not improve with them (T1) and did not worsen much without them.
- **Repeaters (T3).** At 100 um the builder strings repeaters along each level's wire, and each adds a level: the big tap's registers (895) came 0.29 ns after the median branch. At 200 um, which ``sg13g2_buf_4`` drives with its next buffer at under 70 ps, the skew fell to 0.489 ns and the tree to 9.96 mW. The branch means then spread by 0.20 ns, but one tree's registers still spread by up to 0.30 ns (tap 2's 496 registers from 2.010 to 2.308 ns), since the builder puts sibling leaves a level apart. One leaf of seven registers spread over 280 by 230 um drove 90 fF of wire from an ``sg13g2_buf_4``, 0.126 ns of transition at typical.
- **Split, sizing and leaf balancing (T4).** ``flow/clock_leaves.tcl`` split the leaf net that crossed the backpointer macro (``clknet_5_27_0_clk_trunk_3_0``: four registers north of the macro to a new buffer) and moved the buffer of ``clknet_5_26_0_clk_trunk_3_0``, whose five registers all lie north of it, to them; it sized up 50 tree cells whose output transition at slow exceeded 0.15 ns. ``flow/clock_balance.tcl`` then padded 307 early clock nets in a first round, 50 in a second and 1 in a third (358 stages), with the latest net fixed at 2.47 ns. The skew fell to 0.260 ns at slow, the worst transition to 0.094 ns at typical, and the tree rose by 0.6 mW to 10.55 mW. The first version of the leaf balancing put the stage in front of any cell that drove early registers, and the latest net moved later each round (2.49, 2.58, 2.62 ns), since such a cell may drive buffers too and the stage delayed its whole subtree; the stage now goes between such a cell and its registers.
- **Stronger levels (T5)** cost 0.9 mW and did not lower the skew (0.270 ns): the skew left after leaf balancing is the window and the spread inside a leaf, not the levels' delay.
- **Root (T6).** The root drives 78 fF, which ``sg13g2_buf_8`` drives at about 50 ps; it moved every insertion by about 18 ps and nothing else.

After the tree step, the flow's repair found 81 setup and 76 hold endpoints on T4 and T6 (1.1: 82 and 617, with 550 hold buffers), and after the global route 97 setup and 4 hold endpoints, repaired to +0.011 ns of setup on the global route's estimate (1.1: +0.017 ns), with no overflow.

T6 to the routed database
-------------------------

T6, committed at 2026e8a, was taken on through the first route of the tree, the flow's route, the finish, the sign-off's extraction and the closure ECO (``make eco``) in its scratch build, and T4 as far as the ECO as well. That showed four faults, none of which the figures at the tree step or the global route had shown:

- **Fanout.** Two clock nets of T3 to T6 drove more than eight cells: ``clknet_0_clk_trunk_3_0`` 33 and ``clknet_0_u_ring.g_slot[0].capture_clk`` 16. The builder places a repeater on a level's wire only every 200 um, so that levels whose segments are shorter merge into one net: the tree of the west tap (163 registers) came out as one net driving 33 leaf buffers and delay stages (its log: ``Leaf buffers 0``, ``Path depth 2 - 2``). Part of T3's lower skew came from this. ``flow/clock_leaves.tcl`` now splits the loads of such a net into groups of at most eight by halving the longer side of their box, each behind a new ``sg13g2_buf_4``.
- **Tree cells under the straps.** The first route of the tree left 12 of its 1,635 nets with markers (1.1: 0 of 1,500), Metal4 shorts to VDD at tree cells' pins under a Metal4 strap. The tree step's new cells (the split, fanout and delay buffers) are inserted on top of the cells they serve, and ``tree_cells_off_straps`` judged them there, where no strap was near, made FIRM only the cells it moved, and left the others to the step's last legalisation, which moved some of them under a strap: a leaf's delay buffer had its input at 439.5 um, inside the VDD strap from 438.38 to 440.58 um, at the end of the tree step. The cells are now legalised first, then moved off the straps, and every tree cell stays FIRM.
- **Names with brackets.** ``report_net_names`` (``flow/clock_routes.tcl``) returned the nets of a router report unescaped, so that a net whose name has brackets matched no net: the first route of the tree held such nets with their markers, and the closure ECO never rerouted them. It now returns the names as the database spells them.
- **ECO.** The closure ECO's second round left setup at +0.048 ns, short of 1.2's +0.05 ns, and stopped, since it counted only negative slack as missed; with setup under +0.05 ns counted as missed (commit e2b8526), a third round gave +0.071 ns and hold +0.050 ns. Its routes left 3 Metal5 spacing markers on ``u_ring.g_slot[0].captured[0]``, a net that runs 500 um north to south, against the reserved Metal5 tracks' obstructions, in every round that rerouted it (T4's ECO left the same three); and the tree's layer step after it, rerouting 22 tree nets that the ECO's routes had taken below Metal4, left 43 shorts and 9 spacing markers on 25 nets, against the supply nets and their neighbours, at the same cells as the first route's markers. ``flow/eco_markers.tcl``, a new step after the layer step, routes the signal nets that the ECO's router reports name again, alone and below Metal5, with new guides and every other net held: on T6's ECO database it rerouted 7 such nets with 0 markers left.

The flow's tree
---------------

T7 is T6 with the four fixes, from the same placement: ``flow/config.mk`` gives the builder's buffers, the repeater distance, no dummy loads, the trunk's masters, the transition target and the leaf window, ``flow/clock_leaves.tcl`` the split at the macro, the fanout split and the sizing, and ``flow/clock_balance.tcl`` the leaf balancing.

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
   * - T6
     - T4 with the root ``sg13g2_buf_8``
     - 10.542
     - 58.826
     - 0.260 / 0.194 / 0.157
     - 0.094
   * - T7 (the flow's tree)
     - T6 with the fixes below: the fanout split, tree cells legalised and kept, router reports' names escaped, and the ECO's marker step
     - 10.481
     - 58.764
     - 0.260 / 0.199 / 0.157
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

T7 to the sign-off
------------------

In T7's scratch build (4 threads a stage to the global route, 8 for the detailed route and the ECO, as ``make signoff`` pins them): the tree step, the global route, the first route of the tree, the flow's route, the finish, the sign-off's extraction of the base, ``make eco``, the extraction of the ECO's database, ``make views``, then ``signoff run signoff/knoll_stx.toml -j 8`` and the project's own checks.

- Tree step: no clock net over the fanout of eight; 337 delay stages; 873 of 3,407 tree cells moved off the straps, none left near one. The flow's repair found 81 setup and 76 hold endpoints (76 hold buffers).
- Global route: no overflow; 95 setup endpoints repaired to +0.013 ns on the global route's estimate, one hold buffer.
- First route of the tree: all 1,619 nets above the leaf level held, none with a marker (T6: 12 with markers).
- Flow's route: 2 Metal5 spacing markers against reserved tracks (``clk_branch_u_traceback_u_sram_u_macro`` and ``net23185``), which the ECO's first round freed and rerouted, with none left.
- Closure ECO: three rounds, setup -0.058, +0.075 and +0.075 ns on its extraction, hold +0.050 to +0.052 ns, 0 router markers after each; its tree step rerouted 7 tree nets on Metal4 and Metal5 with no marker, and the marker step found no signal net to route again.

The sign-off run (make signoff's run, here outside a clean checkout)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  record       14 of 17 items passed
            fail cell_area_um2: 1.0311e+06, recorded as 1.1139e+06 (within 2.23e+04)
            fail excepted_endpoints: 25240, recorded as 25234 (within 0.02)
            fail power_mw: 58.483, recorded as 71.101 (within 1.42)
    figures: ... cell_area_um2=1.0311e+06 wire_length_um=4.5002e+06 power_mw=58.483 period_ns=8.33
      setup_slack_ns=0.07766 hold_slack_ns=0.053838 timed_endpoints=54970 exceptions=16 excepted_endpoints=25240
    SIGNOFF FAIL knoll_stx (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, levels, faults

Every other check passed as well (lock, rebuilt against the views of this build, design, size, structure, bench, equiv, crossings, coverage, placement, grid, antenna, parasitics, corners, macros, constrained, exceptions, sdc, gatesim, ir, rtl). ``record`` failed because ``runs/signoff.csv`` held 1.1's figures, which the tree moves. Own checks on this layout, each with its bad-input case refused: ``make check-clock-tree`` (clk skew 0.360 ns at slow, 0.221 ns at typical, 0.149 ns at fast; worst clock-pin transition 0.144, 0.090 and 0.058 ns), ``make check-antennas`` (no marker), the cell counts, the four-state reset check and the scan shift. The product-rule check failed on item c::

    FAIL: item c: clknet_5_29_0_clk_trunk_3_3_regs: wire on Metal2 at (2085.50, 950.36) 2.35 um from its nearest pin
    FAIL: item c: clknet_5_29_0_clk_trunk_3_3_regs: wire on Metal3 at (2083.58, 950.36) 1.93 um from its nearest pin
    FAIL: item c: clknet_5_29_0_clk_trunk_3_3_regs: wire on Metal2 at (2077.34, 626.54) 2.39 um from its nearest pin
    FAIL: item c: clknet_5_29_0_clk_trunk_3_3_regs: via on Metal2 at (2085.45, 950.32) 1.98 um from its nearest pin

The closure ECO had put an antenna diode (``ANTENNA_203``) on that net, which drives four leaf buffers. ``tree_nets`` in ``flow/clock_routes.tcl`` took the diode for a sink, so that the ECO's tree step, which routes again the nets above the leaf level that the ECO's routes took below Metal4, did not see the net; the product-rule check counts a diode as neither, as the sign-off does. No tree net of the flow's own databases (the global route's and the base's final) carries a diode, on T7 or on 1.1, so counting a diode as neither in ``tree_nets`` changes only the ECO's tree step. T7's ECO, views and sign-off were run again with it (commit 62906f0), from the base extraction on.

T7 with the diode fix
~~~~~~~~~~~~~~~~~~~~~

The closure ECO's three rounds repeated the first run's figures (setup -0.058, +0.075 and +0.075 ns, hold +0.050 to +0.052 ns, no router marker); its tree step now found 8 nets above the leaf level with shapes below Metal4, the diode's net among them, and rerouted them on Metal4 and Metal5 with no marker left, and the marker step found no signal net. ``make views`` wrote the views, which are committed, and the sign-off run with ``--record`` renewed ``runs/signoff.csv``::

    OPEN  mutants      1 of 2 items passed, 823 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=1.0311e+06 wire_length_um=4.5002e+06 power_mw=58.482 period_ns=8.33
      setup_slack_ns=0.07763 hold_slack_ns=0.053838 timed_endpoints=54970 exceptions=16 excepted_endpoints=25240
    SIGNOFF OPEN knoll_stx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Every other check passed, as in the first run. The product-rule check now passes, item c with 0 shapes beyond a pin's via stack on the 1,619 clock nets above the leaf level, and refused its bad input; the layered antenna check passed with no marker and refused its bad input. The worst clock-pin transition at typical is 89.7 ps, the clk port registers lie within 0.192 ns of their mean at slow, the IR drop is 0.077%, and the shift mode's setup at slow is +0.088 ns (1.1: +0.425 ns). The power by kind and the tree by level above are those of this run.

.. image:: img/r21-eco.png

``scripts/layout_picture.py`` drew the picture from T7's ECO database.

Power by cell kind (``make power-split``) on this sign-off run, and the tree by level (``make clock-tree-report``):

.. code-block:: text


   power by cell kind from build/signoff/knoll_stx/power/instances.tsv
   kind                            cells  internal mW  switching mW  leakage mW  total mW   share
   clock buffers                   3,006        4.800         5.432      0.0018    10.233   17.5%
   flip-flops                      9,087       18.300         0.946      0.0064    19.252   32.9%
   SRAMs                               9       15.006         0.027      0.0032    15.037   25.7%
   other buffers                   9,984        1.371         6.063      0.0017     7.436   12.7%
   logic                          29,978        2.062         3.692      0.0034     5.757    9.8%
   clock gates                       404        0.757         0.010      0.0002     0.767    1.3%
   tie cells, diodes and fill    459,971        0.000         0.000      0.0002     0.000    0.0%
   total                         512,439                                           58.482

**Tree cells by level**

Loads are the pins that a cell drives and their capacitance at typical; wire is the extracted wire capacitance of its output net; power is the workload's at typical, in mW. A dummy load drives nothing.

============== ===== ========================================== ==== ====== ======= ======== ========= ======
level          cells masters                                    pins pin fF wire fF internal switching total 
============== ===== ========================================== ==== ====== ======= ======== ========= ======
root           1     1 buf_8                                    1.0  17.3   51.8    0.009    0.012     0.021 
trunk          7     7 buf_16                                   2.6  36.0   123.8   0.124    0.193     0.318 
tap            7     7 buf_8                                    1.7  14.9   34.8    0.062    0.060     0.122 
branch node    5     5 buf_16                                   5.8  50.5   94.2    0.089    0.125     0.214 
branch         29    29 buf_8                                   1.0  5.3    21.2    0.254    0.133     0.386 
register split 5     5 buf_8                                    1.0  8.7    1.0     0.044    0.008     0.052 
balance        24    24 buf_8                                   1.0  7.9    1.3     0.209    0.039     0.248 
free upper     222   85 buf_2, 77 buf_4, 60 buf_8               3.3  13.9   17.4    1.073    1.202     2.275 
free leaf      519   493 buf_4, 24 buf_8, 2 buf_16              5.5  18.0   17.9    2.441    3.221     5.662 
gated upper    822   405 buf_8, 236 buf_2, 170 buf_4, 11 buf_16 2.1  15.9   17.4    0.122    0.135     0.257 
gated leaf     1344  1324 buf_8, 20 buf_4                       4.9  14.5   35.5    0.316    0.256     0.573 
cfg_clk        21    17 buf_8, 4 buf_4                          4.6  18.1   21.8    0.056    0.048     0.104 
all            3006                                                                 4.800    5.432     10.233
============== ===== ========================================== ==== ====== ======= ======== ========= ======

- root: root beside the clock pin
- trunk: trunk nodes along the band
- tap: taps, one for each eighth of the core

Below the clock gates the builder took ``sg13g2_buf_8`` for 1,324 of the 1,344 leaves and 405 of the 822 upper cells, its root buffer for each gate's small tree, where ``sg13g2_buf_4`` would serve; at their gates' duty of 0 to 22% these 2,166 cells draw 0.830 mW, and they were not sized down. The 85 ``sg13g2_buf_2`` among the free-running upper cells are the leaf delay stages in front of leaf buffers.

What is left
------------

Release 1.2, which needs ``make signoff`` from a clean checkout of its commit and the release run. The layout of T7 was made in a scratch build from 1.1's placement, not from a clean checkout. Release 1.2 (commit d158348, runs/release-1.2.rst) has since been made so, and its rebuild gave T7's databases, views, timing reports and power byte for byte. ``flow/clock_leaves.tcl`` repeats six lines of net-walking between its leaf split and its fanout split, which ``duplicates`` reports; they were left as run.

r28: trial of the spare cells, through the clock tree and global route
=====================================================================

Why
---

Release 1.5 puts spare cells into the base layers (plan, section Spare cells). Before the release build, this trial made them on the placement of release 1.4, to judge where the islands fall, what the sign-off's logic checks make of them, and what they do to the tree and to timing.

Both trials start from release 1.4's floorplan and placement inputs (the results up to ``3_2_place_iop`` of the build of 40fda39, which an empty build of that commit repeats byte for byte) and run the flow's stages from global placement on, at four threads. Figures are from the stages' logs and from a scratch timing session at the slow corner, with the placement or global-route estimate.

Islands
-------

The stage first ran with a lattice radius of 140 um, a point kept wherever one flip-flop lay in its diamond, and 50 um of keep-out from the ring macros. That made 106 islands, and the islands along the band's edges sat in the lines of capture registers, which lie up to 45 um from a ring macro's edge. With 70 um of keep-out the lattice points near the edges moved inward, and the flip-flops left out of reach then took 26 islands of their own, 121 in all (1,573 cells, 2.7% of the placed cells). Two changes brought that down. A lattice point now needs 25 flip-flops in its diamond, and an island for flip-flops out of reach is put, east of the westmost one left, where it reaches most of those left. The first trial ran with these (sp1):

.. list-table::
   :header-rows: 1

   * - Radius (um)
     - Lattice
     - Dense
     - For reach
     - Islands
     - Cells
   * - 140 (sp1)
     - 64
     - 13
     - 32
     - 109
     - 1,417
   * - 135 (release build)
     - 67
     - 12
     - 34
     - 113
     - 1,469

``scripts/check_spares.py`` passed on sp1 after detailed placement and after the tree: every island complete, every spare placed and padded, 2,398 inputs on 327 tie nets of their own islands, no output loaded, 2.59% of the placed cells after detailed placement. The worst flip-flop lay 149.0 um from its island's centre, the mean of the island's cells. After detailed placement the farthest spare lay 39 um from its island's point, so the radius was set to 135 um for the release, which leaves 15 um of the 150 um target. Legalisation moved the whole design 6,100 um more than on 1.4 (145,526 um against 139,407 um), with the same largest move of 96 um.

The sign-off's early run on sp1's global placement passed ``constrained``, ``exceptions`` and ``sdc``, and ``structure``, ``equiv``, ``crossings`` and ``rtl`` passed on its repaired placement (``3_6``), none of them with an entry for the spares. OpenSTA counts the 109 spare flip-flops as unclocked registers, and no endpoint as unconstrained. The scan chains are those of 1.4 (the same chain report), and ``scripts/scan_shift_sim.py`` and two of the six corner and mode sessions of ``scripts/check_clock_tree.tcl`` passed on sp1's tree with the spares in place.

The tree
--------

On sp1 the tree step's leaf balancing padded 504 of 1,784 leaf nets, with 530 delay stages and 416 leaves taken down, against 31 and 18 on 1.4. The accumulator's final gates, each of 112 registers over 870 by 450 um, came 0.13 to 0.32 ns after the median before the late-branch sizing (0.16 to 0.22 on 1.4's build), and the sizing left two of them at 0.20 ns after it (``gen_final[1]`` and ``[7]``, 2.556 and 2.561 ns against 2.357 ns). Their registers lie as on 1.4 (boxes within 5 um), so the difference lies in the trees that the builder grew below the gates on the slightly different placement.

The second trial (sp2), from sp1's repaired placement, feeds the wide gates' branch nodes from the trunk node one level above the memories' nodes, so that their trees start about one trunk stage earlier. The gates came 0.04 to 0.21 ns after the median before the sizing and at most 0.09 ns after it, and an early gate now gets a stage at its own clock pin, which the branch balancing adds.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - sp1
     - sp2
   * - median register arrival (ns)
     - 2.345
     - 2.357
     - 2.417
   * - latest leaf net (ns)
     - 2.492
     - 2.576
     - 2.587
   * - branch stages
     - 21
     - 23
     - 38
   * - late-branch cells sized up
     - 217
     - 253
     - 187
   * - leaf nets padded in round 0
     - 39
     - 504
     - 228
   * - delay stages, leaves taken down
     - 31, 18
     - 530, 416
     - 95, 224
   * - setup after the tree (estimate)
     - +0.48
     - +0.50
     - +0.50
   * - setup and hold at slow, global route
     - not run
     - not run
     - +0.48, +0.13

The trunk's level-one nodes drive two more branch nodes in sp2, which puts the median 0.06 ns later. sp2's tree went into the release build. sp1 went on to detailed routing as the scratch layout for the metal-only ECO stage (run r29), and sp2 was stopped after global routing.

Not run
-------

Neither trial was routed to sign-off, and their power was not estimated. The release build is the first layout with spares to be judged whole.

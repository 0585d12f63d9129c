Runs
====

One row per run that decided something. WNS and TNS are setup slack in ``func`` at the slow corner, hold is the worst hold slack over the slow and fast corners, and area is the design area (cells and macros) reported by the flow. Figures at placement use estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 first synthesis
     - a24c257
     - synthesis
     -
     -
     -
     -
     -
     - 2,067,548
     - r01-synthesis.rst
   * - r02 trial placement
     - d5a83ea
     - detailed placement and repair
     - -0.01
     - -0.02
     - -0.01
     - not run
     - not run
     - 2,217,952
     - r02-placement.rst
   * - r03 first global route
     - d5a83ea
     - global route, stopped at antenna repair
     - +0.001
     - 0.0
     - +0.05
     - 0
     - not run
     -
     - r03-global-route.rst
   * - r04 detailed route
     - 998112b
     - GDS
     - +0.001 at global route
     -
     - +0.05 at global route
     - 0
     - 7
     -
     - r04-route.rst
   * - r06 whole sign-off, base
     - flow 998112b, configuration 7c88005
     - sign-off
     - -0.483
     - -3.618
     - -0.125
     - 0
     - 7
     -
     - r06-signoff.rst
   * - r07 repair ECO
     - 241572c
     - sign-off of timing, layout and LVS
     - +0.0003
     - 0.0
     - +0.010
     - 0
     - 3
     -
     - r07-eco.rst
   * - r08 whole sign-off, ECO layout
     - configuration e56f018, layout of r07
     - sign-off
     - +0.0003
     - 0.0
     - +0.010
     - 0
     - 3
     -
     - r08-signoff-eco.rst
   * - r09 ECO with antenna repair (eco3, not adopted)
     - 14f79b4
     - sign-off, drc in a run of its own
     - -0.560
     - -1.623
     - +0.014
     - 0
     - 4
     -
     - r09-eco-antennas.rst
   * - r10 rebuild from a clean checkout
     - e56f018 to 65e2b3a
     - global route, 18 overflows
     -
     -
     -
     - 18
     - not run
     -
     - r10-rebuild.rst
   * - r11 rebuild at density 0.50, clean checkout
     - 341455f
     - GDS; ECO stopped in its detailed route
     - -1.357 (sign-off, before the ECO)
     - -103.5
     - -0.127
     - 0
     - 3 router markers
     - 2,387,088
     - r11-rebuild.rst
   * - r12 backpointer macro at the band's west end, rebuild and closure ECO
     - floorplan 459414c, ECO f13ba60
     - whole sign-off of the ECO's layout: every check passes but mutants
     - +0.043 (-0.145 before the ECO)
     - 0.0
     - +0.046
     - 0
     - 0
     - 2,386,880 (sign-off)
     - r12-rebuild-eco.rst
   * - r13 clean rebuild by ``make signoff``, diodes at SRAM inputs
     - 00b9846
     - whole sign-off of the ECO's layout: every check passes but mutants
     - +0.051 (-0.14 before the ECO)
     - 0.0
     - +0.045
     - 0
     - 0
     - 2,386,874 (sign-off)
     - r13-clean-rebuild.rst
   * - r14 clock tree from the floorplan, ECO fixed twice
     - 199a575
     - whole sign-off of the ECO's layout: every check passes but electrical (one SRAM output 0.8% over its capacitance limit) and mutants
     - +0.057
     - 0.0
     - +0.043
     - 0
     - 0
     - 2,364,216 (sign-off)
     - r14-clock-tree.rst, mutants-r14.rst
   * - r15a clock nets above the leaf level routed first and held; ECO buffers SRAM outputs near their limit
     - 07468f9, ECO f9a3e16
     - whole sign-off of the ECO's layout: routing, DRC and LVS fail (85 shorts at the tree's via stacks, whose patches were not held); electrical passes; mutants open
     - +0.035
     - 0.0
     - +0.050
     - 0
     - 202 (sign-off)
     - 2,365,083 (sign-off)
     - r15-trunk-routes.rst
   * - r15b patches held
     - c2a9a81
     - base route: sign-off router check 3 markers, none at the tree's stacks; ECO stopped in its third round (DRT-0053)
     - +0.052 (ECO's extraction, round 2)
     - n/a
     - +0.050 (ECO's extraction)
     - n/a
     - n/a
     - n/a
     - r15-trunk-routes.rst
   * - r16 tree nets that the ECO moved below Metal4 routed again on Metal4 and Metal5
     - 443d134
     - whole sign-off of the ECO's layout: SIGNOFF OPEN, only mutants open; routing, DRC, LVS, electrical, rebuilt views pass; product rules clean
     - +0.055
     - 0.0
     - +0.050
     - 0
     - 0 (sign-off)
     - 2,364,875 (sign-off)
     - r16-signoff.rst
   * - release 1.0, make signoff and the release run from a clean checkout
     - 8e82ebb
     - SIGNOFF FAIL on the mutant bar alone (make signoff's run: SIGNOFF OPEN, rebuilt and record pass); layout byte for byte that of r16; own layered antenna check fails at 4 gates
     - +0.055
     - 0.0
     - +0.050
     - 0
     - 0 (sign-off)
     - 2,364,875 (sign-off)
     - release-1.0.rst
   * - r17 diodes beside gates near their antenna limit
     - 064abda (ECO on r16's base)
     - whole sign-off of the ECO's layout: SIGNOFF OPEN, only mutants open; every own check passes
     - +0.082
     - 0.0
     - +0.050
     - 0
     - 0 (sign-off)
     - 2,365,227 (sign-off)
     - r17-gate-diodes.rst
   * - r18 closing run, make signoff from a clean checkout
     - eaa842c
     - whole sign-off: SIGNOFF OPEN, only mutants open (make signoff's run 30 passed, rebuilt and record pass); every own check passes; layout byte for byte that of r17
     - +0.082
     - 0.0
     - +0.050
     - 0
     - 0 (sign-off)
     - 2,365,227 (sign-off)
     - r18-signoff.rst
   * - r19 DP column queue and the mutants' fourth attempt
     - 560985f
     - RTL and bench unchanged; no stimulus queues a second DP column (plan, section DP column queue), shown by argument and a scratch monitor over all twelve runs; mutants 25 of 30, 17 of 20
     -
     -
     -
     -
     -
     -
     - r19-dp-queue.rst
   * - release 1.1, make signoff and the release run from a clean checkout
     - 560985f
     - SIGNOFF FAIL on the mutant bar alone (make signoff's run: SIGNOFF OPEN, 30 passed, rebuilt and record pass); every own check passes; layout byte for byte that of r17 and r18
     - +0.082
     - 0.0
     - +0.050
     - 0
     - 0 (sign-off)
     - 2,365,227 (sign-off)
     - release-1.1.rst
   * - r20 where the clock tree's power goes (release 1.1)
     - 560985f
     - measurement on 1.1's layout: 680 free-running ``sg13g2_buf_16`` of the builder take 18.2 of the tree's 22.6 mW; 248 dummy loads 1.1 mW; 6,528 of 9,087 registers below 404 clock gates
     -
     -
     -
     -
     -
     -
     - r20-clock-tree-power.rst
   * - r21 clock tree sized to its load, six trees from 1.1's placement
     - 2026e8a
     - seven trees from 1.1's placement, T1 to T5 to the global route, T4 and T6 to the ECO, T7 to the views and a sign-off run with --record: SIGNOFF OPEN with the mutant bar alone; workload 58.482 mW, clock buffers 10.233 mW (1.1: 71.101 and 22.597), skew 0.360 ns at slow
     - +0.078 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off)
     - 2,282,421 (sign-off)
     - r21-clock-tree-trials.rst
   * - release 1.2, make signoff and the release run from a clean checkout
     - d158348
     - SIGNOFF FAIL on the mutant bar alone (make signoff's run: SIGNOFF OPEN, 30 passed, rebuilt and record pass); every own check passes; layout byte for byte that of r21's T7; workload 58.482 mW, clock buffers 10.233 mW
     - +0.078
     - 0.0
     - +0.054
     - 0
     - 0 (sign-off)
     - 2,282,421 (sign-off)
     - release-1.2.rst
   * - r22 memory activity check and the unreached lines
     - 296e191
     - RTL, flow and layout of 1.2; the bench checks every SRAM's enabled cycles against the plan's schedule in every run, through a monitor in the macros' model, on the RTL, the mutant builds and both netlists; a new ``restarts_late`` case reaches the traceback's read that meets a backpointer write, and ``rtl/stx_dp.sv`` line 425 is argued unreachable; coverage 98.54% lines, 97.95% branches; mutants 27 of 30, 17 of 20, and the pending row removed
     -
     -
     -
     -
     -
     -
     - r22-memory-activity.rst
   * - release 1.3, make signoff and the release run from a clean checkout
     - f54aa46
     - SIGNOFF PASS in make signoff's run and in the release run, 31 passed; every own check passes; databases, views, timing reports and power equal release 1.2's; mutants 27 of 30, 17 of 20
     - +0.078
     - 0.0
     - +0.054
     - 0
     - 0 (sign-off)
     - 2,282,421 (sign-off)
     - release-1.3.rst
   * - r23 setup endpoints under the guard band on release 1.3
     - 36b7c44
     - release 1.3's layout and sign-off extraction, ``make endpoint-table`` at the slow corner: 70 endpoints under +0.42 ns in func and 4 in shift, every one a fan-out through placement buffers with ``sg13g2_buf_1`` stages, 26 from the DP's issue index
     - +0.078
     -
     -
     -
     -
     -
     - r23-setup-endpoints.rst
   * - r24 trial 1, the issue index one-hot for every table
     - 642007e
     - placement and the clock tree, stopped there: +0.52 ns at placement (1.3: -0.04 ns) and +0.53 ns after the tree, but the state banks laid out in bit slices and the leaf balancing padding 965 to 998 of 1,727 leaves
     - +0.53 (tree, estimate)
     - 0.0
     - +0.21 (slow, estimate)
     - not run
     - not run
     -
     - r24-trial-one-hot.rst
   * - r25 trial 2, binary copies for the state banks
     - 36b7c44
     - placement and the clock tree, stopped in the leaf balancing: entries compact again; the gated leaves taken down ahead of the balancing made them the latest (1,405 and 1,484 leaves early)
     - +0.53 (placement)
     - 0.0
     -
     - not run
     - not run
     -
     - r25-trial-state-copies.rst
   * - r26 trial 3, the tree's balance on the new placement
     - 90138bc
     - eight trees from one placement; late branches sized up, early leaves taken down in place of a stage, small free-running leaves merged: 31 delay stages and 18 leaves down (1.3: 337), +0.48 ns after the tree, no overflow at global route
     - +0.48 (tree, estimate)
     - 0.0
     - +0.25 (slow, estimate)
     - 0
     - not run
     -
     - r26-trial-tree-balance.rst
   * - release 1.4, the 5% setup guard band
     - 40fda39
     - SIGNOFF PASS in the release run, 31 passed, both setup goals met; built in three steps from a clean clone of 90138bc (the ECO's slew step at c0cede4, its marker step at c9920b8), not in one run from an empty build; no endpoint under +0.42 ns; workload 58.047 mW, clock buffers 10.085 mW, skew 0.336 ns at slow
     - +0.616
     - 0.0
     - +0.053
     - 0
     - 0 (sign-off)
     - 2,335,692 (sign-off)
     - release-1.4.rst
   * - r27 release 1.4 from an empty build
     - 77c5a8c
     - one ``make signoff`` from an empty build: every database of 1.4's build byte for byte, GDS and SPEF equal apart from their dates, views equal; SIGNOFF PASS, 31 passed, in its release run
     - +0.616
     - 0.0
     - +0.053
     - 0
     - 0 (sign-off)
     - 2,335,692 (sign-off)
     - r27-empty-build-1.4.rst
   * - r28 trial of the spare cells
     - 50f8a47 (the flow tried)
     - 1.4's placement with spares, through the tree and global route: 109 islands at 140 um; the accumulator's final gates late, 530 delay stages, and 95 with the wide gates fed one trunk level up
     - +0.48 (global route, estimate)
     - 0.0
     - +0.13 (slow, estimate)
     - 0
     - not run
     -
     - r28-trial-spares.rst
   * - r29 metal-only ECO tried on release 1.5
     - cf7f537
     - a nand and an inverter of island i028 put in front of ``_75768_`` on a scratch copy of 1.5's final database: 7 nets routed with every other net held, 0 router markers; the sign-off's frozen (16 of 16, base layers unchanged), routing and antenna checks pass
     -
     -
     -
     -
     - 0 (sign-off)
     -
     - r29-metal-eco.rst
   * - release 1.5, spare cells in the base layers
     - d9751e6
     - SIGNOFF PASS in the release run, 31 passed, both setup goals met; built by one ``make signoff`` from an empty build of 50f8a47; 113 spare islands of 1,469 cells, every flip-flop within 142.1 um of one; no endpoint under +0.42 ns; workload 58.676 mW, clock buffers 10.717 mW, skew 0.373 ns at slow
     - +0.503
     - 0.0
     - +0.045
     - 0
     - 0 (sign-off)
     - 2,355,285 (sign-off)
     - release-1.5.rst
   * - r30 synchronous clears for the register crossing
     - 5e551fb, efcffec
     - RTL and bench: the handshake-state assertions fail 5 of 12 bench runs on the previous RTL and pass on the new; crossing check 8 of 8 on the placed database; the first empty build stopped at the tree step for a path from ``cfg_rst_n`` to ``cfg_ack`` (-5.33 ns at placement)
     -
     -
     -
     -
     -
     -
     - r30-crossing-clears.rst
   * - release 1.6 build, the crossing's synchronous clears
     - 6f71e0a (efcffec to the finished database)
     - the build's sign-off run: 29 passed, rebuilt and record failing on 1.5's views and record alone; closure ECO restarted once after RSZ-0074; clk skew 0.595 ns at slow, over the project's 0.40 ns; workload 58.973 mW
     - +0.620
     - 0.0
     - +0.051
     - 0
     - 0 (sign-off)
     -
     - release-1.6.rst
   * - r31 a read that meets ``rst_n``
     - aa595ce, 8c0d2de
     - RTL and bench: the register port acknowledges two clk edges after the load edge; the assertion ``a_struck_transfer_unacknowledged`` fails the four ``resets`` runs on the previous RTL (bench 12 of 16) and passes on the new (16 of 16), transfer 225.0 ns (200.0 before); reset ports given an input delay in both SDCs, early sign-off on 1.6's placement passing ``constrained`` 19 of 19; ``make check-reset-race`` on 1.6's layout: margin +1.123 ns slow, +0.566 ns typical, +0.252 ns fast
     -
     -
     -
     -
     -
     -
     - r31-read-reset.rst
   * - release 1.7 build, the delayed acknowledge
     - ed54b5c (aa595ce to the sign-off)
     - one ``make signoff`` from an empty build: 29 passed, rebuilt and record failing on 1.6's views and record alone; every own check passed, reset race margin +0.356 ns at fast; clk skew 0.417 ns at slow, over the project's 0.40 ns; workload 58.707 mW
     - +0.590
     - 0.0
     - +0.051
     - 0
     - 0 (sign-off)
     - 2,363,064 (sign-off)
     - release-1.7.rst
   * - release 1.7, the delayed acknowledge
     - ed54b5c
     - signed off: one ``make signoff`` from an empty build of ed54b5c, status 0, SIGNOFF PASS at the release bars with 31 passed, every own check passing; databases and views equal the first build's byte for byte; the release run on the first build also SIGNOFF PASS, 31 passed
     - +0.590
     - 0.0
     - +0.051
     - 0
     - 0 (sign-off)
     - 2,363,064 (sign-off)
     - release-1.7.rst
   * - r32 the norm at the end of a pass
     - e4954f1; the faulty RTL on b23bb75
     - bench: three frames added to the ``fresh`` case whose sweeps decide 56, 60 and 63 by a margin of 100 that a norm over groups 0 to 6 would reverse; an operation ending a cycle early fails 5 of 16 bench items (``frames`` and the four ``resets`` runs) where it passed every one before; unchanged RTL: bench 16 of 16, mutants 29 of 30 and 17 of 20, coverage 98.59% and 97.73%
     -
     -
     -
     -
     -
     -
     - r32-sweep-norm.rst

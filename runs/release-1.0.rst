Release 1.0
===========

Release 1.0 is commit 8e82ebb, whose layout is that of run r16 (runs/r16-signoff.rst). It is **not signed off**: its release run ends in SIGNOFF FAIL on the mutant bar alone.

What ran
--------

In a clean clone of commit 8e82ebb, with ``build/`` empty: ``make signoff``, which rebuilt every result (synthesis, floorplan, placement, clock tree, the first route of the tree, the flow's route, the closure ECO and its tree step, the extractions and the views) and ran the whole sign-off and the project's own checks, then ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release``. The flow through the views took 1 hour 20 minutes, the sign-off run 22 minutes, the own checks about 40 minutes and the release run 23 minutes, about 2 hours 40 minutes in all.

The rebuilt ``6_final.odb`` of the closure ECO is byte for byte that of r16. The two GDS files differ in their bytes and were not compared by content. The views built equal the committed ones, which came from r16.

``make signoff``'s sign-off run::

    PASS  rebuilt      6 of 6 items passed
    PASS  record       17 of 17 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN knoll_stx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The release run, in which nothing may be open::

    FAIL  mutants      1 of 2 items passed, 1403 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.1136e+06 wire_length_um=4.5437e+06 power_mw=71.101 period_ns=8.33
      setup_slack_ns=0.055012 hold_slack_ns=0.04969 timed_endpoints=54967 exceptions=16 excepted_endpoints=25234
      max_delays_ns=8.33
    SIGNOFF FAIL knoll_stx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Own checks
----------

``make signoff`` ended with status 2, from one own check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on 1.0
   * - cell counts
     - pass, 39,473 synthesized without buffers and ties, 56,265 placed and 9 macros
   * - four-state reset
     - pass
   * - product rules
     - pass, items a to d clean
   * - clock tree by corner and mode
     - pass, clk insertion 1.826 to 2.213 ns and skew 0.387 ns at slow
   * - scan shift
     - pass, 9 chains, 1,223 shift cycles
   * - layered antenna deck
     - **fail**, 18 markers at 4 gates, ratios 200.6 and 203.3 against 200 (the same gates as r16)

Each check also refused its bad input.

Open at 1.0
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
   * - mutants
     - 25 of 30 drawn mutants caught against a bar of 26, after three attempts; the five survivors change no port under legal stimulus
   * - check_antennas (own)
     - 4 gates at 200.6 and 203.3 against 200 in the layered deck; the sign-off's antenna check passes

The antenna row is closed after 1.0 by the closure ECO of commit 064abda (run r17, runs/r17-gate-diodes.rst), which is not released.

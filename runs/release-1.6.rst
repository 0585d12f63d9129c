Release 1.6
===========

Release 1.6 carries the register crossing's synchronous clears (run r30; interface, section Resets; design review row 27) and the closure ECO's incremental global route started before its diodes are connected. It is **signed off**: the release run gave **SIGNOFF PASS** with 31 checks passed (section Release run). Its constraints change in one comment, and its outline, modes, port budgets and spare-cell rules are release 1.5's.

What ran
--------

``make signoff`` in a clean clone with ``build/`` linked to an empty folder, at commit efcffec, from 19:25, at the thread counts that ``make signoff`` pins. Synthesis, placement, the clock tree, routing and finishing ran once. The closure ECO stopped in its fourth round (``RSZ-0074``: a diode's net whose global route lacked the diode's pin) and wrote no database. Commit 6f71e0a moved the start of each round's incremental global route before the diodes; the inputs of every earlier stage are unchanged by it and by commit 012fd71 (documents and run records). The rest of the ``make signoff`` recipe then ran on that build, from the base parasitics, by hand in the recipe's order: the closure ECO (two rounds), the extraction, the views, the sign-off run, the own checks, the power split and the clock tree report. So 1.6 is not yet built by one ``make signoff`` from an empty build; that build is open.

The closure ECO::

    [INFO FLW-0979] 6_eco_round1: setup 0.619 ns, hold 0.051 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 1: 0 timing misses, 3 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 1 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.620 ns, hold 0.051 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0978] Closure ECO ends with 0 timing misses, 0 SRAM inputs near the antenna limit, 2 router markers.

The build's sign-off run: SIGNOFF FAIL with 29 checks passed, failing ``rebuilt`` (the committed views were 1.5's) and ``record`` (``excepted_endpoints`` 25,520 against 1.5's 25,512) alone; the goals passed. The views of this build are committed with this record, and a sign-off run with ``--record`` (bench, size, structure, placement, routing, parasitics, slack, power, exceptions, constrained; 10 passed) wrote ``runs/signoff.csv``. Every own check passed and refused its bad input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.5 (d9751e6)
     - 1.6 (build's sign-off run and own checks)
   * - clk setup, slow, func
     - at least +0.42 ns (goal)
     - +0.503 ns
     - +0.620 ns
   * - register crossing's bound, slow, shift
     - at least +0.42 ns (goal)
     - +1.632 ns
     - +1.747 ns
   * - hold
     - at least 0
     - +0.045 ns at fast
     - +0.051 ns at fast
   * - workload power, typical, func
     - at most 60.0 mW (goal)
     - 58.676 mW
     - 58.973 mW
   * - clock buffers (``make power-split``)
     - at most 12.0 mW
     - 10.717 mW
     - 11.105 mW in 2,802 cells
   * - clk skew at slow (``make check-clock-tree``)
     - at most 0.40 ns (the project's target since 1.2)
     - 0.373 ns
     - **0.595 ns, missed** (insertion 1.971 to 2.566 ns, mean 2.151 ns); 0.364 ns at typical, 0.239 ns at fast
   * - clock-pin transition at typical
     - at most 150 ps
     - 111 ps
     - 91 ps (sign-off), 97 ps at a register (``make check-clock-tree``)
   * - IR drop
     - 3%
     - 0.066%
     - 0.074% (0.88 mV)
   * - spares (``make check-spares``)
     - 1.5 to 3%, every flip-flop within 150 um
     - 113 islands, 2.51%, worst 142.1 um
     - 117 islands, 1,521 cells, worst 143.8 um
   * - bench, coverage, mutants
     - 520 and 3,740 cycles; 90%; 85% and 70%
     - 516, 3,196; 98.57%, 97.97%; 27 of 30, 17 of 20
     - 516, 3,196; 98.59%, 97.74%; 29 of 30, 17 of 20 (a new draw)

The skew target is missed: the sign-off's clock checks pass, but the latest clk registers arrive 0.415 ns after the mean at slow, where 1.5's arrived 0.165 ns after it. The tree step's leaf balancing aimed at a latest leaf of 2.583 ns (1.5: 2.549 ns), and the late-branch step took 101 cells of the branch ``clkbuf_0_clk_trunk_3_4`` one size up at a mean of 2.483 ns; which registers make the 2.566 ns was not traced in this session. The skew costs no setup or hold slack on this layout (both above their goals), but it is open.

Release run
-----------

``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release`` in the build's clone at ``/work``'s level, at commit bbde642 (views and record of this build)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  lvs          11 of 11 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

Every other check passed too. The CI flow check (``flow/ci_check.tcl``) now names the three clear synchronizers' first stages, which sample the reset ports and which OpenSTA leaves untimed, as such (``FLW-1028``) instead of failing on them; every other unconstrained endpoint still fails it.

Open
----

- One ``make signoff`` from an empty build of the release commit.
- The clk skew at slow, 0.595 ns against the project's 0.40 ns.

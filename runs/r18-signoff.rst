r18 closing run from a clean checkout
=====================================

Why
---

Run r17 took r16's routed base through the closure ECO of commit 064abda in an existing build, and its sign-off left only the mutant bar open with every own check passing (runs/r17-gate-diodes.rst). The whole design had not been signed off from a clean checkout of the commit that carries that ECO.

Run
---

A clean clone of commit eaa842c with ``build/`` empty ran ``make signoff`` (the flow to GDS, the sign-off's extraction of the base, ``make eco``, the extraction of the ECO's layout, ``make views``, the whole sign-off and ``make -k own-checks``), then ``signoff run signoff/knoll_stx.toml --record -j 8`` on the same build. It started at 01:40 and the record run ended at 04:45 (UTC).

Every stage's database that was compared equalled, byte for byte, that of the build that made r16 and r17 (``1_synth``, ``3_place``, ``4_cts`` and ``5_1_grt`` against r16's build, ``5_2_route`` and the base ``6_final`` against release 1.0's, and the ECO's ``6_final.odb`` against r17's). The rebuilt views equal those committed, and the record run wrote a ``runs/signoff.csv`` equal to the committed one. The layout is therefore r17's, and its figures are r17's.

Closure ECO, from its log::

    [INFO FLW-0979] 6_eco_round1: setup -0.290 ns, hold 0.050 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 1: 1 timing misses, 8 antenna nets, 0 SRAM inputs and 5 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.082 ns, hold 0.050 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 2: 0 timing misses, 1 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0977] After round 3: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0979] 6_eco_final: setup 0.082 ns, hold 0.050 ns, 0 slew and 0 capacitance violators.

The sign-off inside ``make signoff`` passed every item but the mutant bar, ``rebuilt`` (6 of 6) and ``record`` (17 of 17) among them::

    PASS  lvs          11 of 11 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1179 s
    OPEN  mutants      1 of 2 items passed, 1206 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN knoll_stx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The run with ``--record``::

    PASS  slack        39 of 39 items passed, 284 s
    PASS  routing      6 of 6 items passed, 542 s
    PASS  lvs          11 of 11 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1214 s
    OPEN  mutants      1 of 2 items passed, 1284 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    figures: ... setup_slack_ns=0.082114 hold_slack_ns=0.050088 timed_endpoints=54967 exceptions=16 excepted_endpoints=25234
    SIGNOFF OPEN knoll_stx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Own checks
----------

``make -k own-checks`` passed every check, and each refused its bad input::

    synthesized cells without buffers and ties: 39473
    placed 6_final.odb: 39645 logic, 12478 buffer, 996 delay, 2832 tie, 376 antenna, 9 macro, 434011 fill, 0 decap, 0 tap
    reset X check passed
    product rule check passed
    item c: 1500 clock nets above the leaf level of 3292 (0 loads outside the tree), 1500 routed, 14272 shapes below Metal4 (largest 0.07 um off a pin), 0 beyond a pin's via stack
    clock clk corner slow mode func sinks 9011 insertion min 1.826 mean 2.023 max 2.212 skew 0.386 ns, 9 macro clock pins 1.162 to 1.235 ns
    clock clk corner typical mode func sinks 9011 insertion min 1.194 mean 1.326 max 1.440 skew 0.246 ns, 9 macro clock pins 0.761 to 0.821 ns
    scan shift check passed: 9 chains, 1223 shift cycles
    antenna rules by layer on .../eco/6_final.gds (knoll_stx): 31 rules, 0 markers at 0 gates
    antenna check passed

The product-rule report (``build/views/knoll_stx_rules.rst``) gives items a to d at 0 (12,275 padded cells, 728 reserved tracks, 1,500 trunk nets, TopMetal2).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (clean checkout of 00b9846)
     - release 1.0 (r16's layout)
     - r18
   * - sign-off
     - OPEN: mutants, item c
     - FAIL on mutants (release run)
     - OPEN: mutants only
   * - setup, func, slow (ns)
     - +0.051 after the ECO (base -0.145)
     - +0.055
     - +0.082
   * - setup, shift, slow (ns)
     - +0.211
     - +0.117
     - +0.425
   * - hold, fast (ns)
     - +0.045 after the ECO (base -0.086)
     - +0.050
     - +0.050
   * - item c of the product rules (shapes)
     - 3,254
     - 0
     - 0
   * - layered antenna deck
     - 0 markers
     - 4 gates over 200
     - none
   * - clk insertion and skew at slow (ns)
     - 2.907 to 3.513, 0.606
     - 1.826 to 2.213, 0.387
     - 1.826 to 2.212, 0.386
   * - nets above the leaf level
     - 1,719
     - 1,500
     - 1,500
   * - cells as placed
     - 57,265
     - 56,265
     - 56,327
   * - power on the workload (mW)
     - 74.7
     - 71.1
     - 71.101

The r13 column is quoted from its record (runs/r13-clean-rebuild.rst), and its base slacks from r12's record (runs/r12-rebuild-eco.rst), whose base r13 rebuilt.

.. image:: img/r18-eco.png

The picture was drawn by ``scripts/layout_picture.py`` from this run's ECO database; it equals r17's, as the database does.

Still open
----------

- The mutant bar, 25 of 30 against 26, after its third attempt (``signoff/pending``). The release run (``--release``) was not run on this layout, and would fail on that row as it did for 1.0.
- The closure ECO's crash with the tree's nets held (DRT-0053), not traced; the tree step stands in.
- The leaf cluster that straddles the backpointer macro is not split.

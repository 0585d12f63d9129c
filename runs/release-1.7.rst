Release 1.7
===========

Release 1.7 carries the register port's delayed acknowledge, so that a transfer whose load edge met the fall of ``rst_n`` is dropped and served again after the reset (run r31; interface, sections Register port and Resets; design review row 27), and an input delay of zero on each reset port in both SDCs, so that the paths into the clear synchronizers' first stages are timed and the CI flow check fails on every unconstrained endpoint again. Its outline, modes, port budgets and spare-cell rules are release 1.6's. It is **signed off**: one ``make signoff`` from an empty build of its commit, ed54b5c, ran the flow to GDS with its closure ECO, the views, the sign-off run at the release bars, which gave **SIGNOFF PASS** with 31 checks passed, and the project's own checks, which all passed, and it ended with status 0 (section Release run).

What ran
--------

**First build.** ``make signoff`` in a clean clone with ``build/`` linked to an empty folder, at commit aa595ce, from 05:33 to 08:38 UTC on 2026-12-29, at the thread counts that ``make signoff`` pins (4 a stage, 8 for the detailed route and the closure ECO). During the clock tree step the clone was fast-forwarded to 8c0d2de, which adds the reset race check: it changes only ``scripts/`` and ``README.md``, which no flow stage reads, and the own checks at the end ran from it, ``check-reset-race`` among them. Every stage ran once, from synthesis to the own checks, in 184 min 52 s.

The closure ECO::

    [INFO FLW-0979] 6_eco_round1: setup 0.605 ns, hold 0.051 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 1: 0 timing misses, 1 antenna nets, 0 SRAM inputs and 1 other gates near the antenna limit, 2 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.590 ns, hold 0.052 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 2: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 3 router markers.
    [INFO FLW-0978] Closure ECO ends with 0 timing misses, 0 SRAM inputs near the antenna limit, 3 router markers.

Its sign-off run: SIGNOFF FAIL with 29 checks passed, failing ``rebuilt`` (the committed views were 1.6's) and ``record`` (``excepted_endpoints`` 25,536 against 1.6's 25,520) alone; the goals passed. ``make`` ended with status 2 for that verdict alone: every own check passed and refused its bad input, and the power split and the clock tree report ran. A sign-off run with ``--record`` on this build (bench, size, structure, placement, routing, parasitics, slack, power, exceptions, constrained; 10 passed) wrote ``runs/signoff.csv``, and commit ed54b5c holds it with this build's views. At that commit ``make signoff`` runs the command at the release bars (``BARS``, by default ``--release``).

**Release run on the first build.** ``signoff run signoff/knoll_stx.toml --release -j 4 --out build/signoff/release`` on the first build, at commit ed54b5c (views and record of this build), from 15:20 UTC, 40 min 30 s: **SIGNOFF PASS** with 31 checks passed, ``rebuilt`` 7 of 7 and ``record`` 17 of 17 among them; not applicable: frozen, levels, faults.

**Second build, the release build.** ``make signoff`` in another clean clone with ``build/`` linked to an empty folder, at commit ed54b5c, from 15:17 to 18:57 UTC on 2026-12-29, in 219 min 38 s (longer than the first, since the release run on the first build and a CI run shared the machine for part of it). Every stage ran once and ``make`` ended with status 0. Its databases equal the first build's byte for byte, from the floorplan to the closure ECO's final database, and so do its views; its netlist after synthesis differs only in the source paths of its attributes (``/work/rel17`` against ``/work/rel17b``). The closure ECO printed the same lines as the first.

Figures
-------

From the first build's sign-off run and own checks. The second build's sign-off run gave every figure of the report the same, the RTL simulation's run time aside, and its clock tree checks and power split the same lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.6 (945839c)
     - 1.7
   * - clk setup, slow, func
     - at least +0.42 ns (goal)
     - +0.620 ns
     - +0.590 ns
   * - register crossing's bound, slow, shift
     - at least +0.42 ns (goal)
     - +1.747 ns
     - +1.816 ns
   * - hold
     - at least 0
     - +0.051 ns at fast
     - +0.051 ns at fast
   * - workload power, typical, func
     - at most 60.0 mW (goal)
     - 58.973 mW
     - 58.707 mW
   * - clock buffers (``make power-split``)
     - at most 12.0 mW
     - 11.105 mW in 2,802 cells
     - 10.844 mW in 2,854 cells
   * - clk skew at slow (``make check-clock-tree``)
     - at most 0.40 ns (the project's target since 1.2)
     - 0.595 ns, missed
     - **0.417 ns, missed** (insertion 1.923 to 2.339 ns, mean 2.129 ns); 0.277 ns at typical, 0.191 ns at fast
   * - clock-pin transition at typical
     - at most 150 ps
     - 91 ps
     - 91 ps (sign-off and ``make check-clock-tree``)
   * - IR drop
     - 3%
     - 0.074%
     - 0.073% (0.88 mV)
   * - spares (``make check-spares``)
     - 1.5 to 3%, every flip-flop within 150 um
     - 117 islands, 1,521 cells, worst 143.8 um
     - 114 islands, 1,482 cells (2.49%), worst 138.7 um
   * - reset race at the load edge (``make check-reset-race``)
     - margin above 0 at every corner
     - (no check)
     - +1.331 ns slow, +0.709 ns typical, +0.356 ns fast
   * - register transfer, one read in the bench
     - (interface, section Register port)
     - 200.0 ns
     - 225.0 ns
   * - bench, coverage, mutants
     - 520 and 3,740 cycles; 90%; 85% and 70%
     - 516, 3,196; 98.59%, 97.74%; 29 of 30, 17 of 20
     - 516, 3,196; 98.59%, 97.73%; 29 of 30, 17 of 20

The reset race figure is the time by which the first stage of ``u_rst_clk_clear_sync`` samples a fall of ``rst_n`` (its setup and the clock uncertainty included) before the earliest time at which the fall can change a D pin of the held read data at the load edge (its hold included): at slow the stage samples a fall up to 1.080 ns after the edge, and the read data can change from 0.251 ns before it (``u_regs.port_rdata[18]``); at fast 0.356 ns and 0.000 ns (``port_rdata[26]``). Its bad input, 5 ns on the first stage's D wire, fails at -4.889 ns.

The skew target stays missed, by 17 ps, where 1.6 missed it by 195 ps: the sign-off's clock checks pass, and the latest clk registers arrive 0.210 ns after the mean at slow (1.6: 0.415 ns). Which registers make the latest arrival was not traced. The skew costs no setup or hold slack on this layout (both above their goals).

Mutant survivors of this draw: 20 (``u_dp.sum_index`` never reset), 94 (``u_accum.beat_last`` stuck at 1 in the logic of ``working_tag``), 105 (``u_dp.done_valid`` never reset) and 106 (a term of a working entry's write enable stuck at 1), the four lines and forms of 1.6's survivors 20, 94, 104 and 105.

Release run
-----------

The sign-off run inside the second build's ``make signoff`` (``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/knoll_stx``), at commit ed54b5c::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 1656 s
    PASS  mutants      2 of 2 items passed, 1725 s
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

Every other check passed too. The own checks that followed it passed and each refused its bad input; ``check-reset-race`` printed::

    reset race corner slow: first stage samples rst_n up to 1.080 ns, read data can change until -0.251 ns (u_regs.port_rdata[18]$_SDFFCE_PP0P_/D), margin 1.331 ns
    reset race corner typical: first stage samples rst_n up to 0.612 ns, read data can change until -0.097 ns (u_regs.port_rdata[18]$_SDFFCE_PP0P_/D), margin 0.709 ns
    reset race corner fast: first stage samples rst_n up to 0.356 ns, read data can change until 0.000 ns (u_regs.port_rdata[26]$_SDFFCE_PP0P_/D), margin 0.356 ns

``.ci/run`` on a clean clone of commit ef2bc38 (the integration notes of this release on top of ed54b5c), with an empty ``HOME``: status 0 in 15 min 47 s, the CI flow check printing ``[INFO FLW-0941] No unconstrained endpoint.``

Open
----

- The clk skew at slow, 0.417 ns against the project's 0.40 ns.
- The reset race at the load edge is judged by the project's own check (``make check-reset-race``) and the RTL assertion, not by the sign-off, which does not time the assertion of a reset against a data path.
- The SRAMs' contents were not traced for the form of run r31 (a register without a reset loaded from registers that the reset clears).

Release 1.5
===========

Release 1.5 is commit d9751e6. Its layout carries 113 islands of spare cells in the base layers, 1,469 cells in all, so that a change of function after the masks are made needs new metal masks only (plan, section Spare cells; integration notes, section Spare cells). The wide clock gates' branch nodes now hang on the trunk one level higher, which keeps the leaf balancing small with the spares in place (run r28). Everything else is release 1.4's: the RTL, the constraints, the outline and the flow's other stages. It is the first release built by one ``make signoff`` from an empty build. It is **signed off**: the release run on that build, in a clone of d9751e6, gave **SIGNOFF PASS** with 31 checks passed and nothing open, the two setup goals and the power goal among them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.4 (40fda39)
     - 1.5
   * - clk setup, slow, func (goal ``setup_slack_func_slow_1p08V_125C_ns``)
     - at least +0.42 ns
     - +0.616 ns
     - +0.503 ns
   * - register crossing's bound, slow, shift (goal ``setup_slack_shift_slow_1p08V_125C_ns``)
     - at least +0.42 ns
     - +1.860 ns
     - +1.632 ns
   * - endpoints under +0.42 ns at slow (``make endpoint-table``)
     - none
     - none
     - none in func or shift
   * - data-net transition, slow
     - at most 0.75 ns (``set_max_transition``)
     - 0.727 ns
     - no pin over the limit at any corner (the sign-off's electrical check); the worst against its limit is an SRAM data input, 0.570 ns against 0.595 ns
   * - hold, every corner, repaired with 0.05 ns of margin
     - at least 0
     - +0.053 ns at fast
     - +0.045 ns at fast, +0.082 ns at typical, +0.137 ns at slow
   * - workload power, typical, func
     - at most 60.0 mW (goal ``power_mw``)
     - 58.047 mW
     - 58.676 mW
   * - clock buffers (``make power-split``)
     - at most 12.0 mW
     - 10.085 mW in 2,727 cells
     - 10.717 mW in 2,764 cells
   * - clk skew at slow (``make check-clock-tree``)
     - at most 0.40 ns
     - 0.336 ns
     - 0.373 ns (insertion 1.828 to 2.201 ns)
   * - clock-pin transition at typical, every sink
     - at most 150 ps
     - 134 ps at the backpointer macro's pin
     - 111 ps at the backpointer macro's pin
   * - outline, die-area goal, product rules, IR drop, DRC, LVS, antennas
     - as 1.4
     - met
     - met; IR drop 0.066% (0.80 mV); ``make check-rules`` and ``make check-antennas`` pass
   * - column period, latency and memory activity (bench, RTL and both netlists)
     - at most 520 and 3,740 cycles
     - 516 and 3,196
     - 516 and 3,196; the memory activity lines of the bench and of the 48 gate-level logs equal 1.4's
   * - spares (``make check-spares``)
     - 1.5 to 3% of the placed cells, every flip-flop within 150 um of a complete island
     - none
     - 2.51% (1,469 of 58,625), worst flip-flop 142.1 um from its island

Setup at slow is 0.113 ns lower than on 1.4. The worst path is of the family that was worst on 1.4's finished database before its ECO (``u_ingress.acc_beat`` to ``u_accum``), which the closure ECO repairs to +0.5 ns, and the ECO ended at +0.503 ns (on 1.4 its second round reached +0.616 ns). Hold is 0.008 ns lower, on a scan connection into the ring's gated data registers. Power is 0.629 mW higher. The clock buffers draw 0.632 mW more, 0.238 mW of it in the balancing buffers at the wide gates and 0.322 mW in the free-running trees, and the spares draw 0.3 uW of leakage.

What ran
--------

One ``make signoff`` in a clean clone of commit 50f8a47 with ``build/`` linked to an empty folder, from 06:02 to 08:38, at the thread counts that ``make signoff`` pins. It ran the flow to GDS, the sign-off's extraction, the closure ECO (two rounds), the views, the sign-off run, the own checks, the power split and the clock tree report. Nothing was restarted. Its sign-off run gave SIGNOFF FAIL with 29 checks passed, failing ``rebuilt`` alone, since the committed views were still 1.4's and ``views/knoll_stx_spares.txt`` did not exist yet (``lock`` was not applicable, as the clone lay where no locked copies are). Every own check passed and refused its bad inputs, so ``make signoff`` ended with status 2 on the sign-off run alone.

The closure ECO::

    [INFO FLW-0979] 6_eco_round1: setup 0.503 ns, hold 0.045 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 1: 1 timing misses, 1 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 1 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.503 ns, hold 0.045 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 2: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 2 router markers.
    [INFO FLW-0978] Closure ECO ends with 0 timing misses, 0 SRAM inputs near the antenna limit, 2 router markers.

The views of that build were committed as 17aea3e. A sign-off run with ``--record`` (bench, size, structure, placement, routing, parasitics, slack, power, exceptions, constrained) on the same build wrote ``runs/signoff.csv``, committed as d9751e6. Commit d9751e6 differs from the built commit 50f8a47 in ``views/`` and ``runs/`` alone (runs r27 and r28 were committed between them). The release run, ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release``, ran in a clone of d9751e6 at ``/work``'s level, where the locked copies are found (21 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  slack        39 of 39 items passed, 275 s
    PASS  power        4 of 4 items passed, 371 s
    PASS  clocks       16 of 16 items passed, 509 s
    PASS  routing      6 of 6 items passed, 646 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  lvs          11 of 11 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1279 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=58.676 period_ns=8.33 setup_slack_ns=0.50336 hold_slack_ns=0.04479 ...
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

Every other check passed too: design, size, structure, bench, equiv, crossings, antenna, placement, coverage, parasitics, corners, grid, constrained, exceptions, sdc, macros, rtl and ir. ``rebuilt`` held seven views, the spare list among them. The goals: ``setup_slack_func_slow_1p08V_125C_ns`` +0.50336, ``setup_slack_shift_slow_1p08V_125C_ns`` +1.6321, ``power_mw`` 58.676. The bench's twelve runs took 40.4 s in the release run (35.5 s in the build's sign-off run; 1.4's release run, 38.2 s).

.. image:: img/release-1.5-eco.png

``scripts/layout_picture.py`` drew the picture from the final ECO database, with each spare island as a green square.

Spare cells
-----------

The stage made 113 islands of 13 cells each at global placement (``FLW-0966``: 67 on the lattice, 12 more where the logic is dense, 34 for flip-flops out of reach). ``make check-spares`` on the final database::

    mix: 113 islands of 13 cells (1 flop, 1 mux, 1 nand, 1 nor, 1 aoi, 1 oai, 1 xor, 1 inv, 1 buf, 3 lo, 1 hi), 113 complete
    placement: 1469 of 1469 spares placed, 113 of a pin-dense master, 0 with a neighbour within one site
    ties: 2486 inputs, 0 open, on 339 tie nets of their own island (at most 8 loads), 1130 outputs outside the tie-low cells, 0 loaded
    reach: 9227 flip-flops, 0 farther than 150 um from the nearest of 113 complete islands, worst 142.08 um, u_ring.g_slot[7].captured[13]$_DFF_P_ to i107
    counts: 113 islands, 1469 spares (...), 1469 of 58625 placed cells without fill, tap, decap and macros, 2.51% (target 1.5 to 3%)
    spare check passed

Its bad inputs failed as they must: one spare input left open (``FAIL: ties: open input spare_i000_aoi0/A1``) and an island short of a cell (``FAIL: mix: incomplete island i000, missing aoi0``, which also left 61 flip-flops out of reach of a complete island, the worst at 252.8 um).

.. list-table::
   :header-rows: 1

   * - Rule
     - Islands
     - Where
   * - lattice, 25 flip-flops in the diamond
     - 67
     - over the band and the gaps between the middle ring macros
   * - dense, more than 1,020 cells in the diamond
     - 12
     - the lane array, the accumulators and the register port
   * - reach
     - 34
     - along the ring's capture registers and in the sparse ends of the band

``views/knoll_stx_spares.txt`` lists all 1,469 with master, island and place. The sign-off named no spare in any check, and no ``[[allow]]`` or other entry was needed for them.

Worst paths
-----------

clk setup at slow, func, +0.503 ns: from ``u_ingress.acc_beat[0]`` to ``u_accum.beat_below[6]``, 7.01 ns of data path through ten placement buffers, nine of them ``sg13g2_buf_2``. The launch clock arrives 2.129 ns and the capture clock 1.787 ns after the pin, at leaves of the same tap's tree, with 0.146 ns of reconvergence pessimism given back. The register crossing's bound, +1.632 ns in shift: from ``u_cfg_port.port_addr[1]`` to ``u_regs.port_rdata[0]``. Hold at fast, +0.045 ns: from ``u_ring.g_slot[2].addr[0]`` to ``u_ring.g_pair[3].data[23]``, a scan connection into the ring's gated data registers.

Cells by kind
-------------

``make count-cells`` on the final database:

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.4
     - 1.5
   * - logic (synthesized, without buffers and ties)
     - 39,083
     - 39,083
   * - buffers, delay cells
     - 14,405, 887
     - 14,420, 705
   * - ties, antenna diodes
     - 2,832, 106
     - 2,832, 116
   * - placed cells without fill, taps, decap and spares
     - 57,313
     - 57,156
   * - spares
     - none
     - 1,469
   * - macros
     - 9
     - 9

Power by cell kind
------------------

``make power-split`` on the build's sign-off run, typical corner, func, the workload::

    kind                            cells  internal mW  switching mW  leakage mW  total mW   share
    clock buffers                   2,764        5.229         5.486      0.0019    10.717   18.3%
    flip-flops                      9,227       19.060         0.506      0.0065    19.572   33.4%
    SRAMs                               9       15.006         0.020      0.0032    15.029   25.6%
    other buffers                  12,361        2.088         5.875      0.0031     7.965   13.6%
    logic                          29,452        1.725         2.884      0.0034     4.612    7.9%
    clock gates                       404        0.765         0.015      0.0002     0.780    1.3%
    spares                          1,469        0.000         0.000      0.0003     0.000    0.0%
    tie cells, diodes and fill    440,437        0.000         0.000      0.0002     0.000    0.0%
    total                         496,123                                           58.676

The clock tree
--------------

``make check-clock-tree`` on the final layout with the sign-off's extraction (func and shift give the same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ns)
     - clk skew (ns)
     - macro clock pins (ns)
     - worst clock-pin transition
     - cfg_clk insertion and skew (ns)
   * - slow
     - 1.828 to 2.201 (mean 2.036)
     - 0.373 (1.4: 0.336)
     - 1.089 to 1.172
     - 0.173 ns at a register
     - 0.484 to 0.510, 0.025
   * - typical
     - 1.162 to 1.401 (mean 1.302)
     - 0.239
     - 0.701 to 0.763
     - 0.111 ns at the backpointer macro's pin
     - 0.300 to 0.318, 0.018
   * - fast
     - 0.792 to 0.951 (mean 0.888)
     - 0.158
     - 0.485 to 0.537
     - 0.079 ns at the backpointer macro's pin
     - 0.198 to 0.211, 0.013

``make clock-tree-report`` by level (typical, the workload's power in mW)::

    level          cells masters                                    pins pin fF wire fF internal switching total
    root           1     1 buf_8                                    1.0  17.3   53.7    0.009    0.012     0.021
    trunk          7     7 buf_16                                   2.9  40.9   118.6   0.124    0.193     0.317
    tap            7     7 buf_8                                    1.7  17.4   30.5    0.062    0.058     0.120
    branch node    7     7 buf_16                                   4.1  36.1   111.9   0.125    0.179     0.304
    branch         29    29 buf_8                                   1.0  6.0    33.1    0.255    0.196     0.451
    register split 5     5 buf_8                                    1.0  8.7    1.2     0.044    0.009     0.052
    balance        44    44 buf_8                                   1.0  7.8    1.5     0.384    0.071     0.455
    free upper     152   106 buf_4, 32 buf_8, 14 buf_16             4.5  21.7   34.2    1.010    1.470     2.480
    free leaf      525   473 buf_4, 32 buf_8, 20 buf_16             5.7  18.5   13.7    2.717    2.917     5.635
    gated upper    624   307 buf_8, 177 buf_16, 108 buf_4, 32 buf_2 2.5  19.5   20.3    0.141    0.115     0.257
    gated leaf     1344  1182 buf_8, 161 buf_4, 1 buf_16            4.9  14.5   32.5    0.303    0.231     0.535
    cfg_clk        19    19 buf_8                                   4.9  20.2   12.1    0.056    0.035     0.091
    all            2764                                                                 5.229    5.486     10.717

Two branch nodes feed the wide gates from the trunk's level-one nodes, and 44 balancing buffers (1.4: 21) bring the gates' early branches to the median. The late-branch step took 325 cells one size up (1.4: 217), and the leaf balancing added 40 delay stages and took 149 leaves one size down (1.4: 31 and 18), with the latest leaf at 2.549 ns at the tree step's estimate. The free leaves draw 0.205 mW more than on 1.4, with 20 ``sg13g2_buf_16`` leaves where 1.4 had one.

Mutants
-------

The release run's draw: 27 of 30 caught (90%, at least 85%) and 17 of 20 in control logic (85%, at least 70%), the same survivors as 1.4. Coverage 98.57% of lines and 97.97% of branches.

Open
----

Nothing is open in the sign-off. The setup and hold margins are below 1.4's, though above the goals and the repair margin's floor of zero; the metal-only ECO stage was tried on this layout (run r29), and that change is not part of the release.

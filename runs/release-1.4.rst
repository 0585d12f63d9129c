Release 1.4
===========

Release 1.4 is commit 40fda39. It keeps a setup guard band of 5% of the clk period, +0.42 ns at the slow corner in both modes, for the coupling delay that the sign-off does not time, and a data-net transition limit of 0.75 ns. Its layout is new: the DP keeps a copy of its issue index for each table it selects from (plan, section DP pass), ``sg13g2_buf_1`` is out of the flow's cells, the flow's setup repairs and the closure ECO work to +0.5 ns, and the clock tree's balancing was reworked for the new placement (runs r23 to r26). It is **signed off**: the release run on its build, in a clone of 40fda39, gave **SIGNOFF PASS** with 31 checks passed and nothing open, both new goals among them. The build was made in three steps, each restarting from the stage whose inputs changed, and not by one ``make signoff`` from an empty build (section What ran).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of 1.4
     - 1.3 (f54aa46)
     - 1.4
   * - clk setup, slow, func (``setup_slack_func_slow_1p08V_125C_ns``, which holds the crossing's bound in func too)
     - at least +0.42 ns (goal)
     - +0.078 ns
     - **+0.616 ns**
   * - register crossing's bound, slow, func and shift (``setup_slack_shift_slow_1p08V_125C_ns`` in shift)
     - at least +0.42 ns (goal)
     - +0.088 ns
     - **+1.860 ns**
   * - data-net transition, slow
     - at most 0.75 ns (``set_max_transition`` in both SDCs)
     - 1.38 ns on the crossing's read select (no limit set)
     - 0.727 ns at slow, at ``_62310_/C``
   * - hold, every corner
     - at least 0, repaired with 0.05 ns of margin
     - +0.054 ns at fast
     - +0.053 ns at fast, +0.129 ns at typical, +0.222 ns at slow
   * - workload power, typical, func
     - at most 60.0 mW (goal ``power_mw``)
     - 58.482 mW
     - 58.047 mW
   * - clock buffers (``make power-split``)
     - at most 12.0 mW
     - 10.233 mW in 3,006 cells
     - 10.085 mW in 2,727 cells
   * - clk skew at slow (``make check-clock-tree``)
     - at most 0.40 ns
     - 0.360 ns
     - 0.336 ns (insertion 1.923 to 2.259 ns)
   * - clock-pin transition at typical
     - at most 150 ps
     - 89.7 ps
     - 134 ps at the backpointer macro's clock pin (own check); 81.9 ps at the registers' (sign-off)
   * - outline, die-area goal
     - as 1.3
     - 4,188.48 x 1,047.06 um
     - the same
   * - column period and latency (bench)
     - at most 520 and 3,740 cycles
     - 516 and 3,196
     - 516 and 3,196
   * - coverage, lines and branches
     - 90% each
     - 98.54%, 97.95%
     - 98.57%, 97.97%
   * - mutants, all drawn and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

What ran
--------

The build was not one uninterrupted ``make signoff`` from a clean checkout. It went in three steps, each restarting from the stage whose inputs had changed:

1. A clean clone of commit 90138bc with an empty build: ``make signoff`` (4 threads a stage, 8 for the detailed route and the ECO) ran synthesis, placement, the clock tree, the global and detailed routes and the finishing steps, then the closure ECO. The detailed route took 25 minutes (1.3: 14). The ECO's fourth round stopped inside ``repair_design`` with ``RSZ-0074`` (no tree from the global routes for one net); its first three rounds had left two pins of one net at 0.76 ns of transition against 0.75, which ``repair_design`` found in every round and did not change (an ``sg13g2_o21ai_1``, which has no larger size, driving one load 130 um away).
2. Commit c0cede4 gave the ECO a buffer at the driver of every net that ``repair_design`` leaves with a slew violation. The clone was moved to c0cede4 and ``make signoff`` run again (sign-off with 6 cores). It found every stage up to the finished database up to date, and ran the ECO, the views, the sign-off run and the own checks. The ECO took two rounds (below). Its sign-off run gave SIGNOFF FAIL with 28 checks passed, failing ``rebuilt`` (the committed views were still 1.3's) and ``routing`` (``lock`` was not applicable, since that clone lay where no locked copies are), and the own checks failed the product rule's item b: the ECO's routes had left ``clk_branch_u_traceback_u_sram_u_macro``, the branch net of the backpointer macro's clock pin, with Metal5 shapes on and beside a reserved track (one spacing marker in the sign-off's router check, and a shape on the track at y = 484.49 to 485.11 um for item b). Neither ECO step after the closure took that net: it drives a macro's clock pin, so it is no net above the leaf level, and the marker step took signal nets only.
3. Commit c9920b8 lets the marker step route such clock nets too, alone and below Metal5 (9d90833 before it let the tree step take the nets above the leaf level that the ECO's router report names, which did not cover this net). In a copy of that build, the ECO's tree step, marker step and finishing steps ran again from the closure's database, which c9920b8 leaves as it was (the closure's scripts are those of c0cede4, and its tree and marker steps had changed nothing); the marker step routed the net again with no marker. Then the sign-off's extraction and ``make views`` (committed as ce24c6f), a sign-off run with ``--record`` (``runs/signoff.csv``, commit 40fda39), the project's own checks, the power split and the clock tree report, and the release run, ``signoff run signoff/knoll_stx.toml --release -j 8``, in a clone of 40fda39 whose ``build/`` links to that copy.

A clean clone of c0cede4 was started beside step 2 to confirm that the stages reproduce from an empty build; it was stopped in its detailed route to free cores for the sign-off runs, so no clean build of the final commit was made. Every stage up to the finished database ran at the thread counts that ``make signoff`` pins, so an empty build of 40fda39 runs the same steps with the same inputs; that was not run.

An empty build was made later (run r27): one ``make signoff`` in a clean clone of 77c5a8c, whose flow equals 40fda39's, gave every database of this build byte for byte, the final GDS equal apart from its dates, the committed views, and SIGNOFF PASS with 31 checks passed in its own release run. The three steps above therefore left nothing in the result that the commit does not rebuild.

The closure ECO of step 2::

    [INFO FLW-0979] 6_eco_round1: setup 0.479 ns, hold 0.053 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 1: 1 timing misses, 1 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 1 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.616 ns, hold 0.053 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 2: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 2 router markers.

Before the ECO, on the finished database, the sign-off's timing gave +0.195 ns of clk setup at slow (``u_ingress.acc_beat[1]`` to ``u_accum.beat_add[1]``), +1.870 ns on the crossing's bound, +0.025 ns of hold at fast, 57 pins over the 0.75 ns transition limit (the worst 0.958 ns, on the DP state banks' clock-gate enables) and one SRAM output at 68.3 fF against 64; the ECO's first round repaired the setup path to +0.5 ns and the transitions and the capacitance, with 20 buffers from the new step. Its power was 58.019 mW.

The release run, ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release`` in a clone of 40fda39 at ``/work``'s level, where the locked copies are found (20 minutes, beside the own checks)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 296 s
    PASS  slack        39 of 39 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 524 s
    PASS  routing      6 of 6 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 619 s
    PASS  power        4 of 4 items passed, 625 s
    PASS  lvs          11 of 11 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=49620 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.0844e+06 wire_length_um=4.7186e+06 power_mw=58.047 period_ns=8.33
      setup_slack_ns=0.61593 hold_slack_ns=0.052981 ...
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

Every other check passed too: design, size, structure, bench, equiv, crossings, antenna, placement, coverage, parasitics, corners, grid, constrained, exceptions, sdc, macros, rtl and ir. The goals: ``setup_slack_func_slow_1p08V_125C_ns`` +0.61593 (at least 0.42), ``setup_slack_shift_slow_1p08V_125C_ns`` +1.8598 (at least 0.42), ``power_mw`` 58.047 (at most 60), the column period, latency and die area as before. ``record`` compared the run with ``runs/signoff.csv`` as written by the run with ``--record`` on the same layout (commit 40fda39); its power of each instance equals that run's. Other figures of the release run: IR drop at most 0.066% (0.79 mV), the registers' clock-pin transition at typical 81.9 ps (the sign-off's ``clocks`` check counts register pins; the macro's pin is in the clock tree table below), clk port registers within 0.123 ns of their mean at slow, 55,806 timed endpoints, 16 exceptions, 25,512 excepted endpoints, and the bench's twelve runs in 38.2 s (1.3's release run: 40.3 s; the run with ``--record``, 27.2 s, and 1.3's ``make signoff`` run, 23.2 s).

.. image:: img/release-1.4-eco.png

``scripts/layout_picture.py`` drew the picture from the final ECO database.

Endpoints under the guard band
------------------------------

``make endpoint-table`` on the final layout with the sign-off's extraction at slow: **no endpoint under +0.42 ns** in either mode, against 70 in func and 4 in shift on 1.3 (run r23). The worst of each group at slow in func (shift: the crossing's bound alone):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3
     - 1.4
     - Worst path on 1.4
   * - clk, setup
     - +0.078 ns
     - +0.616 ns
     - ``u_ingress.acc_beat[1]`` to ``u_accum.beat_below[5]``
   * - the crossing's bound (``path delay``)
     - +0.088 ns
     - +1.860 ns
     - ``u_cfg_port.port_addr[1]`` to ``u_regs.port_rdata[0]``
   * - recovery (``asynchronous``)
     - +3.244 ns
     - +3.469 ns
     - ``u_clk_reset_sync.stage2`` to ``u_dp.gen_bank[1].gen_entry[26].value[11]``
   * - hold at fast
     - +0.054 ns
     - +0.053 ns
     - ``u_accum.beat_ground[2]`` to ``u_accum.gen_working[44].value[11]``

Worst paths
-----------

**Setup, clk at slow in func, +0.616 ns.** The accumulator's row decode: ``u_ingress.acc_beat[1]`` (the beat's row bits) through the window comparisons of the accumulator's eight lanes (``top <= row <= base`` and ``base == row - 1`` against the programmed tables) to ``u_accum.beat_below[5]``. Its data path is 7.08 ns, of it 2.17 ns in seven placement buffers (all ``sg13g2_buf_2``) fanning the row out and the rest in 16 logic cells and the launching register; the launch clock arrives 0.21 ns after the capture clock, through sibling leaves of one parent, and the reconvergence credit returns 0.19 ns of it. What limits it: the comparators' logic depth and the row's fan-out to the eight lanes::

    Startpoint: u_ingress.acc_beat[1]$_DFF_PN0_
    Endpoint: u_accum.beat_below[5]$_DFF_PN0_
         8   36.1090    0.0793    0.1825    2.2043 ^ clkbuf_leaf_35_clk_trunk_3_4_regs/X (sg13g2_buf_4)
         5  101.3009    0.3405    0.6257    2.8311 ^ u_ingress.acc_beat[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         5   34.9010    0.1309    0.3458    3.1769 ^ place29892/X (sg13g2_buf_2)
        ...
         1   33.8909    0.5157    0.4837    8.8629 ^ _62081_/Y (sg13g2_nor4_2)
         1   55.3083    0.1887    0.4156    9.2785 ^ place22224/X (sg13g2_buf_2)
                        0.1892    0.0078    9.2863 ^ u_accum.beat_below[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
        ...
         8   35.2978    0.0782    0.1638   10.3231 ^ clkbuf_leaf_36_clk_trunk_3_4_regs/X (sg13g2_buf_4)
                                 -0.2500   10.0747   clock uncertainty
                                  0.1926   10.2673   clock reconvergence pessimism
                                 -0.3650    9.9023   library setup time
                                            0.6159   slack (MET)

The DP's index paths, 1.3's worst, now have more than +0.6 ns: the one-hot selects of the distance table and the accumulator are AND-OR trees whose select bits each drive one entry, and the state banks' binary copies each drive one bank.

**The crossing's bound, +1.860 ns in func and shift.** The register port's read select, ``u_cfg_port.port_addr[1]`` to ``u_regs.port_rdata[0]``, as on 1.3; the ``sg13g2_buf_1`` long-wire buffer of 1.3's ECO (1.38 ns of transition on a 218 fF net) is gone, since the ECO's session now has the flow's dont-use list and the SDC's transition limit. The bound was +1.870 ns before the ECO, so the ECO's setup repair had nothing to do on it, and whether that repair works on the ``path delay`` group was not settled: a scratch session that ran ``repair_timing`` on 1.3's layout to +0.45 ns crashed (signal 11, in the global router's callback) before it finished.

**Recovery, +3.469 ns**, from ``u_clk_reset_sync.stage2`` to the DP state banks' reset pins, through the reset's buffer tree.

**Hold at fast, +0.053 ns**, a scan connection from ``u_accum.beat_ground[2]`` into the scan input of an accumulator working entry; the hold repair works to +0.05 ns. The flow inserted 1,071 hold cells (887 ``sg13g2_dlygate4sd3_1``, 184 buffers) against 473 on 1.3.

**Data-net transition.** The worst at the slow corner is 0.727 ns at ``_62310_/C`` against the limit of 0.75 ns (the sign-off's ``max_slew`` report of the release run); the sign-off's electrical check passes at every corner in both modes. On 1.3 the crossing's read select had 1.38 ns behind an ``sg13g2_buf_1``; no such net is left, and the ECO's new step buffered 20 nets that its ``repair_design`` had left over the limit on the sign-off's extraction of the finished database.

Cells by kind
-------------

From the final database (``make count-cells`` and a count by name of the buffers' source step):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.3
     - 1.4
   * - logic (synthesized, without buffers and ties)
     - 39,473
     - 39,083
   * - flip-flops
     - 9,087
     - 9,227 (the index copies: 128 one-hot and 12 binary)
   * - clock buffers
     - 3,006
     - 2,727
   * - other buffers and inverters
     - 12,395
     - 15,203
   * - placed cells without fill, taps and decap, and macros
     - 55,642 and 9
     - 57,313 and 9

Buffers outside the clock tree, by the step that named them (1.3 / 1.4):

.. list-table::
   :header-rows: 1

   * - Step
     - 1.3
     - 1.4
   * - timing-driven placement and repair (``place*``)
     - 7,463: 6,235 ``sg13g2_buf_1``, 521 ``_2``, 337 ``_4``, 186 ``_8``, 184 ``_16``
     - 9,374: 8,278 ``sg13g2_buf_2``, 10 ``_4``, 1,064 ``_8``, 22 ``_16``
   * - fanout repair (``fanout*``)
     - 1,662, 1,659 of them ``sg13g2_buf_1``
     - 1,682, 1,679 of them ``sg13g2_buf_2``
   * - port buffers (``input*``, ``output*``)
     - 188 ``sg13g2_buf_1`` and 1 ``_2``
     - 189 ``sg13g2_buf_2``
   * - hold repair (``hold*``)
     - 473
     - 1,071
   * - long-wire repair (``wire*``)
     - 124, 31 of them ``sg13g2_buf_1``
     - 185
   * - slew and capacitance repairs (``load_slew*``, ``max_cap*``, ``capbuf*``, ``slewbuf*``)
     - 54
     - 33
   * - inverters
     - 2,411
     - 2,638
   * - scan port buffers and rebuffers
     - 19
     - 31

No ``sg13g2_buf_1`` is left (1.3: 8,149).

Power by cell kind
------------------

``scripts/power_split.py`` (``make power-split``) on the power of each instance of the sign-off run with ``--record``, typical corner, func, the workload::

    kind                            cells  internal mW  switching mW  leakage mW  total mW   share
    clock buffers                   2,727        4.730         5.353      0.0019    10.085   17.4%
    flip-flops                      9,227       19.060         0.505      0.0065    19.571   33.7%
    SRAMs                               9       15.006         0.020      0.0032    15.029   25.9%
    other buffers                  12,565        2.097         5.886      0.0032     7.986   13.8%
    logic                          29,452        1.725         2.871      0.0034     4.599    7.9%
    clock gates                       404        0.763         0.013      0.0002     0.776    1.3%
    tie cells, diodes and fill    445,520        0.000         0.000      0.0002     0.000    0.0%
    total                         499,904                                           58.047

Against 1.3 the clock buffers draw 0.148 mW less in 279 fewer cells, the flip-flops 0.319 mW more (140 more), the other buffers 0.550 mW more (the hold cells and ``sg13g2_buf_2`` in place of ``sg13g2_buf_1``), and the logic 1.158 mW less.

The clock tree
--------------

``make check-clock-tree`` on the final layout with the sign-off's extraction, by corner (func and shift give the same figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ns)
     - clk skew (ns)
     - macro clock pins (ns)
     - worst clock-pin transition
     - cfg_clk insertion and skew (ns)
   * - slow
     - 1.923 to 2.259 (mean 2.085)
     - 0.336 (1.3: 0.360)
     - 1.151 to 1.319
     - 0.201 ns
     - 0.507 to 0.522, 0.015
   * - typical
     - 1.218 to 1.460 (mean 1.332)
     - 0.242
     - 0.742 to 0.853
     - 0.134 ns
     - 0.315 to 0.325, 0.010
   * - fast
     - 0.816 to 0.999 (mean 0.905)
     - 0.183
     - 0.513 to 0.592
     - 0.095 ns
     - 0.207 to 0.215, 0.008

The worst clock-pin transition at every corner is at the backpointer macro's clock pin, whose branch net the ECO's marker step routed again below Metal5 (1.3: 89.7 ps at typical).

``scripts/clock_tree_report.py`` (``make clock-tree-report``) on the same run, by level (typical, the workload's power in mW)::

    ============== ===== ========================================= ==== ====== ======= ======== ========= ======
    level          cells masters                                   pins pin fF wire fF internal switching total
    ============== ===== ========================================= ==== ====== ======= ======== ========= ======
    root           1     1 buf_8                                   1.0  17.3   72.2    0.009    0.015     0.025
    trunk          7     7 buf_16                                  2.6  36.0   120.2   0.124    0.189     0.313
    tap            7     7 buf_8                                   1.7  16.2   29.4    0.062    0.055     0.117
    branch node    5     5 buf_16                                  5.8  50.5   129.0   0.090    0.155     0.245
    branch         29    29 buf_8                                  1.0  5.2    32.7    0.254    0.190     0.444
    register split 5     5 buf_8                                   1.0  8.7    1.0     0.044    0.008     0.052
    balance        21    21 buf_8                                  1.0  8.0    1.3     0.183    0.034     0.217
    free upper     164   108 buf_4, 37 buf_8, 12 buf_2, 7 buf_16   4.2  18.4   30.9    0.966    1.396     2.363
    free leaf      530   495 buf_4, 34 buf_8, 1 buf_16             5.7  18.4   13.6    2.503    2.927     5.430
    gated upper    595   367 buf_8, 117 buf_16, 108 buf_4, 3 buf_2 2.6  21.8   21.2    0.134    0.116     0.251
    gated leaf     1344  1310 buf_8, 33 buf_4, 1 buf_16            4.9  14.5   32.5    0.304    0.232     0.537
    cfg_clk        19    19 buf_8                                  4.9  20.2   12.6    0.056    0.036     0.091
    all            2727                                                                4.730    5.353     10.085
    ============== ===== ========================================= ==== ====== ======= ======== ========= ======

The tree step merged 43 free-running leaves of fewer than four registers into siblings; 36 such leaves remain (1.3: 73), 12 of them with one register, where no sibling within 100 um had room. The leaf balancing added 31 delay stages (1.3: 337) and took 18 leaves one size down; the late-branch step took 217 cells one size up. The trees below the clock gates draw 0.788 mW (1.3: 0.830 mW); their leaves are still ``sg13g2_buf_8`` (1,310 of 1,344), since taking them down ahead of the balancing made the tree later (runs r25 and r26).

Own checks
----------

``make -k own-checks`` in the clone of 40fda39, on the final layout with the sign-off's extraction (run beside the release run), ended with status 0. Every own check passed and refused its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3
     - 1.4
   * - cell counts
     - 39,473 synthesized without buffers and ties, 55,642 placed and 9 macros
     - 39,083 synthesized without buffers and ties, 57,313 placed and 9 macros
   * - four-state reset
     - 834 clk and 277 cfg_clk samples, no output X or Z
     - the same
   * - product rules
     - items a to d at 0 (12,275 padded cells, 728 reserved tracks, 1,619 nets above the leaf level)
     - items a to d at 0: 12,883 padded cells, no shape on the 728 reserved tracks, 0 shapes beyond a pin's via stack on the 1,329 nets above the leaf level, nothing on TopMetal2
   * - clock tree by corner and mode
     - skew 0.360 ns at slow
     - skew 0.336 ns at slow (table above)
   * - scan shift
     - 9 chains, 1,223 shift cycles
     - 9 chains, 1,240 shift cycles (chains of 1,144, one of 1,143 and the cfg_clk chain of 76)
   * - layered antenna deck
     - 31 rules, 0 markers
     - 31 rules, 0 markers
   * - index copies (new)
     -
     - proved by k-induction on the RTL; the bad input, the accumulator's copy rotating the wrong way, fails

The nets above the leaf level number 1,329 against 1,619 on 1.3, chiefly because a leaf delay stage makes one more such net and the balancing added 31 against 337; and ``route_trunks_high`` now finds every one of them by name: 1.3's global route had missed the gated trees' nets with 988 STA-0361 warnings, and this build's global route logged none.

Mutants
-------

The sign-off drew the same 52 mutants as for 1.3 (the same changes, some at other line numbers of ``rtl/stx_dp.sv``), with the same verdict for 51 of them. Mutant 20 (``u_ingress.slot_set[3]`` stuck at 1) was caught by the ``stop`` run on 1.3 and hung that run on 1.4; a run that does not end counts as caught.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - 1.3
     - 1.4
     - Survivors on 1.4
   * - all
     - 26 of 30 (85%)
     - 27 of 30
     - 27 of 30 (26 caught, 1 hung; 1 equivalent and 1 set aside, redrawn)
     - 16 ``u_cfg_port.u_ack_sync.stage1`` never reset; 19 ``u_dp.sum_index`` never reset; 31 ``u_dp.gen_bank[0].gen_entry[26].value`` never reset
   * - control
     - 14 of 20 (70%)
     - 17 of 20
     - 17 of 20
     - 94 ``u_accum.beat_last`` stuck at 1 in the logic of ``u_accum.working_tag``; 104 ``u_dp.done_valid`` never reset; 105 ``beat_first_row || beat_add[entry % 8]`` stuck at 1 in the logic of ``u_accum.gen_working[34].entry_write``

Each survivor is the one of 1.3, answered in runs/r22-memory-activity.rst. The bench is locked for this release, so none got a better test.

Open
----

- No build of the final commit from an empty checkout was made (section What ran).
- 36 free-running leaves still drive fewer than four registers, and the gated trees keep ``sg13g2_buf_8`` leaves.
- Whether the ECO's setup repair works on the crossing's ``path delay`` group was not settled; on 1.4 the group has +1.860 ns.
- The flow's message numbers repeat across scripts (``FLW 910``, ``911``, ``920``, ``921``, ``931`` to ``933``, ``970``, ``971``, ``974``, ``975``), so a log line's number does not name its script.
- The RTL was changed after freeze (the index copies), held to the bench, the sign-off's equivalence check and ``make check-index-copies``.

Release 1.2
===========

Release 1.2 is commit d158348. Its layout is that of run r21's trial T7 (runs/r21-clock-tree-trials.rst): release 1.1's placement with the clock tree sized to its load, taken through the flow's route and the closure ECO. It is **not signed off**: its release run ends in SIGNOFF FAIL on the mutant bar alone, with 30 checks passed, as 1.1's did. Against 1.1 it draws 58.482 mW on the workload in place of 71.101 mW, and its clock buffers 10.233 mW in place of 22.597 mW.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.1 (560985f)
     - 1.2 (d158348)
   * - workload power, typical, func
     - at most 60.0 mW (goal ``power_mw`` in ``signoff/knoll_stx.toml``)
     - 71.101 mW
     - 58.482 mW, goal passed
   * - clock buffers (``make power-split``)
     - at most 12.0 mW
     - 22.597 mW in 3,138 cells
     - 10.233 mW in 3,006 cells
   * - clk setup, slow, func
     - at least +0.05 ns
     - +0.082 ns
     - +0.078 ns
   * - clk skew at slow (``make check-clock-tree``)
     - at most 0.40 ns
     - 0.386 ns
     - 0.360 ns
   * - what passes on 1.1
     - still passes
     - 30 checks passed, the mutant bar failed
     - 30 checks passed, the mutant bar failed; every own check passes

What ran
--------

In a clean clone of commit d158348, with ``build/`` empty: ``make signoff``, which rebuilt every result (synthesis, floorplan, placement, clock tree, the first route of the tree, the flow's route, the closure ECO with its tree and marker steps, the extractions and the views), ran the whole sign-off and the project's own checks, split the workload's power by cell kind and reported the clock trees by level, then ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release``. ``make signoff`` took 1 hour 38 minutes and the release run 14 minutes.

Every stage database is byte for byte that of run r21's T7, which was built in a scratch build from 1.1's placement with the same flow files: ``3_place`` (also 1.1's), ``4_cts``, ``5_1_grt``, ``5_2_route``, the base ``6_final`` and the ECO's ``6_final``. The ECO's extraction equals T7's but for its date line, and the ECO's GDS, whose bytes differ, has the same content by KLayout's ``strmcmp`` (which, given the base and the ECO GDS of this build, reported their differences and exit status 1). The views built equal the committed ones, the timing reports of both sign-off runs equal T7's (their path tables differ only in the checkout's folder name), and the power of each instance equals T7's, so every figure of T7 in runs/r21-clock-tree-trials.rst is also 1.2's.

The closure ECO took three rounds, as on T7::

    [INFO FLW-0977] After round 1: 2 timing misses, 10 antenna nets, 0 SRAM inputs and 2 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0977] After round 2: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 1 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0977] After round 3: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 0 router markers.

``make signoff``'s sign-off run, whose ``rebuilt`` check holds the committed views to those just built::

    PASS  rebuilt      6 of 6 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 761 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.0311e+06 wire_length_um=4.5002e+06 power_mw=58.482 period_ns=8.33
      setup_slack_ns=0.07763 hold_slack_ns=0.053838 ...
    SIGNOFF OPEN knoll_stx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The release run, in which nothing may be open::

    PASS  rebuilt      6 of 6 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 807 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 0 (all): rtl/stx_dp.sv:223: '!queue_head.last' stuck at 1, in the logic of u_dp.operation_pass
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.0311e+06 wire_length_um=4.5002e+06 power_mw=58.482 period_ns=8.33
      setup_slack_ns=0.07763 hold_slack_ns=0.053838 timed_endpoints=54970 exceptions=16 excepted_endpoints=25240
      max_delays_ns=8.33
    SIGNOFF FAIL knoll_stx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every other check passed in both runs: lock, design, size, structure, bench, equiv, crossings, placement, antenna, coverage, grid, parasitics, electrical, slack, corners, macros, clocks, constrained, exceptions, sdc, power, gatesim, routing, ir, rtl, lvs and drc. The goal ``power_mw`` (at most 60.0 mW) is among the four goals passed. ``record`` passes against ``runs/signoff.csv`` as committed at d158348 from T7's sign-off run, with no figure renewed. The release run's timing reports and power of each instance equal those of ``make signoff``'s run.

.. image:: img/release-1.2-eco.png

``scripts/layout_picture.py`` drew the picture from this build's ECO database; it equals r21's byte for byte.

Own checks
----------

``make signoff`` ended with status 0. Every own check passed and refused its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on 1.2
     - On 1.1
   * - cell counts
     - pass, 39,473 synthesized without buffers and ties, 55,642 placed and 9 macros
     - pass, 39,473 synthesized without buffers and ties, 56,327 placed and 9 macros
   * - four-state reset
     - pass, 834 clk and 277 cfg_clk samples, no output X or Z
     - pass, 834 clk and 277 cfg_clk samples
   * - product rules
     - pass, items a to d at 0: 12,275 padded cells, 728 reserved tracks, 0 of 15,133 shapes below Metal4 on 1,619 trunk nets beyond a pin's via stack, nothing on TopMetal2
     - pass, items a to d at 0 (1,500 trunk nets)
   * - clock tree by corner and mode
     - pass, clk insertion 1.881 to 2.241 ns and skew 0.360 ns at slow in func; worst clock-pin transition 0.144 ns
     - pass, clk insertion 1.826 to 2.212 ns and skew 0.386 ns at slow in func
   * - scan shift
     - pass, 9 chains, 1,223 shift cycles
     - pass, 9 chains, 1,223 shift cycles
   * - layered antenna deck
     - pass, 31 rules, 0 markers
     - pass, 31 rules, 0 markers

Power by cell kind
------------------

``make power-split`` on the sign-off's power of each instance, at the typical corner in func with the workload's activity::

    kind                            cells  internal mW  switching mW  leakage mW  total mW   share
    clock buffers                   3,006        4.800         5.432      0.0018    10.233   17.5%
    flip-flops                      9,087       18.300         0.946      0.0064    19.252   32.9%
    SRAMs                               9       15.006         0.027      0.0032    15.037   25.7%
    other buffers                   9,984        1.371         6.063      0.0017     7.436   12.7%
    logic                          29,978        2.062         3.692      0.0034     5.757    9.8%
    clock gates                       404        0.757         0.010      0.0002     0.767    1.3%
    tie cells, diodes and fill    459,971        0.000         0.000      0.0002     0.000    0.0%
    total                         512,439                                           58.482

1.1's, from its release build::

    kind                            cells  internal mW  switching mW  leakage mW  total mW   share
    clock buffers                   3,138       15.111         7.482      0.0045    22.597   31.8%
    flip-flops                      9,087       18.393         0.940      0.0064    19.339   27.2%
    SRAMs                               9       15.006         0.027      0.0032    15.037   21.1%
    other buffers                  10,512        1.399         6.110      0.0019     7.510   10.6%
    logic                          29,978        2.064         3.764      0.0034     5.832    8.2%
    clock gates                       404        0.768         0.019      0.0002     0.787    1.1%
    tie cells, diodes and fill    437,219        0.000         0.000      0.0002     0.000    0.0%
    total                         490,347                                           71.101

The clock buffers fell by 12.364 mW: the same levels in smaller cells, and none of 1.1's 248 dummy loads (1.112 mW). Every other kind moved by under 0.1 mW: the flip-flops by 0.087 mW and the placement and repair buffers by 0.074 mW, with 528 fewer of them, most of the difference in hold buffers (the tree step's repair inserted 76 on T7 against 550 on 1.1). The count of tie cells, diodes and fill grew with the fill that the smaller tree left room for. Leakage is 0.017 mW in all (1.1: 0.020 mW).

The clock trees
---------------

Cells by level and master
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-tree-report`` (``scripts/clock_tree_report.py``) on this build's sign-off, as written. Loads are the pins that a cell drives and their capacitance at typical; wire is the extracted wire capacitance of its output net; power is the workload's at typical, in mW.

.. code-block:: text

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

The same report on 1.1's release build (run r20)::

    level          cells masters                                                              pins pin fF wire fF internal switching total
    root           1     1 buf_16                                                             1.0  17.3   60.6    0.018    0.013     0.031
    trunk          7     7 buf_16                                                             2.6  44.6   123.6   0.125    0.204     0.328
    tap            7     7 buf_16                                                             1.7  26.0   35.9    0.122    0.075     0.197
    branch node    5     5 buf_16                                                             5.8  50.5   102.3   0.089    0.132     0.221
    branch         29    29 buf_8                                                             1.0  4.8    20.9    0.254    0.129     0.382
    register split 5     5 buf_16                                                             1.0  12.2   2.1     0.086    0.012     0.099
    balance        23    23 buf_8                                                             1.0  10.8   2.4     0.201    0.053     0.254
    free upper     393   393 buf_16                                                           5.0  43.1   16.2    6.880    4.032     10.913
    free leaf      287   287 buf_16                                                           6.4  21.7   24.1    4.994    2.275     7.270
    gated upper    762   762 buf_16                                                           2.2  38.7   16.2    0.471    0.236     0.708
    gated leaf     1344  1344 buf_16                                                          4.9  14.5   36.6    0.624    0.261     0.887
    cfg_clk        27    23 buf_16, 4 inv_1                                                   3.8  26.9   19.0    0.134    0.061     0.195
    dummy load     248   62 inv_1, 53 inv_4, 49 inv_2, 39 buf_8, 37 buf_16, 6 inv_8, 2 inv_16 0.0  0.0    0.0     1.112    0.000     1.112
    all            3138                                                                                           15.111   7.482     22.597

The builder's free-running trees below the taps fell from 18.183 mW in 680 ``sg13g2_buf_16`` to 7.937 mW in 741 cells, and the trees below the clock gates from 1.595 to 0.830 mW; the 248 dummy loads are gone. The trunk keeps ``sg13g2_buf_16`` at its nodes and at the branch nodes, which drive 94 and 124 fF of wire on average; the root and the taps are ``sg13g2_buf_8``. The 85 ``sg13g2_buf_2`` among the free-running upper cells are the leaf delay stages of ``flow/clock_balance.tcl``. 73 free-running leaf clusters have fewer than four sinks (13 of them one sink), where 1.1 had none; which step made them was not traced. Below the gates the builder kept ``sg13g2_buf_8`` for 1,324 of the 1,344 leaves and for the root of each gate's tree, where ``sg13g2_buf_4`` would serve, and these draw 0.830 mW at their gates' duty of 0 to 22%. Neither was changed.

Insertion, skew and clock-pin transition by corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-tree`` (``scripts/check_clock_tree.tcl``) with the sign-off's extraction, one session per corner and mode; func and shift gave the same figures on both releases. Insertion is from the clock pin to the registers' clock pins, skew their spread, transition the worst register clock pin's. The script reports transition since commit 2026e8a, so 1.1's transitions come from the script of d158348 run on 1.1's release database with its sign-off extraction, which also gave 1.1's insertion and skew again.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - 1.1 insertion min to max (mean), ns
     - 1.2 insertion min to max (mean), ns
     - 1.1 skew, ns
     - 1.2 skew, ns
     - 1.1 transition, ns
     - 1.2 transition, ns
   * - clk, slow
     - 1.826 to 2.212 (2.023)
     - 1.881 to 2.241 (2.075)
     - 0.386
     - 0.360
     - 0.091
     - 0.144
   * - clk, typical
     - 1.194 to 1.440 (1.326)
     - 1.218 to 1.439 (1.329)
     - 0.246
     - 0.221
     - 0.068
     - 0.090
   * - clk, fast
     - 0.842 to 1.002 (0.931)
     - 0.835 to 0.984 (0.906)
     - 0.161
     - 0.149
     - 0.055
     - 0.058
   * - cfg_clk, slow
     - 0.594 to 0.605 (0.598)
     - 0.596 to 0.641 (0.615)
     - 0.011
     - 0.045
     - 0.044
     - 0.066
   * - cfg_clk, typical
     - 0.379 to 0.385 (0.382)
     - 0.368 to 0.395 (0.379)
     - 0.006
     - 0.027
     - 0.028
     - 0.042
   * - cfg_clk, fast
     - 0.258 to 0.264 (0.261)
     - 0.239 to 0.254 (0.245)
     - 0.007
     - 0.015
     - 0.019
     - 0.027

The nine SRAM clock pins arrive at 1.155 to 1.235 ns at slow (1.1: 1.162 to 1.235). The sign-off's clock-pin transition at typical is 89.7 ps against its limit of 150 ps (1.1: 68.1 ps), and its port skew at slow 0.192 ns against 0.5 ns (1.1: 0.169 ns). The transition rose because the leaves are ``sg13g2_buf_4`` where 1.1's were ``sg13g2_buf_16``; the worst, 0.144 ns at slow at ``u_regs.g_entry[47].base[1]``, lies within the sizing step's target of 0.15 ns at slow. cfg_clk's 76 registers now spread by 0.045 ns at slow, with its tree in ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``; they do not meet clk except through the synchronizers and the bounded register crossing.

Worst paths
-----------

The timing reports are those of the release run's slow, typical and fast corners in func and shift (``build/signoff/release/timing``, equal to those of ``make signoff``'s run). Each path is cut to its data and clock pins as below; the reports hold the full clock paths.

**Setup, clk at slow in func, +0.078 ns.** The three worst paths start, as on 1.1, at the DP's issue index and end at registers behind its 64:1 selects (``u_dp.read_distance[2]`` +0.078 ns, ``u_dp.read_distance[7]`` +0.080 ns, ``u_dp.read_state[10]`` +0.102 ns). On the worst, 4.94 ns of the 6.81 ns from the launch register's output to the capture pin are thirteen placement buffers in a chain, six of them ``sg13g2_buf_1`` at up to 0.35 ns slew, that fan ``u_dp.data_index[0]`` out to the selects of the distance table. The launch register's clock arrives at 2.168 ns, through one of the leaf delay stages (``clkbuf_leaf_delay_1929956``, 0.146 ns), and the capture register's at 1.896 ns, so the clock costs the path 0.271 ns less 0.035 ns of reconvergence credit (1.1: 0.35 ns less 0.034). The rest is 0.25 ns of uncertainty and 0.35 ns of the scan flip-flop's setup time::

    Startpoint: u_dp.data_index[0]$_DFF_PN0_
    Endpoint: u_dp.read_distance[2]$_DFF_PN0_
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
         1    4.2208    0.0350    0.1464    2.0151 ^ clkbuf_leaf_delay_1929956/X (sg13g2_buf_2)
         5   21.4079    0.0584    0.1516    2.1667 ^ clkbuf_leaf_26_clk_trunk_3_2_regs/X (sg13g2_buf_4)
                        0.0584    0.0008    2.1675 ^ u_dp.data_index[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         8  100.5945    0.2825    0.6011    2.7686 v u_dp.data_index[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         4   83.7014    0.0838    0.2744    3.0430 v place27270/X (sg13g2_buf_8)
         8   65.9910    0.1814    0.2867    3.3297 v place27269/X (sg13g2_buf_2)
         2   40.4547    0.2883    0.3268    3.6566 ^ _43564_/Y (sg13g2_nor2_2)
         5  143.0864    0.2422    0.4241    4.0807 ^ place24226/X (sg13g2_buf_4)
         7  107.2544    0.1868    0.3819    4.4626 ^ place24207/X (sg13g2_buf_4)
         6   38.9421    0.1389    0.2956    4.7582 ^ place24203/X (sg13g2_buf_2)
         8   48.6446    0.3144    0.3614    5.1195 ^ place24202/X (sg13g2_buf_1)
         6   38.9741    0.2540    0.3804    5.4999 ^ place24201/X (sg13g2_buf_1)
        16  192.5182    0.3184    0.4383    5.9383 ^ place24200/X (sg13g2_buf_4)
         7   53.7948    0.3456    0.5260    6.4643 ^ place24195/X (sg13g2_buf_1)
         7   51.9440    0.3342    0.4483    6.9125 ^ place24194/X (sg13g2_buf_1)
         8   65.3846    0.2172    0.3893    7.3019 ^ place24192/X (sg13g2_buf_2)
         7   43.9268    0.2843    0.3778    7.6797 ^ place24191/X (sg13g2_buf_1)
         7   36.6141    0.2394    0.3605    8.0402 ^ place24190/X (sg13g2_buf_1)
         1    4.2590    0.1170    0.1778    8.2180 v _62129_/Y (sg13g2_a21oi_1)
         1    4.2762    0.0676    0.1047    8.3227 ^ _62132_/Y (sg13g2_nand3_1)
         1    6.0037    0.1542    0.1614    8.4840 v _62133_/Y (sg13g2_nand3_1)
         1   15.9852    0.1594    0.1854    8.6694 ^ _62134_/Y (sg13g2_nand3_1)
         1   44.2726    0.0577    0.1901    8.8595 ^ place21029/X (sg13g2_buf_8)
         1    5.7719    0.1698    0.1656    9.0251 v _62135_/Y (sg13g2_nand3_1)
         1   63.4657    0.2206    0.2603    9.2854 ^ _62216_/Y (sg13g2_nand2_2)
         1  110.4728    0.1094    0.2435    9.5289 ^ place20732/X (sg13g2_buf_8)
                        0.1464    0.0517    9.5806 ^ u_dp.read_distance[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.5806   data arrival time
        ...
         6   26.7517    0.0662    0.1640   10.2246 ^ clkbuf_leaf_72_clk_trunk_3_4_regs/X (sg13g2_buf_4)
                        0.0663    0.0015   10.2260 ^ u_dp.read_distance[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    9.9760   clock uncertainty
                                  0.0348   10.0108   clock reconvergence pessimism
                                 -0.3526    9.6582   library setup time
                                            9.6582   data required time
                                            0.0776   slack (MET)

The third path, to ``u_dp.read_state[10]``, takes the index through an ``sg13g2_inv_1`` and a chain of nine placement buffers, seven of them ``sg13g2_buf_1``, and has 0.089 ns of reconvergence credit, since its two clocks share the trunk down to ``clkbuf_trunk_2_1``.

What limits clk setup: the buffer trees that fan the issue index out to the 64:1 selects (about 5 ns of a 8.33 ns period), and the launch register's leaf delay stage, which the leaf balancing gave to bring its leaf within 0.25 ns of the latest. Duplicating ``u_dp.data_index`` per table, or sizing the ``sg13g2_buf_1`` stages up, is where margin can be gained; neither was tried.

**The register crossing's one-period bound, +0.088 ns in func and in shift.** This group (``set_max_delay`` of 8.33 ns without clock latency, from ``cfg_clk`` registers to ``clk`` registers) is the worst of every group in shift, and it fell from +0.425 ns on 1.1. Its worst path is now the register port's read select, from ``u_cfg_port.port_addr[2]`` to ``u_regs.port_rdata[0]``, which had +0.662 ns on 1.1. The logic and the placement buffers are the same cells as on 1.1; the difference is ``wire30365``, a long-wire buffer that the closure ECO's ``repair_design`` put on net ``_24125_``, an ``sg13g2_buf_1`` that drives 218 fF at 1.38 ns slew (1.12 ns of delay), where 1.1's ECO had put an ``sg13g2_buf_2`` (``wire30511``, 0.65 ns), and the slower slew it passes on to the next buffer. Its delay and that of the next buffer grew by 0.64 ns; the path lost 0.57 ns, the rest of it being 0.06 ns faster. The window-gate enable that was 1.1's worst has +0.420 ns::

    Startpoint: u_cfg_port.port_addr[2]$_DFFE_PN_
    Endpoint: u_regs.port_rdata[0]$_DFFE_PP_
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0502    0.0000    0.0000 ^ u_cfg_port.port_addr[2]$_DFFE_PN_/CLK (sg13g2_sdfrbpq_1)
         4   17.9952    0.1190    0.4014    0.4014 v u_cfg_port.port_addr[2]$_DFFE_PN_/Q (sg13g2_sdfrbpq_1)
         3   13.9757    0.1114    0.1392    0.5405 ^ _62578_/Y (sg13g2_inv_1)
         1    2.9882    0.0629    0.0770    0.6176 v _62579_/Y (sg13g2_nor2_1)
         9  290.9452    0.7567    0.6422    1.2597 v place23983/X (sg13g2_buf_2)
         2   53.6651    0.3256    0.5174    1.7771 ^ _62581_/Y (sg13g2_inv_2)
         7  218.2475    1.3827    1.1234    2.9005 ^ wire30365/X (sg13g2_buf_1)
         8   99.2120    0.3285    0.8099    3.7104 ^ place23269/X (sg13g2_buf_2)
         5   78.5242    0.4984    0.5608    4.2712 ^ place23268/X (sg13g2_buf_1)
         7   58.4046    0.3745    0.5143    4.7856 ^ place23267/X (sg13g2_buf_1)
         1    3.7436    0.1147    0.1482    4.9338 v _74432_/Y (sg13g2_a21oi_1)
         1   26.1972    0.7415    0.6463    5.5800 ^ _74433_/Y (sg13g2_nor4_1)
         1    3.4921    0.1402    0.2244    5.8044 v _74448_/Y (sg13g2_o21ai_1)
         1   52.2197    0.2757    0.3430    6.1474 v place20717/X (sg13g2_buf_1)
         1   22.8231    0.7384    0.7137    6.8611 ^ _74499_/Y (sg13g2_nor4_1)
         1    5.1906    0.1970    0.3202    7.1813 v _74543_/Y (sg13g2_nand3_1)
         1   16.9858    0.0492    0.2046    7.3859 v place20624/X (sg13g2_buf_4)
         1   14.4577    0.1609    0.1124    7.4984 ^ _74544_/Y (sg13g2_nand2_1)
         1  144.4552    0.1365    0.2309    7.7292 ^ place20587/X (sg13g2_buf_8)
         1    4.1212    0.0927    0.1553    7.8846 v _74545_/Y (sg13g2_o21ai_1)
                        0.0927    0.0003    7.8849 v u_regs.port_rdata[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                            7.8849   data arrival time

                                  8.3300    8.3300   max_delay
                                 -0.3568    7.9732   library setup time
                                            7.9732   data required time
                                            0.0883   slack (MET)

What limits it: the ECO's ``sg13g2_buf_1`` long-wire buffer and two ``sg13g2_nor4_1`` at 0.74 ns slew. The ECO's ``repair_design`` fixes slew and capacitance limits, which this buffer meets at slow, and the ECO's setup repair works on the clk group; the bound's 0.088 ns is above the release's +0.05 ns, so nothing resized it.

**Hold, at fast, +0.054 ns.** The worst hold path is a scan connection: ``u_decision.column[51]`` drives the scan input ``SCD`` of ``u_ring.g_pair[2].data[6]`` directly, and the capture register's clock comes through the ring's data gate, 0.19 ns after the launch register's. The hold repair works to a margin of 0.05 ns, and the scan input's hold time is 0.100 ns::

    Startpoint: u_decision.column[51]$_DFFE_PN0P_
    Endpoint: u_ring.g_pair[2].data[6]$_DFF_P_
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
        ...
         8   42.1294    0.0381    0.0758    0.8016 ^ clkbuf_leaf_42_clk_trunk_3_1/X (sg13g2_buf_4)
                        0.0384    0.0025    0.8041 ^ u_decision.column[51]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   21.6071    0.0579    0.1624    0.9666 v u_decision.column[51]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                        0.0579    0.0011    0.9676 v u_ring.g_pair[2].data[6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            0.9676   data arrival time
        ...
         1   10.2104    0.0348    0.0775    0.6862 ^ u_ring.g_pair[2].u_data_gate.u_cell/GCLK (sg13g2_slgcp_1)
        ...
         4   30.6459    0.0193    0.0568    0.9903 ^ clkbuf_4_1__f_u_ring.g_pair[2].data_clk/X (sg13g2_buf_8)
                        0.0195    0.0022    0.9925 ^ u_ring.g_pair[2].data[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0425   clock uncertainty
                                 -0.0283    1.0142   clock reconvergence pessimism
                                 -0.1004    0.9138   library hold time
                                            0.9138   data required time
                                            0.0539   slack (MET)

What limits it: the flow's hold margin of 0.05 ns, to which the repair stops; on 1.1 the worst was a working-to-final bank path in the accumulator at +0.050 ns, behind the same margin.

**Recovery, at slow in func, +3.244 ns.** From the clk reset synchronizer through the test-mode select and an ``sg13g2_inv_2`` driving 212 fF at 0.67 ns slew, then a chain of an ``sg13g2_buf_4`` and six ``sg13g2_buf_1`` at up to 0.69 ns slew, to the DP lanes' weight registers, as on 1.1 (+3.223 ns)::

    Startpoint: u_clk_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_dp.gen_lane[0].u_lane.weight_own[2]$_DFFE_PN0P_
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0638    0.0015    2.0806 ^ u_clk_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   10.9541    0.0969    0.3676    2.4482 ^ u_clk_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    2.3479    0.0476    0.0694    2.5176 v _66839_/Y (sg13g2_nor2_1)
         2   11.4189    0.1283    0.1910    2.7086 v _66841_/Y (sg13g2_nand2b_1)
        10  212.2329    0.6670    0.5576    3.2662 ^ _66843_/Y (sg13g2_inv_2)
         8   59.8272    0.1359    0.4941    3.7603 ^ place22925/X (sg13g2_buf_4)
         6  109.4045    0.6944    0.6176    4.3779 ^ place22899/X (sg13g2_buf_1)
         8   47.1318    0.3058    0.5314    4.9093 ^ place22871/X (sg13g2_buf_1)
         7   56.5670    0.3639    0.4548    5.3640 ^ place22868/X (sg13g2_buf_1)
         6   41.5758    0.2712    0.4067    5.7708 ^ place22867/X (sg13g2_buf_1)
         6   37.4076    0.2448    0.3579    6.1287 ^ place22865/X (sg13g2_buf_1)
         8   59.6607    0.3830    0.4458    6.5745 ^ place22864/X (sg13g2_buf_1)
                        0.3831    0.0055    6.5800 ^ u_dp.gen_lane[0].u_lane.weight_own[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.5800   data arrival time
        ...
                        0.0846    0.0013   10.3714 ^ u_dp.gen_lane[0].u_lane.weight_own[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.1214   clock uncertainty
                                  0.0348   10.1562   clock reconvergence pessimism
                                 -0.3325    9.8237   library recovery time
                                            9.8237   data required time
                                            3.2437   slack (MET)

What limits it: the reset's fan-out to the 9,087 registers as a chain of small placement buffers; with 3.2 ns to spare nothing needs it shortened. Removal at fast has +0.294 ns, on the cfg_clk synchronizer's reset to the register port.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (560985f)
     - 1.2 (d158348)
   * - layout
     - r17 and r18
     - r21, trial T7
   * - release run
     - SIGNOFF FAIL, mutants alone, 30 passed
     - SIGNOFF FAIL, mutants alone, 30 passed
   * - power on the workload
     - 71.101 mW
     - 58.482 mW
   * - clock buffers
     - 22.597 mW, 3,138 cells
     - 10.233 mW, 3,006 cells
   * - setup, slow, func (clk)
     - +0.082 ns
     - +0.078 ns
   * - register crossing bound, slow, func and shift
     - +0.425 ns
     - +0.088 ns
   * - hold, fast
     - +0.050 ns
     - +0.054 ns
   * - recovery, slow
     - +3.223 ns
     - +3.244 ns
   * - clk skew, slow / typical / fast
     - 0.386 / 0.246 / 0.161 ns
     - 0.360 / 0.221 / 0.149 ns
   * - clock-pin transition at typical (sign-off)
     - 68.1 ps
     - 89.7 ps
   * - port skew at slow (sign-off)
     - 0.169 ns
     - 0.192 ns
   * - cells placed
     - 56,327
     - 55,642
   * - cell area
     - 1.1139e+06 um2
     - 1.0311e+06 um2
   * - wire length
     - 4.5438e+06 um
     - 4.5002e+06 um
   * - worst SRAM output load, slow
     - 54.8 fF
     - 58.3 fF (limit 64)
   * - IR drop
     - 0.095%
     - 0.077%
   * - clock nets above the leaf level
     - 1,500
     - 1,619
   * - markers after the flow's route
     - 1
     - 2, both rerouted by the ECO's first round
   * - layered antenna deck (own)
     - pass, 0 markers
     - pass, 0 markers
   * - mutants
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20 (RTL unchanged)

Open at 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
   * - mutants
     - 25 of 30 drawn mutants caught against a bar of 26, control 17 of 20, after four attempts (r08, r09, r14, r19); the RTL is unchanged since, so the row stands as at 1.1

Not done
--------

- The register crossing's bound lost 0.34 ns of margin to the ECO's ``sg13g2_buf_1`` long-wire buffer; it still has +0.088 ns, above the release's +0.05 ns, and the buffer was not resized.
- The gated trees' ``sg13g2_buf_8`` leaves (0.830 mW in all) were not sized down, and the 73 free-running leaf clusters under four sinks were neither traced nor merged.
- ``flow/clock_leaves.tcl`` repeats six lines of net-walking between its leaf split and its fanout split, which ``duplicates`` reports; they were left as built, since changing the file would change the flow of this release.
- The global route's log carries STA-0361 warnings, and the closure ECO's routes do not hold the tree's nets since a third round stopped in the router with them held (DRT-0053, run r15b); neither was traced.
- The unreached bench lines other than the DP queue's (``rtl/stx_dp.sv`` line 425, ``rtl/stx_traceback.sv`` lines 105 and 123) were not analysed.

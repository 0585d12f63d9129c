Release 1.1
===========

Release 1.1 is commit 560985f. Its layout is that of runs r17 and r18 (runs/r17-gate-diodes.rst, runs/r18-signoff.rst), the closure ECO with a diode beside every gate near its antenna limit, on which every own check passes. It is **not signed off**: its release run ends in SIGNOFF FAIL on the mutant bar alone, with 30 checks passed.

What ran
--------

In a clean clone of commit 560985f, with ``build/`` empty: ``make signoff``, which rebuilt every result (synthesis, floorplan, placement, clock tree, the first route of the tree, the flow's route, the closure ECO and its tree step, the extractions and the views), ran the whole sign-off and the project's own checks and split the workload's power by cell kind, then ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release``. ``make signoff`` took 2 hours 24 minutes and the release run 19 minutes.

Every stage database is byte for byte that of r18 (``1_synth``, ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``, the base ``6_final`` and the ECO's ``6_final``). The closure ECO took three rounds, as on r17 and r18::

    [INFO FLW-0977] After round 1: 1 timing misses, 8 antenna nets, 0 SRAM inputs and 5 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0977] After round 2: 0 timing misses, 1 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 0 router markers.
    [INFO FLW-0977] After round 3: 0 timing misses, 0 antenna nets, 0 SRAM inputs and 0 other gates near the antenna limit, 0 router markers.

``make signoff``'s sign-off run, whose ``rebuilt`` check holds the committed views to those just built::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1132 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.1139e+06 wire_length_um=4.5438e+06 power_mw=71.101 period_ns=8.33
      setup_slack_ns=0.082114 hold_slack_ns=0.050088 ...
    SIGNOFF OPEN knoll_stx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The release run, in which nothing may be open::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1123 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 0 (all): rtl/stx_dp.sv:223: '!queue_head.last' stuck at 1, in the logic of u_dp.operation_pass
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.1139e+06 wire_length_um=4.5438e+06 power_mw=71.101 period_ns=8.33
      setup_slack_ns=0.082114 hold_slack_ns=0.050088 timed_endpoints=54967 exceptions=16 excepted_endpoints=25234
      max_delays_ns=8.33
    SIGNOFF FAIL knoll_stx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every other check passed in the release run as in ``make signoff``'s, and its timing reports and power of each instance equal those of ``make signoff``'s run. The views built equal the committed ones, and the ECO's GDS, whose bytes differ from r18's, has the same content by KLayout's layout comparison (a scratch script outside the repository, which reported a difference between the base and the ECO GDS of the same build).

.. image:: img/release-1.1-eco.png

``scripts/layout_picture.py`` drew the picture from this build's ECO database, and it equals r18's byte for byte.

Own checks
----------

``make signoff`` ended with status 0. Every own check passed and refused its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on 1.1
   * - cell counts
     - pass, 39,473 synthesized without buffers and ties, 56,327 placed and 9 macros
   * - four-state reset
     - pass, 834 clk and 277 cfg_clk samples
   * - product rules
     - pass, items a to d at 0 (12,275 padded cells, 728 reserved tracks, 0 of 14,272 shapes below Metal4 on 1,500 trunk nets beyond a pin's via stack, nothing on TopMetal2)
   * - clock tree by corner and mode
     - pass, clk insertion 1.826 to 2.212 ns and skew 0.386 ns at slow in func
   * - scan shift
     - pass, 9 chains, 1,223 shift cycles
   * - layered antenna deck
     - pass, 31 rules, 0 markers

Nets without wire
-----------------

The product-rule report reads 56,382 of 56,400 signal nets routed, and now names the others::

    without wire: 2 input ports without a load: cfg_wdata[14] cfg_wdata[15]
    without wire: 16 macro outputs without a load (RM_IHPSG13_1P_64x64_c2_bm_bist): u_traceback.sram_rdata[14]
      u_traceback.sram_rdata[15] u_traceback.sram_rdata[22] ... u_traceback.sram_rdata[6] u_traceback.sram_rdata[7]

No register field uses bits 14 and 15 of ``cfg_wdata``. The 16 SRAM outputs are bits 6 and 7 of each 8-bit field of the backpointer memory, which holds 6-bit disparities, so the traceback never reads them and the DP writes them as zero. None of the 18 has a load, so none needs a wire.

Worst paths
-----------

The timing reports of this build are byte for byte those of r18. The clk group at the slow corner in func has its three worst setup paths from the DP's issue index to the registers behind its 64:1 selects. The worst, at +0.082 ns, spends 5.19 ns of its 7.31 ns data path in nine placement buffers in a chain, seven of them ``sg13g2_buf_1`` at up to 0.78 ns slew, which fan the index out to the selects of the distance table::

    Startpoint: u_dp.data_index[2]$_DFF_PN0_
    Endpoint: u_dp.read_distance[7]$_DFF_PN0_
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0385    0.0024    2.2094 ^ u_dp.data_index[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         5   37.7020    0.2520    0.4877    2.6971 ^ u_dp.data_index[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8  207.5662    0.6634    0.6413    3.3384 ^ place27101/X (sg13g2_buf_2)
         7   43.4269    0.1654    0.5066    3.8450 ^ place27072/X (sg13g2_buf_2)
         8   52.1003    0.3361    0.3878    4.2327 ^ place27068/X (sg13g2_buf_1)
         8   49.0063    0.3170    0.4349    4.6676 ^ place27067/X (sg13g2_buf_1)
         8  124.2083    0.7812    0.7587    5.4263 ^ place27066/X (sg13g2_buf_1)
         7  107.0035    0.6800    0.7863    6.2127 ^ place27065/X (sg13g2_buf_1)
         8   66.8088    0.4285    0.5995    6.8121 ^ place27063/X (sg13g2_buf_1)
         8   72.0160    0.4584    0.5531    7.3652 ^ place27062/X (sg13g2_buf_1)
         7   62.7779    0.4034    0.5226    7.8878 ^ place27061/X (sg13g2_buf_1)
         1    3.5309    0.1187    0.1486    8.0364 v _61377_/Y (sg13g2_a21oi_1)
         1    6.4586    0.0810    0.1168    8.1532 ^ _61380_/Y (sg13g2_nand3_1)
         1   12.3212    0.2368    0.2345    8.3877 v _61381_/Y (sg13g2_nand3_1)
         1    8.7908    0.1536    0.1737    8.5614 ^ _61382_/Y (sg13g2_nand3_1)
         1    6.2479    0.1906    0.2035    8.7649 v _61383_/Y (sg13g2_nand3_1)
         1   22.6167    0.0547    0.2087    8.9736 v place20736/X (sg13g2_buf_4)
         1   23.4548    0.4012    0.1837    9.1573 ^ _61384_/Y (sg13g2_o21ai_1)
         1  152.1738    0.1517    0.3184    9.4757 ^ place20682/X (sg13g2_buf_8)
                        0.1746    0.0469    9.5226 ^ u_dp.read_distance[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.5226   data arrival time
                                 -0.2500    9.9389   clock uncertainty
                                  0.0338    9.9727   clock reconvergence pessimism
                                 -0.3679    9.6048   library setup time
                                            9.6048   data required time
                                            0.0821   slack (MET)

The second, at +0.123 ns, fans ``u_dp.data_index[0]`` out through six buffers to the select of the accumulator's final bank, two ``sg13g2_buf_1`` stages there at 0.93 and 0.83 ns slew::

    Startpoint: u_dp.data_index[0]$_DFF_PN0_
    Endpoint: u_accum.data_cost[10]$_DFF_PN0_
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0345    0.0010    2.0970 ^ u_dp.data_index[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         8  104.5107    0.3505    0.6144    2.7114 ^ u_dp.data_index[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         4   92.3334    0.1018    0.2978    3.0093 ^ place27270/X (sg13g2_buf_8)
         6  222.1835    0.3627    0.4188    3.4281 ^ place27253/X (sg13g2_buf_4)
         7   38.9181    0.2546    0.4163    3.8444 ^ place27186/X (sg13g2_buf_1)
         8   97.9432    0.6216    0.6170    4.4613 ^ place27185/X (sg13g2_buf_1)
         8  147.4205    0.9337    0.9348    5.3962 ^ place27184/X (sg13g2_buf_1)
         8  131.2848    0.8325    0.9419    6.3381 ^ place27183/X (sg13g2_buf_1)
         1    3.7632    0.2485    0.3736    6.7117 v _57262_/Y (sg13g2_nand4_1)
         1    9.0246    0.2071    0.2751    6.9868 ^ _57271_/Y (sg13g2_o21ai_1)
         1    5.7778    0.1017    0.1483    7.1351 v _57272_/Y (sg13g2_nand2_1)
         1   18.6285    0.2857    0.1684    7.3035 ^ _57293_/Y (sg13g2_nand4_1)
         1   31.2675    0.4650    0.5311    7.8346 v _57294_/Y (sg13g2_nand3_1)
         1    4.0660    0.1515    0.1717    8.0063 ^ _57372_/Y (sg13g2_nand3_1)
         1   46.5447    0.3014    0.3535    8.3598 ^ place20749/X (sg13g2_buf_1)
         1    3.0066    0.1090    0.2159    8.5758 v _57373_/Y (sg13g2_nand3_1)
         1   13.0687    0.1095    0.1331    8.7089 ^ _57701_/Y (sg13g2_nand2_1)
         4   50.0554    0.0596    0.1686    8.8775 ^ place20597/X (sg13g2_buf_8)
         3   10.1143    0.0659    0.0971    8.9746 v _59200_/Y (sg13g2_inv_1)
         7   26.4480    0.1451    0.2130    9.1876 v place20563/X (sg13g2_buf_1)
         1   15.8542    0.2392    0.2882    9.4758 ^ _59209_/Y (sg13g2_a21oi_1)
         1   35.0444    0.0559    0.2143    9.6901 ^ place20384/X (sg13g2_buf_8)
                        0.0561    0.0044    9.6945 ^ u_accum.data_cost[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.6945   data arrival time
                                 -0.2500   10.0566   clock uncertainty
                                  0.0884   10.1450   clock reconvergence pessimism
                                 -0.3276    9.8173   library setup time
                                            9.8173   data required time
                                            0.1228   slack (MET)

The third, at +0.129 ns, takes the same index through ten buffers to the state bank's select, where an ``sg13g2_a21oi_1`` drives 78 fF at 1.02 ns slew::

    Startpoint: u_dp.data_index[0]$_DFF_PN0_
    Endpoint: u_dp.read_state[3]$_DFF_PN0_
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0345    0.0010    2.0970 ^ u_dp.data_index[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         8  104.5107    0.3505    0.6144    2.7114 ^ u_dp.data_index[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         4   92.3334    0.1018    0.2978    3.0093 ^ place27270/X (sg13g2_buf_8)
         6  222.1835    0.3627    0.4188    3.4281 ^ place27253/X (sg13g2_buf_4)
         8   67.0446    0.4294    0.5363    3.9644 ^ place27165/X (sg13g2_buf_1)
         8   73.4139    0.2426    0.4291    4.3935 ^ place27164/X (sg13g2_buf_2)
         7   69.7802    0.2302    0.3681    4.7616 ^ place27163/X (sg13g2_buf_2)
         8   58.9438    0.3785    0.4497    5.2113 ^ place27157/X (sg13g2_buf_1)
         7   65.3718    0.4192    0.5106    5.7219 ^ place27156/X (sg13g2_buf_1)
         8   73.9939    0.2444    0.4380    6.1600 ^ place27148/X (sg13g2_buf_2)
         5   51.2320    0.3307    0.4192    6.5791 ^ place27147/X (sg13g2_buf_1)
         8   41.4511    0.2693    0.3968    6.9759 ^ place27146/X (sg13g2_buf_1)
         1    3.0704    0.0797    0.1598    7.1357 v _46673_/Y (sg13g2_nand2b_1)
         1    8.8564    0.1124    0.1115    7.2473 ^ _46674_/Y (sg13g2_nand3_1)
         1    5.0019    0.1169    0.1522    7.3995 v _46677_/Y (sg13g2_nand3_1)
         1   12.7986    0.1548    0.1497    7.5492 ^ _46678_/Y (sg13g2_nand3_1)
         1   26.4266    0.4200    0.4062    7.9555 v _46692_/Y (sg13g2_nand3_1)
         1    6.2185    0.0648    0.2544    8.2098 v _46693_/X (sg13g2_and2_1)
         1   77.8393    1.0222    0.8353    9.0452 ^ _46694_/Y (sg13g2_a21oi_1)
         1   16.2389    0.3241    0.5452    9.5904 v _46806_/Y (sg13g2_a22oi_1)
                        0.3241    0.0009    9.5913 v u_dp.read_state[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.5913   data arrival time
                                 -0.2500   10.0708   clock uncertainty
                                  0.0884   10.1592   clock reconvergence pessimism
                                 -0.4389    9.7203   library setup time
                                            9.7203   data required time
                                            0.1290   slack (MET)

The shift mode's worst path is the register crossing's one-period bound (``set_max_delay`` of 8.33 ns without clock latency), at +0.425 ns and the same in func. The address decode reaches the tables' clock-gate enables through ``sg13g2_buf_1`` stages at up to 1.30 ns slew and a ``sg13g2_nor2_1`` at 1.02 ns. The clk group in shift has +25.33 ns::

    Startpoint: u_cfg_port.port_addr[3]$_DFFE_PN_
    Endpoint: u_regs.g_entry[0].u_window_gate.u_cell
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0351    0.0000    0.0000 ^ u_cfg_port.port_addr[3]$_DFFE_PN_/CLK (sg13g2_sdfrbpq_1)
         6   27.5808    0.1594    0.4361    0.4361 v u_cfg_port.port_addr[3]$_DFFE_PN_/Q (sg13g2_sdfrbpq_1)
         1    2.3397    0.0839    0.1182    0.5543 ^ _40140_/Y (sg13g2_nor2_1)
         3  140.0884    0.8843    0.7336    1.2879 ^ place26210/X (sg13g2_buf_1)
         8  155.3855    0.2667    0.6593    1.9472 ^ place26209/X (sg13g2_buf_4)
         8  206.4138    1.3032    1.0787    3.0259 ^ place26208/X (sg13g2_buf_1)
         6  127.3886    0.8070    0.9596    3.9855 ^ place26207/X (sg13g2_buf_1)
         8   93.6946    0.5955    0.7332    4.7187 ^ place26206/X (sg13g2_buf_1)
         1    5.9186    0.2091    0.2560    4.9747 v _67857_/Y (sg13g2_nand2_1)
         5  124.6529    0.6422    0.6399    5.6147 v place20980/X (sg13g2_buf_1)
         8  126.9679    0.6522    0.7695    6.3842 v place20979/X (sg13g2_buf_1)
         1   77.3840    1.0234    1.1035    7.4877 ^ _68212_/Y (sg13g2_nor2_1)
                        1.0236    0.0148    7.5024 ^ u_regs.g_entry[0].u_window_gate.u_cell/GATE (sg13g2_slgcp_1)
                                            7.5024   data arrival time
                                 -0.4028    7.9272   library setup time
                                            7.9272   data required time
                                            0.4248   slack (MET)

The worst hold path at the fast corner, +0.050 ns, is a direct connection from the accumulator's working bank to its final bank, whose gated clock arrives 0.18 ns after the working entry's. The hold repair works to a margin of 0.05 ns::

    Startpoint: u_accum.gen_working[19].value[1]$_DFF_PN0_
    Endpoint: u_accum.gen_final[2].value[43]$_DFF_PN0_
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0331    0.0112    0.8552 ^ u_accum.gen_working[19].value[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   10.6517    0.0344    0.1401    0.9953 v u_accum.gen_working[19].value[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0344    0.0006    0.9958 v u_accum.gen_final[2].value[43]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            0.9958   data arrival time
                                  0.0500    1.0823   clock uncertainty
                                 -0.0388    1.0435   clock reconvergence pessimism
                                 -0.0978    0.9457   library hold time
                                            0.9457   data required time
                                            0.0501   slack (MET)

The worst recovery path, +3.223 ns, runs from the clk reset synchronizer through the test-mode select and an ``sg13g2_inv_2`` at 0.64 ns slew into a chain of a ``sg13g2_buf_4`` and six ``sg13g2_buf_1`` at up to 0.68 ns slew::

    Startpoint: u_clk_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_dp.gen_lane[0].u_lane.weight_own[2]$_DFFE_PN0P_
    Path Group: asynchronous
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
        ...
                        0.0367    0.0018    2.0545 ^ u_clk_reset_sync.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   11.5582    0.1004    0.3551    2.4096 ^ u_clk_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    2.3193    0.0480    0.0702    2.4798 v _66839_/Y (sg13g2_nor2_1)
         2   11.1375    0.1259    0.1891    2.6690 v _66841_/Y (sg13g2_nand2b_1)
         7  203.5522    0.6400    0.5371    3.2061 ^ _66843_/Y (sg13g2_inv_2)
         8   60.3026    0.1370    0.4850    3.6911 ^ place22925/X (sg13g2_buf_4)
         6  106.8777    0.6781    0.6121    4.3032 ^ place22899/X (sg13g2_buf_1)
         8   49.0987    0.3178    0.5314    4.8345 ^ place22871/X (sg13g2_buf_1)
         7   53.4931    0.3448    0.4464    5.2810 ^ place22868/X (sg13g2_buf_1)
         6   42.6924    0.2781    0.4043    5.6853 ^ place22867/X (sg13g2_buf_1)
         6   37.5310    0.2457    0.3606    6.0459 ^ place22865/X (sg13g2_buf_1)
         8   62.1800    0.3986    0.4573    6.5032 ^ place22864/X (sg13g2_buf_1)
                        0.3987    0.0057    6.5089 ^ u_dp.gen_lane[0].u_lane.weight_own[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
                                            6.5089   data arrival time
                                 -0.2500   10.0464   clock uncertainty
                                  0.0338   10.0802   clock reconvergence pessimism
                                 -0.3485    9.7317   library recovery time
                                            9.7317   data required time
                                            3.2228   slack (MET)

Power by cell kind
------------------

``make power-split`` on the sign-off's power of each instance, at the typical corner in func with the workload's activity::

    power by cell kind from build/signoff/knoll_stx/power/instances.tsv
    kind                            cells  internal mW  switching mW  leakage mW  total mW   share
    clock buffers                   3,138       15.111         7.482      0.0045    22.597   31.8%
    flip-flops                      9,087       18.393         0.940      0.0064    19.339   27.2%
    SRAMs                               9       15.006         0.027      0.0032    15.037   21.1%
    other buffers                  10,512        1.399         6.110      0.0019     7.510   10.6%
    logic                          29,978        2.064         3.764      0.0034     5.832    8.2%
    clock gates                       404        0.768         0.019      0.0002     0.787    1.1%
    tie cells, diodes and fill    437,219        0.000         0.000      0.0002     0.000    0.0%
    total                         490,347                                           71.101

The clock tree's buffers and dummy loads (3,138 cells, 2,886 of them ``sg13g2_buf_16`` or ``sg13g2_buf_8``) take 31.8%, the flip-flops 27.2%, nearly all of it internal, and the nine SRAMs 21.1%. The fill, tie and diode cells draw only leakage. The script stops with a failure on a missing table, a wrong header or a line it cannot parse, and was seen to fail on a table with a non-numeric power field and on a missing file.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (8e82ebb)
     - 1.1 (560985f)
   * - layout
     - r16
     - r17 and r18
   * - release run
     - SIGNOFF FAIL, mutants alone
     - SIGNOFF FAIL, mutants alone
   * - setup, slow, func
     - +0.055 ns
     - +0.082 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
   * - cells placed
     - 56,265
     - 56,327
   * - antenna diodes
     - 315
     - 376
   * - power on the workload
     - 71.101 mW
     - 71.101 mW
   * - layered antenna deck (own)
     - fail, 4 gates at 200.6 and 203.3 against 200
     - pass, 0 markers
   * - mutants
     - 25 of 30, 17 of 20, three attempts
     - 25 of 30, 17 of 20, four attempts (r19)
   * - bench coverage
     - 98.3% lines, 97.4% branches
     - the same, with the unreached lines argued in the plan (section DP column queue)

Open at 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
   * - mutants
     - 25 of 30 drawn mutants caught against a bar of 26, control 17 of 20, after four attempts (r08, r09, r14, r19); the five survivors change no port under legal stimulus, and survivor 0 needs a DP queue of two columns that no stimulus reaches

Unchecked
---------

The unreached bench lines other than the DP queue's (``rtl/stx_dp.sv`` line 425, ``rtl/stx_traceback.sv`` lines 105 and 123) were not analysed.

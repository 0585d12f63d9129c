r20: where the clock tree's power goes (release 1.1)
===================================================

Why
---

Release 1.1 draws 71.101 mW on the workload at typical in func, and its clock tree (3,138 cells) takes 22.597 mW of it, more than all 9,087 flip-flops (19.339 mW) or the nine SRAMs (15.037 mW). Before the tree is changed, this run measures where that power goes on 1.1's layout.

What was run
------------

``scripts/clock_tree_report.py`` on the build of release 1.1 (commit 560985f, ``runs/release-1.1.rst``): ``scripts/clock_tree_cells.tcl`` in OpenROAD reads the sign-off's layout (``layout/final.odb``), its extraction at typical and the Liberty at typical, walks both clock trees from their ports through every buffer and clock gate, and lists each tree cell with the pins and capacitance it drives and the edge rate of its output in the workload (the sign-off's ``activity/activity.tcl``); the script joins the sign-off's per-instance power (``power/instances.tsv``) and writes the tables below, which are its output as it stands. ``make clock-tree-report`` runs it on the build's sign-off folder. Given a power table with one leaf buffer left out, it stopped with ``FAIL: tree cell clkbuf_leaf_0_clk_trunk_3_5 has no power`` (exit 1).

A tree cell here is a buffer or inverter named ``clkbuf*`` or ``clkload*``, as ``make power-split`` counts clock buffers, so the tree's total equals that table's 22.597 mW. The builder's cells are split by what they drive: a leaf drives registers, gates or macros and no buffer; an upper cell drives buffers. Free-running means below a tap, with no clock gate above.

What it gave
------------

- **The free-running part takes 80% of the tree.** 680 ``sg13g2_buf_16`` of the builder below the taps (393 upper cells and 287 leaves) draw 18.183 mW for 2,483 registers and the clock pins of the gates. A leaf drives 6.4 pins on average, 22 fF of clock pins and 24 fF of wire, for which ``sg13g2_buf_16`` (17 fF of input, 4.8 pF of drive) is five times too strong: its internal energy at 60 fF and 50 ps of input transition is 0.146 pJ a cycle, against 0.038 pJ for ``sg13g2_buf_4`` (Liberty at typical), and at 120 MHz that is 17.5 uW a cell, as measured (6.880 mW for 393 upper cells). Its 17 fF of input also loads the level above: the upper cells drive 43 fF of pins and 16 fF of wire on average.
- **The builder took ``sg13g2_buf_16`` for every cell.** With no buffer list, the tree step chose it as root, sink and characterisation buffer (its log: ``CTS-0050 Root buffer is sg13g2_buf_16``, ``CTS-0051 Sink buffer is sg13g2_buf_16``).
- **Dummy loads:** 248 cells (62 ``inv_1`` to 2 ``inv_16``, 39 ``buf_8``, 37 ``buf_16``) draw 1.112 mW and drive nothing.
- **Below the gates** 2,106 builder cells (762 upper, 1,344 leaves) draw 1.595 mW, since their gates pass 0 to 22% of clock edges; 128 of the 1,344 gated leaf clusters have fewer than four sinks (all of them three).
- **The trunk** (root, 7 nodes, 7 taps), branch nodes, branch buffers, balancing buffers and the builder's register splits together draw 1.512 mW in 77 cells; the cfg_clk tree draws 0.195 mW in 27.
- **Registers:** 6,528 of 9,087 sit below one of the 404 clock gates, 2,483 on the free-running clk tree and 76 on cfg_clk. The gates pass at most 22.08% of edges (the ring's data gates) and most under 5%.
- **Free-running groups that hold their value:** several groups of 32 or more registers on the free-running tree change value in under 1% of cycles (the DP lanes' ``weight_own`` and ``weight_next``, 160 each at 0.14%, ``u_decision.column``, the backpointer words, the traceback's read and write words, the egress and height descriptors). These are the candidates for clock gating if the tree alone does not reach the targets (issue item 3); run r21 shows that it does, so none is gated.

The report
----------

Output of ``scripts/clock_tree_report.py`` on the build of release 1.1, as written:

Tree cells by level
~~~~~~~~~~~~~~~~~~~

Loads are the pins that a cell drives and their capacitance at typical; wire is the extracted wire capacitance of its output net; power is the workload's at typical, in mW. A dummy load drives nothing.

============== ===== ==================================================================== ==== ====== ======= ======== ========= ======
level          cells masters                                                              pins pin fF wire fF internal switching total 
============== ===== ==================================================================== ==== ====== ======= ======== ========= ======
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
============== ===== ==================================================================== ==== ====== ======= ======== ========= ======

- root: root beside the clock pin
- trunk: trunk nodes along the band
- tap: taps, one for each eighth of the core
- branch node: branch nodes feeding the memory and wide-gate buffers
- branch: buffers in front of each memory and wide gate
- register split: the builder's split of a tap's registers from its gates
- balance: balancing buffers at a branch's root
- free upper: builder's levels above the leaves, free-running
- free leaf: builder's leaf buffers, free-running
- gated upper: builder's levels above the leaves, below a clock gate
- gated leaf: builder's leaf buffers, below a clock gate
- cfg_clk: cfg_clk tree
- dummy load: dummy loads

Leaf clusters
~~~~~~~~~~~~~

A leaf cluster is the sinks (registers, gates, macros) that one leaf buffer drives.

========== ======== ========================= =============
level      clusters sinks:clusters            under 4 sinks
========== ======== ========================= =============
free leaf  287      4:103 5:10 6:7 7:13 8:154 0            
gated leaf 1344     3:128 4:704 6:256 7:256   128          
========== ======== ========================= =============

0 of 404 clock gates drive their sinks with no buffer between.

Clock gates and their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of 9087 registers, 6528 sit below a clock gate, 2483 on the free-running clk tree and 76 on cfg_clk. Duty is the gate output's edge rate over clk's in the workload. Gates are grouped by name with their indices taken out, largest group first.

=========================================== ===== ========= ==== =========== ==========
gate                                        gates registers each mean duty % max duty %
=========================================== ===== ========= ==== =========== ==========
u_dp.gen_bank[*].gen_entry[*].u_gate.u_cell 128   2048      16   0.17        0.17      
u_accum.gen_final[*].u_gate.u_cell          8     896       112  0.17        0.17      
u_accum.gen_working[*].u_gate.u_cell        64    896       14   4.98        9.49      
u_regs.g_entry[*].u_distance_gate.u_cell    64    768       12   0.00        0.00      
u_regs.g_entry[*].u_window_gate.u_cell      64    768       12   0.00        0.00      
u_ring.g_slot[*].u_capture_gate.u_cell      8     512       64   11.04       11.04     
u_regs.g_entry[*].u_ground_gate.u_cell      64    384       6    0.00        0.00      
u_ring.g_pair[*].u_data_gate.u_cell         4     256       64   22.08       22.08     
=========================================== ===== ========= ==== =========== ==========

Free-running register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers on the free-running clk tree, grouped by name with their bit and index taken out; the output rate is the register's Q edges over clk's edges, so 0 holds its value always. A group of 32 or more that holds in most cycles could take a gate.

================================= ========= ================== ======
register group                    registers mean output rate % max % 
================================= ========= ================== ======
u_dp.gen_lane.u_lane.weight_own   160       0.143              0.510 
u_dp.gen_lane.u_lane.weight_next  160       0.143              0.510 
u_dp.gen_lane.u_lane.weight_delta 160       7.161              25.976
u_dp.gen_lane.u_lane.best_cost    128       2.640              4.507 
u_dp.gen_lane.u_lane.penalty      128       4.311              19.837
u_decision.column                 80        0.002              0.010 
u_ring.g_slot.addr                72        9.860              44.526
u_accum.beat_data                 64        16.170             18.050
u_ring.rd_data                    64        16.170             18.050
u_ingress.acc_data                64        16.170             18.050
u_decision.disparity              48        0.005              0.007 
u_dp.bp_current                   48        0.018              0.040 
u_dp.gen_lane.u_lane.best_index   48        2.577              7.193 
u_traceback.sram_wdata            48        0.018              0.040 
u_dp.bp_data                      48        0.018              0.040 
u_traceback.read_word             48        0.086              0.155 
u_egress.spare_data               44        0.017              0.086 
u_height.desc_data                44        0.017              0.086 
u_egress.stx_data                 44        0.017              0.086 
u_dp.norm_partial                 32        0.134              0.396 
u_regs.port_rdata                 30        0.000              0.003 
u_dp.weight                       20        7.303              25.124
u_dp.sum_value                    17        14.609             24.146
u_dp.norm                         16        0.052              0.146 
u_height.prefix                   16        1.582              3.517 
u_height.top_prefix               16        0.279              0.540 
u_regs.penalty_clip               16        0.000              0.001 
u_dp.read_state                   16        14.197             22.517
u_dp.state_value                  16        15.519             24.167
u_dp.argmin_value                 16        0.319              0.559 
u_dp.lane_state                   16        15.519             24.166
u_dp.queue_head                   15        0.052              0.086 
u_dp.queue_tail                   15        0.000              0.000 
u_accum.row_total                 14        1.281              2.868 
u_accum.working_total             14        0.034              0.049 
u_accum.final_total               14        0.034              0.049 
u_height.base_at_sum              14        0.031              0.045 
u_height.top_at_sum               14        0.328              0.569 
u_accum.data_cost                 14        17.048             22.925
u_accum.running                   14        1.281              2.868 
u_height.at_sum                   14        1.515              3.389 
u_dp.read_distance                12        12.172             25.124
u_regs.frame_width                10        0.000              0.001 
u_height.score                    10        1.488              2.195 
u_ingress.column_index            10        0.017              0.086 
u_height.column_index             10        0.017              0.086 
u_height.beat_column              10        0.017              0.086 
u_height.issue_column             10        0.017              0.086 
u_dp.operation_column             10        0.017              0.086 
u_dp.decide_column                10        0.017              0.086 
u_traceback.dec_column            10        0.016              0.084 
u_traceback.trace_column          10        0.099              0.404 
u_ingress.column_count            10        0.017              0.086 
u_ingress.acc_beat                9         9.794              44.162
u_ingress.beat_count              9         9.794              44.162
u_height.return_count             9         9.794              44.162
u_height.rd_addr                  9         9.794              44.161
u_accum.beat_add                  8         8.261              8.455 
u_accum.beat_below                8         1.358              1.380 
u_regs.penalty_slope              8         0.000              0.001 
u_regs.height_threshold           8         0.000              0.001 
u_height.beat_low                 8         17.486             19.100
u_height.beat_at                  8         16.334             17.719
u_height.beat_high                8         17.364             18.934
u_ring.g_slot.read_done           8         0.022              0.022 
u_ring.g_slot.enable              8         0.043              0.043 
u_ring.g_slot.write               8         0.022              0.022 
u_decision.valid                  8         0.022              0.022 
u_decision.last                   8         0.000              0.002 
u_decision.first                  8         0.000              0.003 
u_accum.beat_ground               8         3.898              5.705 
u_ingress.idle_count              8         0.000              0.000 
u_height.score_at                 8         1.717              2.369 
u_height.row_best                 8         8.198              9.143 
u_height.row_at                   8         1.717              2.369 
u_ingress.slot_busy               8         0.022              0.022 
u_height.column_disparity         6         0.016              0.031 
u_dp.data_index                   6         16.376             49.990
u_height.score_row                6         1.811              5.520 
u_height.sum_row                  6         1.811              5.520 
u_height.beat_disparity           6         0.016              0.031 
u_height.row_index                6         1.811              5.520 
u_height.beat_row                 6         1.811              5.520 
u_height.column_base              6         0.016              0.029 
u_height.top_row                  6         0.310              0.879 
u_height.issue_disparity          6         0.016              0.031 
u_dp.read_index                   6         16.375             49.988
u_dp.state_index                  6         16.374             49.985
u_dp.sum_index                    6         16.375             49.987
u_dp.bp_addr                      6         0.223              0.679 
u_dp.argmin_index                 6         0.317              0.877 
u_dp.operation_argmin             6         0.017              0.031 
u_dp.lane_index                   6         16.374             49.984
u_traceback.dec_disparity         6         0.017              0.031 
u_dp.decide_argmin                6         0.017              0.031 
u_traceback.sram_addr             6         0.830              1.495 
u_traceback.trace_disparity       6         0.100              0.175 
u_regs.err                        5         0.000              0.001 
u_regs.penalty_shift              4         0.000              0.001 
u_dp.words_ready                  4         0.339              0.679 
u_dp.word_next                    4         0.339              0.679 
u_accum.beat_group                3         25.761             44.162
u_height.beat_phase               3         25.760             44.161
u_dp.sum_group                    3         0.397              0.681 
u_dp.done_group                   3         0.397              0.681 
u_dp.lane_group                   3         0.397              0.681 
u_dp.read_group                   3         0.397              0.681 
u_dp.state_group                  3         0.397              0.681 
u_ingress.column_slot             3         0.050              0.086 
u_dp.issue_group                  3         0.397              0.681 
u_dp.operation_slot               3         0.050              0.086 
u_ring.slot_capture               3         0.050              0.086 
u_ring.slot_read                  3         0.050              0.086 
u_ring.slot_address               3         0.050              0.086 
u_height.rd_slot                  3         0.050              0.086 
u_height.entry_slot               3         0.050              0.086 
u_traceback.dec_slot              3         0.049              0.084 
u_traceback.trace_slot            3         0.275              0.404 
u_traceback.phase                 3         0.848              0.954 
u_dp.decide_slot                  3         0.050              0.086 
u_traceback.steps_left            3         0.265              0.477 
u_dp.write_slot                   3         0.049              0.084 
u_traceback.field                 3         0.109              0.136 
u_ingress.column_number           3         0.050              0.086 
u_dp.tail_count                   2         0.259              0.345 
u_dp.queue_count                  2         0.086              0.173 
u_height.outstanding              2         0.171              0.173 
u_ingress.bank_busy               2         0.086              0.086 
u_accum.beat_row_end              1         11.040             11.040
u_accum.beat_first_row            1         0.175              0.175 
u_accum.beat_first                1         0.175              0.175 
u_regs.run                        1         0.001              0.001 
u_height.sum_valid                1         11.040             11.040
u_height.row_valid                1         11.040             11.040
u_ingress.frame_error             1         0.000              0.000 
u_height.rows_done                1         0.173              0.173 
u_height.beat_hit                 1         11.040             11.040
u_cfg_clk_reset_sync.stage2       1         0.002              0.002 
u_regs.u_req_sync.stage1          1         0.275              0.275 
u_regs.u_req_sync.sync_out        1         0.275              0.275 
u_regs.port_ack                   1         0.275              0.275 
u_cfg_clk_reset_sync.stage1       1         0.001              0.001 
u_clk_reset_sync.stage2           1         0.002              0.002 
u_dp.lane_start                   1         1.725              1.725 
u_dp.norm_valid                   1         1.358              1.358 
u_dp.norm_first                   1         0.174              0.174 
u_dp.lane_valid                   1         0.170              0.170 
u_dp.state_pass                   1         0.003              0.003 
u_dp.state_valid                  1         0.173              0.173 
u_dp.sum_valid                    1         0.173              0.173 
u_dp.sum_pass                     1         0.003              0.003 
u_dp.read_valid                   1         0.173              0.173 
u_dp.read_pass                    1         0.003              0.003 
u_ring.rd_data_valid              1         0.159              0.159 
u_dp.operation_pass               1         0.003              0.003 
u_ring.valid_capture              1         0.159              0.159 
u_ring.valid_read                 1         0.159              0.159 
u_dp.operation_active             1         0.003              0.003 
u_dp.operation_last               1         0.002              0.002 
u_dp.issue_valid                  1         0.173              0.173 
u_dp.tail_active                  1         0.173              0.173 
u_accum.beat_bank                 1         0.086              0.086 
u_accum.working_complete          1         0.173              0.173 
u_accum.final_valid               1         0.003              0.003 
u_accum.final_tag                 1         0.086              0.086 
u_ingress.frame_end               1         0.003              0.003 
u_dp.lane_bank                    1         0.087              0.087 
u_dp.done_bank                    1         0.087              0.087 
u_height.column_last              1         0.002              0.002 
u_height.beat_last                1         0.002              0.002 
u_egress.desc_sent                1         0.173              0.173 
u_height.beat_first               1         0.003              0.003 
u_height.issue_first              1         0.003              0.003 
u_height.issue_last               1         0.002              0.002 
u_ingress.column_done             1         0.173              0.173 
u_dp.operation_first              1         0.003              0.003 
u_accum.working_tag               1         0.086              0.086 
u_dp.state_select                 1         0.085              0.085 
u_dp.operation_argmin_known       1         0.172              0.172 
u_dp.frame_has_column             1         0.003              0.003 
u_height.column_first             1         0.003              0.003 
u_ring.valid_address              1         0.159              0.159 
u_height.rd_valid                 1         0.159              0.159 
u_dp.decide_valid                 1         0.173              0.173 
u_dp.decide_flush                 1         0.002              0.002 
u_dp.decide_repeat                1         0.000              0.000 
u_traceback.dec_valid             1         0.173              0.173 
u_traceback.dec_last              1         0.003              0.003 
u_traceback.dec_first             1         0.003              0.003 
u_traceback.trace_flush           1         0.002              0.002 
u_dp.read_bank                    1         0.085              0.085 
u_dp.state_bank                   1         0.085              0.085 
u_dp.sum_bank                     1         0.085              0.085 
u_dp.bp_write                     1         1.358              1.358 
u_dp.done_valid                   1         1.358              1.358 
u_traceback.sram_enable           1         1.997              1.997 
u_traceback.sram_write            1         1.358              1.358 
u_accum.beat_last                 1         0.173              0.173 
u_accum.beat_valid                1         0.170              0.170 
u_height.score_valid              1         11.040             11.040
u_height.beat_valid               1         0.159              0.159 
u_ingress.in_frame                1         0.003              0.003 
u_ingress.acc_valid               1         0.170              0.170 
u_ingress.in_column               1         0.173              0.173 
u_ingress.cost_ready              1         0.172              0.172 
u_regs.pipeline_idle              1         0.001              0.001 
u_height.desc_valid               1         0.173              0.173 
u_egress.spare_valid              1         0.000              0.000 
u_egress.stx_valid                1         0.173              0.173 
u_clk_reset_sync.stage1           1         0.001              0.001 
u_ingress.column_first            1         0.004              0.004 
u_height.slot_release             1         0.173              0.173 
================================= ========= ================== ======

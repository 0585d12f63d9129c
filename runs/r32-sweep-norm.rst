r32: the norm at the end of a pass
==================================

Why
---

A DP operation ends four cycles after its last issue (``rtl/stx_dp.sv``, ``operation_ending``), and the next operation, when its data is already final, starts in the same cycle. Its sum for disparity 0 then meets ``norm_c`` in the first cycle in which the norm holds the last lane group's results. Ending one cycle earlier (``r32-sweep-norm/operation_ending.patch``, ``tail_count == 2'd1``) lets the next operation form ``S_c(0)`` with the minimum of ``M_c`` over groups 0 to 6, and shortens the column period to 515 cycles. Every bench run passed on that RTL at commit b23bb75. A scratch script with the reference model over the case files, split at their frame starts, found the minimum of ``M_c`` in the last group alone in 12 columns of the ``near`` case and in the three frames added below, and only in the latter does the lower ``S_c(0)`` reach the minimum of ``S_c``. In the ``near`` case disparity 0 stays too far behind to win a decision. The period is no check, since 515 cycles are within the 520 allowed.

The change
----------

The RTL and the testbench files are unchanged. The ``fresh`` case (played by the ``frames`` run and by the four ``resets`` runs) gets three more frames of two columns after its first two, with its own configuration, in which the penalty between any two disparities is the clip of 400. In each frame a near object at disparity 56, 60 or 63 has a data cost 200 below disparity 0's in the first column and 100 above it in the second, while every other disparity lies near 9,000. The sweep that ends each frame starts as the pass ends, and decides the near disparity by a margin of 100. With the minimum over groups 0 to 6 it would decide 0. The model test ``test_fresh_case_norm_from_last_group`` checks both facts on the case files, and ``test_fresh_case_decides_26`` now holds the first two frames alone to 26.

Checks
------

The bench on the faulty RTL (the patch applied to b23bb75 in a scratch worktree with the case files of e4954f1, ``make bench``) fails 5 of its 16 items, the ``frames`` run and the four ``resets`` runs, on each of the six new descriptors, for example::

    BENCH FAIL frames: descriptor 4: expected 000007ef1e00fc00, got 000008601002fc00 (75936.280 ns, cycle 9116)
    BENCH FAIL resets: descriptor 4: expected 000007ef1e00fc00, got 000008601002fc00 (1289384.040 ns, cycle 154788)

It prints a column period of 515 cycles and a latency of 3,190.

``make ci-checks`` at e4954f1 passes lock, design, bench (16 of 16), coverage and mutants, with the column period of 516 cycles and latency of 3,196, coverage 98.59% of lines and 97.73% of branches, and mutants 29 of 30 and 17 of 20, the same survivors 20, 94, 105 and 106 as release 1.7. The ``frames`` run takes 3.8 s alone, 0.2 s more than before. ``python3 -m pytest -q model`` passes 64 tests. With the second column's margin set to +100 instead of -100 in ``model/gen_cases.py``, the new model test fails (``assert 2124 < 2024``).

Not done: no other one-cycle shift of the DP's control was tried against the bench, and the case holds the norm's last group only at disparity 0, the only index that the earlier start reaches.

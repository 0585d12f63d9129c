r19: the DP column queue and the mutants' fourth attempt
=========================================================

Why
---

The bench has never reached ``rtl/stx_dp.sv`` lines 169 and 170, a column that completes in the cycle in which a DP operation starts. Survivor 0 of the mutant check (``'!queue_head.last' stuck at 1, in the logic of u_dp.operation_pass``) could show only if a pass started within about 64 cycles of a frame-end sweep, and r14 found that this needs two complete columns in the DP's queue. The question was whether legal stimulus reaches that queue.

The queue
---------

No stimulus does, legal or not. A column takes its first beat only while its accumulator bank is free, and the bank of column ``x + 1`` is freed by the end of the operation of ``x - 1``. From then on the operation of ``x`` waits at most for the traceback to take one request (16 cycles for a flush) and for single-cycle frame ends, which cannot occur between the first and last beat of a column, while ``x + 1`` needs at least 511 more beats. The argument, with each of the cases below, is in the plan (section DP column queue). The coverage report lists the lines of that queue as unreached, and the plan now lists them with this reason:

.. code-block:: text

   rtl/stx_dp.sv:158   stx_dp  else    if (queue_count == 2'd0) begin
   rtl/stx_dp.sv:169   stx_dp  case    2'b11: begin
   rtl/stx_dp.sv:170   stx_dp  if      if (queue_count == 2'd1) begin
   rtl/stx_dp.sv:170   stx_dp  else    if (queue_count == 2'd1) begin
   rtl/stx_dp.sv:182   stx_dp  if      if (frame_end_queued && queue_count == 2'd2) begin

The cases worked were the matcher at one beat per cycle against the 519-cycle pass, ``stx_ready`` held low, a frame of one or two columns after a long one, ``run`` cleared and set, and a frame start right behind a flush. Each reduces to the same bound, because the bank interlock acts on ``cost_ready`` itself and neither the DP nor the traceback waits for the egress.

To check the argument against the bench, a scratch monitor was bound into ``stx_dp`` in a Verilator build outside the repository, with the sign-off's bench command line, and all twelve runs of ``design.json`` were run on it at commit b43281c's RTL and bench. Every run passed, and the monitor printed:

.. list-table::
   :header-rows: 1

   * - Run
     - Operations
     - Sweeps
     - Largest queue
     - Completions in a start cycle
     - Longest wait for a start (cycles)
     - Longest wait at the traceback (cycles)
     - Shortest sweep to next pass (cycles)
   * - workload
     - 128
     - 2
     - 1
     - 0
     - 1
     - 0
     - 515
   * - stalls, seed 1
     - 80
     - 2
     - 1
     - 0
     - 1
     - 0
     - 1,114
   * - stalls, seed 2
     - 80
     - 2
     - 1
     - 0
     - 1
     - 0
     - 584
   * - frames
     - 135
     - 31
     - 1
     - 0
     - 1
     - 0
     - 512
   * - framing
     - 96
     - 5
     - 1
     - 0
     - 1
     - 16
     - 515
   * - regs
     - 8
     - 1
     - 1
     - 0
     - 1
     - 0
     - no pass after a sweep
   * - resets, seed 1
     - 56
     - 8
     - 1
     - 0
     - 1
     - 0
     - 515
   * - resets, seed 2
     - 55
     - 8
     - 1
     - 0
     - 1
     - 0
     - 515
   * - stop
     - 32
     - 3
     - 1
     - 0
     - 1
     - 0
     - 2,890
   * - saturate
     - 73
     - 5
     - 1
     - 0
     - 1
     - 0
     - 812
   * - resets, seed 3, random start
     - 51
     - 7
     - 1
     - 0
     - 1
     - 0
     - 515
   * - resets, seed 4, random start
     - 49
     - 8
     - 1
     - 0
     - 1
     - 0
     - 515

The wait for a start counts cycles in which the queue held a column, no operation ran and none started. The monitor is a measurement, not a check of the project, and it was not committed.

No run was added, since no stimulus reaches the lines, and the bench keeps its twelve runs.

Mutants, fourth attempt
-----------------------

``signoff run signoff/knoll_stx.toml --only mutants -j 4`` on the tree of this record::

    OPEN  mutants      1 of 2 items passed, 547 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw and the verdicts are those of r14. The sign-off names the survivors of the full draw as follows, and ``signoff/pending`` now uses the same terms:

.. list-table::
   :header-rows: 1

   * - Survivor
     - As named by the sign-off
     - What limits it
   * - 0
     - ``rtl/stx_dp.sv:223: '!queue_head.last' stuck at 1, in the logic of u_dp.operation_pass``
     - the frame-end sweep runs as the group 0 of a pass. Its state entries, backpointer word and lane weights are rewritten or restored long before the next pass, which starts at least 480 cycles after the sweep (512 or more in every run), because a sooner start needs the queue of two columns
   * - 12
     - ``rtl/stx_ring.sv:67: u_ring.g_slot[5].write_hit stuck at 1 in 'write_hit | read_hit', in the logic of u_ring.g_slot[5].enable``
     - ring slot 5 is enabled in every cycle, so in idle cycles it reads the macro at the read address and loads its capture register. A read changes no memory, and the read tree has taken the capture register of a real read before the extra load
   * - 16
     - ``rtl/stx_sync.sv:13: u_cfg_port.u_ack_sync.stage1 is never reset``
     - its input is cleared at once by either reset, so the first cfg_clk edge of a reset of the specified minimum length loads 0
   * - 19
     - ``rtl/stx_dp.sv:343: u_dp.sum_index is never reset``
     - its input ``read_index`` is held at 0 in reset, and a 100 ns reset has 12 clk edges
   * - 31
     - ``rtl/stx_dp.sv:565: u_dp.gen_bank[0].gen_entry[26].value is never reset``
     - a frame's first column ignores the state bank, and every later pass reads entries that a complete pass wrote before it

The control draw's three survivors (94, 104 and 105) are those of r14, and that item passes. The row in ``signoff/pending`` stays, with the figure of this run and the four attempts (r08, r09, r14 and this one).

Unchecked
---------

The argument covers the RTL as built at eight lanes. It was not put to a formal tool. Whether legal stimulus reaches the other unreached lines (``rtl/stx_dp.sv`` line 425 and ``rtl/stx_traceback.sv`` lines 105 and 123) was not worked out. The sign-off's own proofs, each under a CPU limit of 20 s, stopped at their eight-frame limit for survivor 31 and left empty logs for the other survivors of both draws.

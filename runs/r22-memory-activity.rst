r22: memory activity check and the unreached lines
==================================================

Why
---

Release 1.2's release run failed on the mutant bar alone, with 25 of 30 drawn mutants caught against 26. Survivor 12 (``u_ring.g_slot[5].write_hit`` stuck at 1 in the logic of ``u_ring.g_slot[5].enable``) enables ring slot 5 in every cycle: the macro reads in idle cycles and its capture register loads. No port shows it, and the bench checked the ports alone. The nine SRAMs draw 15.0 of the workload's 58.5 mW, so an enable that the schedule does not need is a power fault. The bench also left three places of the RTL unreached whose reachability had not been worked out.

The RTL, the flow, the views and the mutant draw are as at release 1.2. Only the plan, the bench, its cases and the sign-off configuration's macro models changed.

The schedule
------------

The plan now states each macro's enabled cycles (section Memory activity), from the ring's and the DP's schedules: a rule per cycle for writes and reads, and counts per column in steady flow, under stalls at either port, at frame start and end and after a reset. In steady flow each column takes 512 writes into its ring slot and later 512 reads from it, and 8 backpointer writes (its pass) and 5 backpointer reads (one lag decision).

Checking the first form of the bench against the plan showed one sentence of the plan to be wrong. It said that the pass after a frame's last complete column has always started when the frame ends before its width. In three runs the frame ended one cycle after its last column completed, before that column's data cost was final (``stop``, ``run`` cleared inside column 23; ``framing``, a frame of one column ended by the next column's first beat; ``saturate``, the ``tables`` case), and the DP then sweeps and writes no backpointer word, as section Frame end, abort and stop already said. The plan was corrected: a frame that ends before the pass of its next column starts gets a sweep, and a pass has always started when a dropped column had taken 64 beats.

The check
---------

The check (plan, section Memory activity check) runs in every bench run. It watches the macros' pins from a model of the project's own (``tb/stx_sram_models.sv``), which the sign-off configuration gives both macros under ``[[macro]] model``. The model puts the kit's behavioural core (``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, read where the kit is installed) beside a monitor, and the monitor reports each enabled cycle to the bench's package (``tb/stx_activity_pkg.sv``). The first form bound the monitor to the macro modules from the bench, which every build elaborated, but the sign-off's design check refused it::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/stx_sram_monitor.sv:22 bind RM_IHPSG13_1P_512x64_c2_bm_bist, tb/stx_sram_monitor.sv:32 bind RM_IHPSG13_1P_64x64_c2_bm_bist

With the model, ``design`` passes 14 of 14 items and ``macros`` 11 of 11 (the model has the LEF's pins and directions). The sign-off uses the same model in every build, so the check runs on the RTL, on the mutant builds and on both netlists of the gate-level runs. Every run prints its counts. On the RTL (sign-off run with ``--only lock,design,bench`` at commit 296e191):

.. list-table::
   :header-rows: 1

   * - Run
     - Ring writes
     - Ring reads
     - Writes per slot
     - Backpointer writes
     - Backpointer reads
     - Columns
     - Frames counted
   * - ``test=workload``
     - 65,536
     - 65,536
     - 8,192 to 8,192
     - 1,008
     - 590
     - 128
     - 2
   * - ``test=stalls,seed=1``
     - 40,960
     - 40,960
     - 5,120 to 5,120
     - 624
     - 350
     - 80
     - 2
   * - ``test=stalls,seed=2``
     - 40,960
     - 40,960
     - 5,120 to 5,120
     - 624
     - 350
     - 80
     - 2
   * - ``test=frames``
     - 69,250
     - 69,120
     - 8,192 to 8,804
     - 811
     - 161
     - 135
     - 34
   * - ``test=framing``
     - 59,802
     - 58,368
     - 7,168 to 8,256
     - 778
     - 150
     - 114
     - 20
   * - ``test=regs``
     - 4,096
     - 4,096
     - 512 to 512
     - 56
     - 15
     - 8
     - 1
   * - ``test=resets,seed=1``
     - 29,406
     - 20,872
     - 2,560 to 4,608
     - 376
     - 78
     - 56
     - 6
   * - ``test=resets,seed=2``
     - 28,884
     - 21,051
     - 2,560 to 4,608
     - 365
     - 78
     - 55
     - 6
   * - ``test=stop``
     - 16,485
     - 16,384
     - 2,048 to 2,149
     - 215
     - 46
     - 32
     - 6
   * - ``test=saturate``
     - 37,676
     - 37,376
     - 4,608 to 5,120
     - 544
     - 244
     - 73
     - 5
   * - ``test=resets,seed=3`` (random start)
     - 27,158
     - 19,479
     - 2,391 to 4,608
     - 337
     - 73
     - 51
     - 6
   * - ``test=resets,seed=4`` (random start)
     - 25,577
     - 21,068
     - 2,560 to 4,608
     - 315
     - 78
     - 49
     - 6

The workload's figures are those of the plan's table: two frames of 64 columns give 8 x 63 backpointer words per frame, 1,008 in all, and 5 x (63 - 4) reads per frame, 590 in all. Ring writes above 512 per column are beats of dropped columns, and ring reads fall short of 512 per column where a reset ended a run of reads. Frames cut by a reset are not counted. The gate-level check (``--only gatesim,macros`` at 296e191, on release 1.2's synthesis and final netlists) passed 24 of 24 items, and all 96 run logs, 12 runs on 2 netlists from 4 starts each, print counts equal to the RTL's.

Bad inputs
----------

Three scratch copies of the RTL, outside the repository, were each run through the sign-off's bench with the committed bench (``--only bench``). Each fails:

- ring slot 5 enabled in every cycle (``enable <= (i == 5) ? 1'b1 : (write_hit | read_hit)`` in ``rtl/stx_ring.sv``), every run fails; in the workload::

    BENCH FAIL workload: memory activity: ring macro knoll_stx_tb.dut.u_ring.g_slot[5].u_sram.u_macro.u_model (no slot learned yet) read at address 0 in cycle 20, no complete column is left unread (166.600 ns, cycle 20)

- the traceback's SRAM enable held one more cycle after each access (``rtl/stx_traceback.sv``), every run fails; in the workload::

    BENCH FAIL workload: memory activity: backpointer slot 0 word 0 read in cycle 5416 as step 1 of a walk from column 0, but the pass of column 0 has not written that word (45115.280 ns, cycle 5416)

- the ingress writing beats taken while ``run`` is low (``beat_valid <= keep | (take & ~run)`` in ``rtl/stx_ingress.sv``), the ``stop`` run fails::

    BENCH FAIL stop: memory activity: ring slot 0 written at address 0 in cycle 31649 with the beat of cycle 31647, which the framing rules drop (263636.170 ns, cycle 31649)

The unchanged RTL passes every run.

Mutants
-------

The mutant check ran again on the unchanged draw (``--only mutants,coverage -j 8`` at 296e191, 224 s):

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 224 s
            note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - 1.2
     - Now
   * - 0 (all)
     - ``'!queue_head.last'`` stuck at 1 in the logic of ``u_dp.operation_pass``
     - survived
     - caught by ``stop``: a frame that ends at its width is followed by a backpointer word, which a sweep never writes
   * - 12 (all)
     - ``u_ring.g_slot[5].write_hit`` stuck at 1 in the logic of ``u_ring.g_slot[5].enable``
     - survived
     - caught by ``stop``: ring slot 5 read in cycle 20 with no complete column unread
   * - 16 (all)
     - ``u_cfg_port.u_ack_sync.stage1`` never reset
     - survived
     - survived
   * - 19 (all)
     - ``u_dp.sum_index`` never reset
     - survived
     - survived
   * - 31 (all)
     - ``u_dp.gen_bank[0].gen_entry[26].value`` never reset
     - survived
     - survived
   * - 94 (control)
     - ``u_accum.beat_last`` stuck at 1 as the condition that loads ``u_accum.working_tag``
     - survived
     - survived
   * - 104 (control)
     - ``u_dp.done_valid`` never reset
     - survived
     - survived
   * - 105 (control)
     - ``'beat_first_row || beat_add[entry % 8]'`` stuck at 1 in the logic of ``u_accum.gen_working[34].entry_write``
     - survived
     - survived
   * - all drawn mutants
     - bar 26 of 30
     - 25 of 30
     - 27 of 30
   * - control logic
     - bar 14 of 20
     - 17 of 20
     - 17 of 20

Every other mutant has the same verdict as at 1.2. Both bars are met, so the row ``knoll_stx:mutants`` left ``signoff/pending``, which the sign-off asks for once nothing fails under a row. The survivors left change no port and no memory access under legal stimulus:

- 16 and 19 load inputs that either reset clears within one cycle of a reset of the specified minimum length, so they hold the reset value from the release on.
- 31 is ignored by a frame's first column and written by a complete pass before any later pass reads it.
- 94 loads ``working_total`` and ``working_tag`` on every beat instead of the last. They are read only by the copy to the final bank, which follows the column's last beat before any beat of the next column (the ingress interlock), so the copy takes the same values.
- 104 clears within one clock edge while ``rst_n`` is low, because ``lane_valid`` is reset, and every register it feeds is held in reset meanwhile.
- 105 clocks working entry 34 on beats that neither add to it nor subtract from it, when it takes ``start + 0``, its own value, so its extra loads change nothing. The sign-off's proof did not decide it.

The unreached lines
-------------------

The plan answers both places (sections Lag decision at a frame end, and Traceback and backpointer writes).

- ``rtl/stx_dp.sv`` line 425, a lag decision still waiting that a frame end turns into the flush, cannot be reached. An operation starts only when any pending request is taken, no request arises until its argmin in ``S + 67``, and every walk ends within 18 cycles, so the lag decision is always taken in the cycle it is raised. A scratch monitor over the twelve runs found every such request taken by an idle traceback after at least 499 idle cycles, no lag decision waiting, and no frame end finding a request waiting.
- ``rtl/stx_traceback.sv`` lines 105 and 123, a read that meets a backpointer write, are reached when a frame end stops a pass at index 1 or 4 of a group, where the repeated flush's reads fall on the cycle of the previous group's word. The new ``restarts_late`` case of the ``framing`` run (``model/gen_cases.py``, expected output from the reference model) cuts two frames with a frame start at beats 128 and 131 of the column after six complete ones, and reaches both lines.

Coverage rose from 98.33% of lines and 97.44% of branches to 98.54% and 97.95% (943 of 957 lines, 383 of 391 branches). The lines left are the DP's second queued column (section DP column queue), line 425, the traceback's default phase and the reset synchronizer's test-mode branch.

Bench time
----------

The sign-off's bench figure was 23.3 s for the twelve runs at 296e191 with four cores shared, under the 40 s budget. The release build gives the figure under ``make signoff`` (runs/release-1.3.rst).

What the check does not see
---------------------------

The plan lists the places where the check is weaker than the schedule: the word that a walk step reads is checked only against the words its column's pass wrote, a walk's start is not timed against the argmin, a missing pass is reported at the next quiet point, a stopped pass must leave a word only where a dropped column proves that it started, a frame cut by a reset gets no count check, and the rules that need the framing mirror rest while the bench suspends its checks after a reset in traffic. The counts of 8 words per pass, 64 cycles apart, hold at the built 8 lanes.

Release 1.3
===========

Release 1.3 is commit f54aa46. It is **signed off**: in a clean clone of that commit with an empty build, ``make signoff`` gave SIGNOFF PASS with 31 checks passed and every own check passing, and the release run on that build gave SIGNOFF PASS with 31 checks passed and nothing open. Its RTL, flow, layout and views are release 1.2's (commit d158348, runs/release-1.2.rst), byte for byte. What changed is the testbench, which now checks every SRAM's enabled cycles against the plan's schedule in every run and reaches the traceback's read that meets a backpointer write (run r22, runs/r22-memory-activity.rst). That check catches mutants 0 and 12 of the unchanged draw, so 27 of 30 drawn mutants are caught against a bar of 26, and the pending row of 1.2 is gone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.2 (d158348)
     - 1.3 (f54aa46)
   * - ``make signoff``'s sign-off run
     - SIGNOFF OPEN, 30 passed, mutants open
     - SIGNOFF PASS, 31 passed
   * - release run (``--release``)
     - SIGNOFF FAIL on the mutant bar alone, 30 passed
     - SIGNOFF PASS, 31 passed
   * - own checks
     - every one passes and refuses its bad input
     - every one passes and refuses its bad input, with reports equal to 1.2's
   * - mutants, all drawn
     - 25 of 30 (bar 26)
     - 27 of 30
   * - mutants, control logic
     - 17 of 20 (bar 14)
     - 17 of 20
   * - coverage, lines and branches
     - 98.33%, 97.44%
     - 98.54%, 97.95%

The release run::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 1049 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_column_cycles=516 bench_latency_cycles=3196 synth_cells=50181 die_area_um2=4.3856e+06
      core_area_um2=4.1124e+06 cell_area_um2=1.0311e+06 wire_length_um=4.5002e+06 power_mw=58.482 period_ns=8.33
      setup_slack_ns=0.07763 hold_slack_ns=0.053838 ...
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

What ran
--------

In a clean clone of commit f54aa46, with ``build/`` empty: ``make signoff``, then ``signoff run signoff/knoll_stx.toml --release -j 8 --out build/signoff/release``. ``make signoff`` took 1 hour 54 minutes, with a run of the CI command beside it for its first 9 minutes, and ended with status 0. The release run took 18 minutes.

The RTL did not change, so the build was compared with release 1.2's clean build file by file:

- every stage database of the base flow and of the closure ECO (``1_synth`` to ``5_2_route``, both ``6_final`` and the ECO's ``6_1_fill``), both final netlists and the hand-off views (LEF, three Liberty models, two SDCs, the netlist): 86 files equal, the synthesis netlist differing only in the checkout folder named in its source attributes;
- the ECO's extraction at each corner, equal but for its date line;
- the ECO's GDS and the views' GDS, the same by KLayout's ``strmcmp`` (which reported differences, exit status 1, for this build's base and ECO GDS);
- the sign-off's timing reports and the power of each instance (``power/instances.tsv``), equal;
- the product-rule report, which differs only in the build folder that it names, with the same database checksum;
- the own checks' reports, the power split and the clock tree report, equal but for timestamps in the kit's antenna log and the checkout folder.

The closure ECO took the same three rounds as 1.2's, and the layout picture drawn from the ECO database equals ``runs/img/release-1.2-eco.png`` byte for byte. Every layout figure of 1.2 therefore holds for 1.3: setup +0.078 ns at slow in func, hold +0.054 ns, 58.482 mW on the workload with 10.233 mW in clock buffers, skew 0.360 ns at slow, IR drop at most 0.077%, and the worst paths of runs/release-1.2.rst.

Mutants before and after
------------------------

The draw is the sign-off configuration's, unchanged (no seed given, no ``[mutants]`` setting). The verdicts of the release run equal those of r22's run, and differ from 1.2's release build in two mutants only:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - 1.2
     - 1.3
   * - 0 (all)
     - ``'!queue_head.last'`` stuck at 1 in the logic of ``u_dp.operation_pass``
     - survived
     - caught by ``stop``
   * - 12 (all)
     - ``u_ring.g_slot[5].write_hit`` stuck at 1 in the logic of ``u_ring.g_slot[5].enable``
     - survived
     - caught by ``stop``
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

Mutant 0 turns a frame-end sweep into group 0 of a pass, whose backpointer word follows a frame that ended at its width::

    BENCH FAIL stop: memory activity: column 19 (position 7 of a frame of 8) ends its frame at its width, yet a pass wrote 1 backpointer words after it (239395.870 ns, cycle 28739)

Mutant 12 reads ring slot 5 from the first cycle after reset::

    BENCH FAIL stop: memory activity: ring macro knoll_stx_tb.dut.u_ring.g_slot[5].u_sram.u_macro (no slot learned yet) read at address 0 in cycle 20, no complete column is left unread (166.600 ns, cycle 20)

Why no legal stimulus shows each survivor left is in runs/r22-memory-activity.rst, section Mutants.

The activity check
------------------

Every run prints its counts. In the release build they equal those of r22 on the RTL, and the gate-level runs of both netlists print the same. In the workload each ring slot takes 8,192 writes and 8,192 reads, 16 columns of 512, and the backpointer macro 1,008 writes and 590 reads, the plan's 8 x 63 and 5 x 59 for each of its two frames of 64 columns. The table of every run, and the failing lines of the three bad inputs (ring slot 5 enabled in idle cycles, the traceback's enable held one more cycle, the ingress writing beats taken while ``run`` is low), are in runs/r22-memory-activity.rst. The first of them fails every run, starting::

    BENCH FAIL workload: memory activity: ring macro knoll_stx_tb.dut.u_ring.g_slot[5].u_sram.u_macro.u_model (no slot learned yet) read at address 0 in cycle 20, no complete column is left unread (166.600 ns, cycle 20)

The twelve runs took 23.3 s together under ``make signoff`` (1.2: 19.4 s), within the bench's 40 s. The sign-off's bench figure, which also counts building the bench while the other checks share the machine, was 46.7 s in ``make signoff``'s run and 59 s in the release run (1.2: 29.1 s).

The unreached lines
-------------------

- ``rtl/stx_dp.sv`` line 425, the lag decision that a frame end would turn into the flush, cannot be reached: the plan argues it (section Lag decision at a frame end), and a scratch monitor over the twelve runs found every lag request taken in the cycle it was raised.
- ``rtl/stx_traceback.sv`` lines 105 and 123, a traceback read that meets a backpointer write, are reached by the new ``restarts_late`` case of the ``framing`` run (section Traceback and backpointer writes), which the coverage report no longer lists.

What is open or not done
------------------------

Nothing is open in the sign-off. Six mutants of the draw survive within both bars, each with its reason. The activity check is weaker than the schedule where the plan says (section Memory activity check): a walk's words are checked against the words its column's pass wrote and not against the disparity followed, a stopped pass must leave a word only where a dropped column proves that it started, and frames cut by a reset get no count check. The checker could not be bound from the testbench, because the sign-off's design check refuses a bind, so it sits in the macros' model, which wraps the kit's behavioural core. The items noted at release 1.2 are unchanged: the register crossing's ``sg13g2_buf_1``, the gated trees' ``sg13g2_buf_8`` leaves, the 73 free-running leaf clusters under 4 sinks, and the STA-0361 and DRT-0053 messages were not worked on, since the layout of 1.3 is 1.2's.

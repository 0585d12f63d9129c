r27: release 1.4 from an empty build
====================================

Why
---

Release 1.4 (commit 40fda39) was built in three steps, each restarting from a kept stage (runs/release-1.4.rst, What ran), so no run had shown that its commit rebuilds its layout. This run builds it once more from nothing.

What ran
--------

A clean clone of commit 77c5a8c, whose flow, constraints, RTL and sign-off configuration equal 40fda39's (the commits between change comments and records only), with ``build/`` linked to an empty folder, ran one ``make signoff`` at the flow's pinned thread counts: synthesis and finishing at four threads, placement to global routing at four, detailed routing and the closure ECO at eight. It started at 04:59 and ended at 07:29 with exit status 0, about two and a half hours, beside other runs. The release run then ran on that build from a clone of the same commit beside the project, so that the lock is found.

Result
------

The empty build gives release 1.4's layout. Every stage's database equals that of 1.4's build byte for byte, from synthesis (``1_synth.odb``) through the flow's route and finishing (``5_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``) to the closure ECO's final database, DEF and netlist (``eco/6_final.odb``, ``eco/6_final.def``, ``eco/6_final.v``). Only these files differ:

.. list-table::
   :header-rows: 1

   * - File
     - Difference
   * - ``1_1_yosys_canonicalize.rtlil``, ``1_2_yosys.v``, ``mem.json``
     - the source path in the ``src`` attributes, which names the clone's folder
   * - every SPEF of the flow and the ECO
     - the ``*DATE`` line alone
   * - ``6_final.gds``, ``6_1_merged.gds`` (base and ECO)
     - the dates in the library and structure headers alone; with those masked, the records are equal (a scratch comparison, which also found a one-bit change in a copy)
   * - ``eco/6_eco_round3*.spef``
     - present only in 1.4's build, left by an ECO run of its first step, which went on to a further round and stopped there with RSZ-0074; the ECO of the later steps ended after its second round and read none of them

So the restarts of 1.4's build left nothing that changed the result. The closure ECO, run whole from the flow's database with the scripts of 40fda39, ends in the database that step 3 made by running the tree, marker and finishing steps of those scripts again from the closure's database of step 2.

The build's own sign-off run gave SIGNOFF PASS with 30 checks passed (``lock`` was not applicable there, since the clone lay where no locked copies are), ``rebuilt`` among them, so the views it wrote equal those committed under ``views/`` (6 of 6), and ``record`` passed (17 of 17 figures within 2% of ``runs/signoff.csv``). The own checks gave the same verdicts and counts as on 1.4's build, line for line, each with its bad input refused, and ``make power-split`` and ``make clock-tree-report`` gave the same tables (the power split's header names the sign-off folder it read).

The release run, ``signoff run signoff/knoll_stx.toml --release -j 4``, on that build from a clone of 77c5a8c at ``/work``'s level::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        39 of 39 items passed, 488 s
    PASS  power        4 of 4 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 1999 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=58.047 period_ns=8.33 setup_slack_ns=0.61593 hold_slack_ns=0.052981 ...
    SIGNOFF PASS knoll_stx: 31 passed; not applicable: frozen, levels, faults

Its figures are those of 1.4's release run.

Not checked
-----------

The sign-off's own files (``build/signoff``) were compared through its verdicts and figures, not byte for byte.

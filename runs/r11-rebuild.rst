r11 rebuild from a clean checkout at placement density 0.50
===========================================================

The global route of the frozen netlist overflowed in r10. Its placement had packed the logic into about 1,500 um in the middle of the band, at up to 90% of the area in 20 um bins, while the band's two outer thirds stayed empty. The placer reported that it could not reach its own routability target (weighted congestion 1.14 at a target density of 0.63). The overflow sat where the traffic to the outer ring slots leaves that cluster.

Three placements were tried from the r10 floorplan at 4 threads, each through the clock tree and global route:

.. list-table::
   :header-rows: 1

   * - Density
     - Placer's weighted congestion
     - Setup after placement repair
     - Global route
   * - 0.60 (r10)
     - 1.14
     - -0.03 ns
     - 18 overflows after 100 extra iterations
   * - 0.55
     - 1.15
     - -0.02 ns
     - still overflowing at extra iteration 27, stopped
   * - 0.50
     - 1.18
     - -0.00 ns
     - no overflow after 11 extra iterations, 12 minutes
   * - 0.45
     - 1.24
     - -0.46 ns
     - stopped in the clock tree step

The flow now places at 0.50 (commit e1e9586). The same commit lets the clock tree start from the post-placement timing repair (3_6), which the stock flow computes and then leaves unread, and pins the thread counts: placement through global route at 4, the rest at 8.

.. image:: img/r11-route.png

``make signoff FLOW_CORES=8 PLACE_CORES=4 JOBS=6`` then ran in a fresh clone of commit 341455f with an empty ``build/``. Every stage up to global route wrote the same database as the trial at 0.50 (the same SHA-1 from synthesis to the clock tree, and the same global-route log line for line). Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 2 min
     - 39,403 cells before buffers and ties, as at the freeze
   * - placement and repair
     - 8 min
     - setup -0.00 ns, hold -0.01 ns (placement estimate)
   * - clock tree and repair
     - 2.5 min
     - setup +0.005 ns after repair, hold +0.050 ns
   * - global route, repair, antennas
     - 12 min
     - no overflow, 32.18% of the capacity used, setup +0.024 ns after repair, 67 diodes, no antenna left
   * - detailed route
     - 136 min
     - 3 markers on one net, ``_11505_``, over the backpointer macro: two Metal4 shorts with VSS at x 1,304 um and one Metal5 spacing to a reserved-track obstruction
   * - finish and GDS
     - 5 min
     - GDS written

From the global route::

    Metal3          589437        288639           48.97%             0 /  0 /  0
    Metal4          672659        133990           19.92%             0 /  0 /  0
    Metal5          436452        125973           28.86%             0 /  0 /  0
    Total          2138632        688239           32.18%             0 /  0 /  0

Sign-off on the flow's own routed database, before any ECO (``signoff run signoff/knoll_stx.toml -D variant=base``, every check but mutants and record, 8 jobs)::

    FAIL  slack        32 of 39 items passed, 274 s
            fail setup/func/slow_1p08V_125C: -1.3571 ns (at least 0), u_dp.done_valid$_DFF_PN0_/Q to u_dp.gen_bank[0].gen_entry[60].value[3]$_DFF_PN0_/D; 436 of 19242 endpoints miss, by 103.5 ns in all
            fail hold/func/slow_1p08V_125C: -0.12663 ns (at least 0), u_ring.g_pair[3].data[61]$_DFF_P_/Q to u_ring.g_slot[7].u_sram.u_macro/A_DIN[61]; 8 of 17318 endpoints miss, by 0.4463 ns in all
    OPEN  antenna      0 of 1 items passed, 308 s
    OPEN  clocks       14 of 16 items passed, 473 s
    OPEN  routing      4 of 7 items passed, 1050 s
    FAIL  lvs          10 of 11 items passed, 1503 s
            fail shorts: 1 shorts: VSS [fanout30248/VSS (3437.76, 300.51)] with _11505_ [_47589_/Y (1333.20, 353.43)]

Setup and hold were met at global route, and the detailed routes lost them. The worst path ends in DP state entries 56 to 62 of bank 0, whose select net (``_49252_``) slews 2.67 ns against 2.51 ns after the router took it far around. Seven clock nets run over twice their pins' half perimeter (the worst 1,529 um for 416 um), and 132 nets break the antenna ratio, since the detailed router's antenna repair stays off. The capacitance misses are 51 outputs at the slow corner up to 382.5 fF against 300 fF. Passed as before: lock, design, bench, coverage, gatesim (20 of 20), size, structure, equiv, rtl, crossings, placement, macros, grid, power (75.6 mW on the workload), IR drop (0.13%), corners, constrained, exceptions, sdc, goals, and DRC of the kit's main rule sets (1,634 s, extra sets off, density not checked). The run placed 57,100 cells.

The ECO step of ``make signoff`` (``flow/eco_closure.tcl``, 8 threads) took this database and the sign-off's parasitics. Its first round inserted 249 diodes on the 132 antenna nets, 97 buffers for 123 capacitance and 30 slew misses, resized 37 cells for setup (WNS from -1.357 ns to +0.050 ns on the sign-off's parasitics) and added 233 hold buffers, then rerouted 1,851 nets. Its detailed route went from 7,315 markers to 43 and back to 109 in 18 passes (45 minutes). The 19th pass then ran on one thread for 63 minutes before it went on, and stalled again at 95 markers. The run was stopped there after 2 hours in the ECO, so the ECO's second round, its database and the sign-off on it were not reached.

So ``make signoff`` now rebuilds the layout from a clean checkout to GDS without overflow, but its ECO step does not end in the time a session has, and the rebuilt layout is not signed off. The layout that the configuration judges stays the ECO of r07 on the base of r04. The next step is a bounded ECO route (a limit on the router's iterations and a second round on the leftovers), or fewer rerouted nets in one round, since the first round's setup repair needed only 37 resized cells and most of the rerouted nets came from the hold buffers and the diodes.

Not run on the rebuilt layout: mutants (RTL only, unchanged at 25 of 30), the record, the project's own checks and the hand-off views.

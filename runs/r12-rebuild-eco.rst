r12 backpointer macro at the band's west end, rebuild and closure ECO
=====================================================================

Why
---

After the detailed route of r11, 111 nets ran over twice their pins' half perimeter and at least 300 um (``flow`` analysis of ``6_final.odb``, wire length against the pins' box). Nearly all of them had pins on both sides of the backpointer macro, which stood under the west inner ring slot (x 834.7 to 1,619.2 um, y 491.4 to 555.8 um), in the middle of the DP state banks: the global router had already taken them around the macro's ends, since only a few Metal4 gaps between the macro's supply pins and TopMetal1 cross it. The worst setup path of r11 (-1.357 ns) ran through such nets, and seven clock nets were detoured the same way.

The floorplan generator now places the macro in the middle of the band under the west outer slot (x 10.1 to 794.6 um), where only the decision and traceback logic sit (commit 459414c). The channels are 269.7 um north and south, the floorplan check passes, and the starting utilization is 51.77%.

Rebuild
-------

``make finish`` in a clone with that floorplan, 4 threads for every stage (``PLACE_CORES=4 FLOW_CORES=4``, now the defaults):

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 (macro under the inner slot)
     - r12 (macro under the outer slot)
   * - global route
     - no overflow, 32.18% of capacity, 6.35 m, setup +0.024 ns after repair, 55 slew and 55 capacitance misses before it
     - no overflow, 29.14% of capacity, 5.81 m, setup -0.002 ns after repair, 3 slew and 15 capacitance misses before it
   * - detailed route
     - 136 min at 8 threads, 3 markers, 4.97 m
     - 55 min at 4 threads, 1 marker (a Metal5 short against a reserved-track obstruction at 266.3, 221.7 um), 4.56 m
   * - nets over twice their half perimeter
     - 111
     - 1 (a clock delay net, 548 um for 237 um)
   * - sign-off timing, no ECO
     - setup -1.357 ns, hold -0.127 ns
     - setup -0.145 ns (16 endpoints), hold -0.086 ns (ring slot 3 address), clock-pin slew passes

.. image:: img/r12-eco.png

Closure ECO
-----------

Four ECO runs on that base, each with the sign-off's parasitics of the base for its first round, 8 threads:

1. Two rounds as in r11, with unchanged cells locked and the route bounded at 16 passes (commit bbbde1f): the routes closed with no marker in each round, but the sign-off found setup at -1.173 ns. ``repair_design`` had counted antenna diodes as fanout (the stock Liberty gives their pin the library's default fanout load of 1) and split the loads of 25 diode nets into ``fanout*`` buffers whose new nets it could only time by wire load: a ``sg13g2_buf_1`` drove 247 fF. The sign-off counts diodes as capacitance only. The kit copy now gives the diode pin a fanout load of 0 (commit 8a8dcdb).
2. Rounds until the session's own extraction, scaled per corner as the sign-off scales its own, shows no miss, antenna or marker, at most four (commit 8a8dcdb): round 1 rerouted 437 nets (115 hold buffers, 31 buffers, 12 resized cells, diodes on 118 nets), then 14, 4 and 0 nets; each route ended with no marker. The sign-off of that layout (``-D variant=eco``): setup and hold met in both modes at every corner, antennas clean, clock-pin slew within its limit, but 8,002 Metal2, 1,471 Metal3 and 371 Metal4 minimum-area violations, since ``extract_parasitics`` in the ECO's own session dropped the router's patches before the database was written, and 7 Metal2 spacings on one net. One traceback address pin still slewed 0.652 ns against 0.595 ns behind a hold delay cell, and slot 0's ``A_DOUT[21]`` drove 65.27 fF against 64 fF.
3. With buffers for those two kinds of pin (commit 975b16c): stopped in its first round when the cause of the minimum-area violations was found.
4. With the extraction of each round in a session of its own (``flow/eco_extract.tcl``), which keeps the router's patches in the ECO's database (commit f13ba60): in round 1, one buffer behind the delay cell, nine buffers at SRAM outputs, 268 diodes on 118 nets, 31 buffers, 12 resized cells and 115 hold buffers, 449 nets rerouted, 2,545 markers to none in 5 passes; the session's extraction then read setup -0.066 ns, hold +0.046 ns, one capacitance violator and 11 antenna nets. Round 2 (one more SRAM output buffer, 19 diodes, 19 nets) and round 3 (2 diodes, 4 nets) each routed to no marker, and after round 3 the extraction read setup +0.043 ns, hold +0.046 ns, no slew or capacitance violator, no antenna and no marker, so the ECO ended there (``FLW-0978 Closure ECO ends with 0 timing misses, 0 router markers``). This is the ECO of ``make eco`` at commit f13ba60, flow variant ``eco2`` in the clone.

Whole sign-off on the layout of ECO 4
-------------------------------------

``signoff run signoff/knoll_stx.toml -D variant=eco2 -j 8 --record`` (34 minutes), with the pending list of ECO 2's run below::

    PASS  slack        39 of 39 items passed, 262 s
    PASS  antenna      1 of 1 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 604 s
    FAIL  electrical   19 of 20 items passed, 254 s
            fail pending/*: nothing fails under the pending row knoll_stx:electrical:*: remove the row
    FAIL  routing      6 of 7 items passed, 880 s
            fail pending/*: nothing fails under the pending row knoll_stx:routing:*: remove the row
    PASS  ir           2 of 2 items passed, 968 s
    OPEN  mutants      1 of 2 items passed, 1833 s
    PASS  lvs          11 of 11 items passed, 1848 s
    FAIL  drc          3 of 4 items passed, 2015 s
            fail pending/rule/M2.b: nothing fails under the pending row knoll_stx:drc:rule/M2.b: remove the row
    SIGNOFF FAIL knoll_stx (not signed off): 25 passed; failed: routing, drc, electrical; open: mutants

The three failures are pending rows with nothing under them, and they are removed, so every check of the configuration but mutants passes on this layout. Setup +0.043 ns (func, slow), hold +0.046 ns (fast; +0.104 ns at slow), scan shift +0.204 ns setup; clock-pin slew 132.6 ps against 150 ps, port skew 0.466 ns against 0.5 ns; no router violation, no DRC marker in the kit's main rule sets, LVS clean; IR drop 0.09% on each rail; 74.7 mW on the workload; 57,265 placed cells, 58.0% of the core, 4.56 m of wire. ``runs/signoff.csv`` holds this run's figures.

``make check-rules`` on the same database: padding intact on all 12,275 pin-dense cells, no signal shape on a reserved Metal5 track, nothing on TopMetal2, and 3,254 shapes of clock nets above the leaf level below Metal4 beyond a pin's via stack. The same report restricted to the 432 trunk nets that drive no clock gate (a copy of the script that skips nets driving clock gates, not committed) counts 631 of them; the rest lie on nets that drive clock gates, which the global router takes for leaf nets and routes on the signal layers.

``make -k own-checks ECO_VARIANT=eco2`` on the same layout: every check and every bad-input case passed but the product-rule report (item c above). Cell count: 57,265 placed cells without fill (39,541 logic, 12,614 buffers, 1,923 delay cells, 2,832 ties, 355 diodes) and 9 macros. Four-state reset: no control output unknown after reset. Scan shift: 9 chains, 1,223 shift cycles, patterns seen at ``scan_out``. Clock tree (``clk``, 9,011 sinks, both modes alike)::

    slow     insertion 2.907 to 3.513 ns, skew 0.606 ns, 9 macro clock pins 3.036 to 3.438 ns
    typical  insertion 1.961 to 2.326 ns, skew 0.365 ns
    fast     insertion 1.415 to 1.721 ns, skew 0.307 ns
    cfg_clk  76 sinks, skew 0.022 to 0.027 ns

Not run on this layout: the hand-off views. The base and the ECO ran stage by stage in a clone with the committed settings, not as one ``make signoff``; in round 2 the ECO asked for the SRAM output buffer name ``capbuf_0`` again, which round 1 had already asked for. ``insert_buffer`` appends a number of its own to each name, so the two instances differ (``capbuf_031390`` and ``capbuf_031514`` in the same ECO of r13).

Whole sign-off on the layout of ECO 2
-------------------------------------

``signoff run signoff/knoll_stx.toml -D variant=eco -j 6 --record`` (44 minutes)::

    PASS  slack        39 of 39 items passed, 430 s
    OPEN  electrical   15 of 19 items passed, 424 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_traceback.u_sram.u_macro/A_ADDR[3] 0.6519 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring.g_slot[0].u_sram.u_macro/A_DOUT[21] 65.27 fF (at most 64)
    FAIL  antenna      1 of 2 items passed, 454 s
            fail pending/nets: nothing fails under the pending row knoll_stx:antenna:nets: remove the row
    FAIL  clocks       16 of 17 items passed, 1011 s
            fail pending/slew/*: nothing fails under the pending row knoll_stx:clocks:slew/*: remove the row
    OPEN  routing      5 of 9 items passed, 1208 s
            fail rules/Metal_Spacing/Metal2: 7 ... _12244_ at 1825.440 942.668 um ...
            fail rules/Min_Area/Metal2: 8002 ...
            fail rules/Min_Area/Metal3: 1471 ...
            fail rules/Min_Area/Metal4: 371 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    PASS  ir           2 of 2 items passed, 1834 s
    PASS  gatesim      20 of 20 items passed, 1844 s
    PASS  lvs          11 of 11 items passed, 2079 s
    FAIL  drc          3 of 4 items passed, 2106 s
            fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1825.35, 942.67) in knoll_stx, (2018.54, 288.74) in knoll_stx, (2018.50, 288.76) in knoll_stx
    OPEN  mutants      1 of 2 items passed, 2374 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL knoll_stx (not signed off): 23 passed; failed: antenna, drc, clocks; open: mutants, routing, electrical

Setup +0.062 ns (func, slow), hold +0.047 ns (fast; +0.106 ns at slow), scan shift +0.211 ns setup; clock-pin slew 132.6 ps against 150 ps, port skew 0.464 ns against 0.5 ns at slow; IR drop 0.09% on each rail; 74.7 mW on the workload; 57,255 placed cells, 58.0% utilization of the core, 4.56 m of wire. The antenna and clock-slew rows of ``signoff/pending`` were removed after this run, since nothing failed under them, and the electrical, routing and M2.b rows were written with its figures; ECO 4 then cleared all three. The spacing sites were not inspected in the layout.

``make check-rules`` on the same database: 3,276 clock shapes below Metal4 beyond a pin's via stack (9,040 in r07), 635 of them on trunk nets that drive no clock gate, and no shape on a reserved Metal5 track (3 in r07).

The ECO of r11's base with the bounded route (commit bbbde1f, 8 threads) was also run: round 1 rerouted 852 nets (1,851 before the cells were locked) and went from 4,676 to 27 markers in 16 passes; round 2 rerouted 55 nets and ended its 16 passes at 50 markers. It was stopped in its pass on the markers' nets, to free the cores for this floorplan, so that database was not finished.

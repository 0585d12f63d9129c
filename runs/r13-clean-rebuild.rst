r13 clean rebuild with diodes at SRAM inputs
============================================

Why
---

Two questions were open after r12. Its base and ECO had run stage by stage in a clone, so it was not known that ``make signoff`` from a clean checkout rebuilds the same layout, and the hand-off views had not been made from it. Then the kit's antenna deck, with the protection of each metal layer counted on its own, found 22 markers at two gates inside ring slot 0's SRAM on the GDS of r12, although the sign-off's antenna check passed it:

.. list-table::
   :header-rows: 1

   * - SRAM input
     - Net
     - Layered deck on the GDS
     - ``check_antennas`` (Metal2)
   * - slot 0 ``A_ADDR[6]``
     - ``net26322``
     - 236.4 (Metal2)
     - 180.6
   * - slot 0 ``A_DIN[18]``
     - ``net24790``
     - 200.8
     - below the limit

The difference is the SRAM's own metal between its pin and its gates. The macro's LEF gives it for each input as ``ANTENNAPARTIALMETALAREA`` over ``ANTENNAGATEAREA`` (54.5 on Metal2 for ``A_ADDR[6]``). ``check_antennas`` does not add it to the routed metal, and the sign-off's antenna check passed both inputs. The GDS deck sees the macro's metal, so it counts it.

Fix
---

The closure ECO (commit 00b9846) now reads each SRAM input's internal ratio from the macro LEF, adds it to the cumulative ratio that ``check_antennas -verbose`` reports per layer, and places a ``sg13g2_antennanp`` under each input whose sum is within 10% of the limit (``macrodiode_N``, legalized with the other cells locked). Its rounds also go on while such an input is left. ``make check-antennas`` runs the kit's deck with every layer's protection counted on its own (``scripts/check_antennas.py``), and fails on any marker. Its bad input, one gate under a 100 um2 Metal2 plate, is refused with ``FAIL: Ant.b_Metal2 ... ratio 772.2``.

Clean rebuild
-------------

``make signoff JOBS=8`` in a fresh clone of commit 00b9846, with ``build/`` empty, 4 threads for each flow stage and 8 for the ECO. The flow reached GDS in 48 minutes, the ECO took 32 and the sign-off run 16, and the views took 3 minutes more. The base is the layout of r12 again: global route gives the same wire length (5,813,481 um), and the product-rule report on the routed ECO counts the same 3,254 low trunk shapes.

The ECO's rounds::

    [INFO FLW-0988] Diode macrodiode_0 on net26322 at u_ring.g_slot\[0\].u_sram.u_macro/A_ADDR[6].
    [INFO FLW-0988] Diode macrodiode_1 on net24790 at u_ring.g_slot\[0\].u_sram.u_macro/A_DIN[18].
    [INFO FLW-0988] Diode macrodiode_2 on net24577 at u_ring.g_slot\[7\].u_sram.u_macro/A_DIN[1].
    [INFO FLW-0970] Round 1 reroutes 452 nets.
    [INFO FLW-0979] 6_eco_round1: setup -0.069 ns, hold 0.045 ns, 0 slew and 1 capacitance violators.
    [INFO FLW-0985] u_ring.g_slot\[4\].u_sram.u_macro/A_DIN[29]: cumulative ratio 732.5 on Metal3 with the macro's own metal, against 200.00.
    [INFO FLW-0977] After round 1: 2 timing misses, 8 antenna nets, 1 SRAM inputs near the antenna limit, 4 router markers.
    [INFO FLW-0979] 6_eco_round2: setup 0.051 ns, hold 0.045 ns, 0 slew and 0 capacitance violators.
    [INFO FLW-0977] After round 2: 0 timing misses, 1 antenna nets, 0 SRAM inputs near the antenna limit, 4 router markers.
    [INFO FLW-0977] After round 3: 0 timing misses, 0 antenna nets, 0 SRAM inputs near the antenna limit, 4 router markers.
    [INFO FLW-0978] Closure ECO ends with 0 timing misses, 0 SRAM inputs near the antenna limit, 4 router markers.

Round 1 also placed 268 diodes on 118 nets, one buffer behind a delay cell at a traceback address pin, nine SRAM output buffers, 31 buffers for slew and capacitance and 115 hold buffers, and round 2 one more SRAM output buffer (``capbuf_031514``, where round 1 had made ``capbuf_031390``: ``insert_buffer`` numbers each name, so a name asked for again does not repeat). The input of slot 4 flagged after round 1 was cleared by the 17 diodes of round 2. The four router markers are Metal4 shorts of ``net24577`` against supply pins inside slot 6's outline at its north edge (y 221.14 to 221.58 um, x 2,649.1 and 2,789.7 um). They stayed through every round, so the ECO used all four. That net's wires in the written database have no shape there, and the sign-off's router check, run afresh on the same database, finds no marker. The markers were not traced further.

Whole sign-off
--------------

``signoff run signoff/knoll_stx.toml -j 8`` on the ECO's layout, both modes, slow, typical and fast corners::

    PASS  electrical   19 of 19 items passed, 151 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  antenna      1 of 1 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 308 s
    PASS  routing      6 of 6 items passed, 462 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  lvs          11 of 11 items passed, 942 s
    OPEN  mutants      1 of 2 items passed, 949 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 957 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN knoll_stx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (stage by stage)
     - r13 (``make signoff``)
   * - setup, func, slow
     - +0.043 ns
     - +0.051 ns
   * - hold, fast (slow)
     - +0.046 ns (+0.104 ns)
     - +0.045 ns (+0.103 ns)
   * - scan shift setup, slow
     - +0.204 ns
     - +0.211 ns
   * - port skew, clock-pin slew
     - 0.466 ns, 132.6 ps
     - 0.468 ns, 132.6 ps
   * - wire, vias
     - 4.56 m
     - 4.56 m, 437,996 vias
   * - IR drop, power
     - 0.09%, 74.7 mW
     - 0.09%, 74.7 mW
   * - placed cells, utilization
     - 57,265, 58.0%
     - 57,265, 58.0%
   * - layered antenna deck
     - 22 markers at 2 gates
     - 0 markers

``runs/signoff.csv`` was renewed from this layout with ``signoff run signoff/knoll_stx.toml --only slack,routing,power --record``.

.. image:: img/r13-eco.png

Own checks and views
--------------------

``make signoff`` stopped its own checks at the first failure, the product-rule report, so the rest did not run in that call. The Makefile now runs them with ``make -k`` (commit 3948afa), and ``make -k own-checks`` ran them all on the same layout. The cell count, the four-state reset check, the clock tree report and the scan shift pass, and each bad-input case is refused. Scan shift: 9 chains, 1,223 shift cycles. Clock tree, ``clk``, 9,011 sinks, both modes alike::

    slow     insertion 2.907 to 3.513 ns, skew 0.606 ns, 9 macro clock pins 3.036 to 3.438 ns
    typical  insertion 1.961 to 2.326 ns, skew 0.365 ns
    fast     insertion 1.415 to 1.721 ns, skew 0.307 ns
    cfg_clk  76 sinks, skew 0.022 to 0.027 ns

The product-rule report keeps item c open, and it now breaks the figure down::

    item c: 1719 clock nets above the leaf level of 3439 (0 loads outside the tree), 1719 routed, 17606 shapes below Metal4 (largest 194.25 um off a pin), 3254 beyond a pin's via stack
    item c: of the shapes beyond a pin's via stack, 2384 at 1 to 5 um, 721 at 5 to 10 um, 138 at 10 to 50 um, 11 beyond 50 um off the nearest pin; 545 on 102 nets that drive clock-gate clock pins, 2709 on 878 other nets

Most of these shapes are the detailed router's jogs on Metal2 and Metal3 next to a buffer's pins. Nets that drive clock-gate clock pins are routed as leaf nets, since the global router takes a gate's clock pin for a register clock pin. Some global guides of other trunk nets also lie on Metal3 (``delaynet_144_clk`` has a 94 um Metal3 guide in r12).

The kit's antenna deck with each layer's protection counted on its own ran on the ECO's GDS in 19 minutes on one thread and found no marker, where it had found 22 at two SRAM inputs on the GDS of r12::

    antenna rules by layer on .../eco/6_final.gds (knoll_stx): 31 rules, 0 markers at 0 gates
    antenna check passed

``make views`` wrote the GDS, the LEF abstract (728 reserved Metal5 tracks left open, nothing on TopMetal2), a Liberty model for each corner in a session of its own (``cfg_ack`` clock-to-output, first table entry: 1.189 ns slow, 0.748 ns typical, 0.499 ns fast), the netlist, the SPEF of each corner and the SDC of each mode under ``build/views/``.

Open
----

The mutant bar (25 of 30 against 26) and item c of the product-rule report stay in ``signoff/pending``. The ECO's four router markers were not explained. The mutant survivors' proofs were not decided.

r17 diodes beside gates near their antenna limit
================================================

Why
---

On the layout of r16 the kit's antenna deck with each layer's protection counted on its own (``make check-antennas``) found 4 gates over the limit of 200, at 200.6 (the input of ``place21740``) and 203.3 (``_41992_/A1``), while the sign-off's antenna check passed. ``check_antennas -verbose`` on the same database read them at 199.85 and 199.82 on Metal3 and Metal4, and 18 gates in all above 95% of their limit: the flow's antenna repair stops just under the limit. The closure ECO's ``repair_antennas -ratio_margin 20`` did not take these gates up, and neither did a trial that ran that repair once more before the ECO's exit check (after round 2 it inserted nothing).

Change
------

The closure ECO (commit 064abda) reads every gate's cumulative ratio from ``check_antennas``' verbose report, puts a diode beside each cell input whose ratio lies within 10% of its limit (those over it are left to ``repair_antennas``), and runs another round while any such gate is left. The SRAM inputs are judged from the same report as before.

Run
---

The layout of r16 was taken again from its routed base layout in the same build (the base is byte for byte that of a clean build, as release 1.0's rebuild showed): the sign-off's extraction of the base, ``make eco`` with commit 064abda's ECO, the extraction of its layout, ``make views``, the whole sign-off with ``--record`` and ``make -k own-checks``. This is not a ``make signoff`` from a clean checkout.

- Closure ECO: 3 rounds. Round 1 put 56 diodes beside gates and 3 at SRAM inputs and rerouted 367 nets; round 2 put 5 more and rerouted 30; round 3 rerouted 3. Setup +0.082 ns and hold +0.050 ns by its extraction, no slew or capacitance violator, no antenna net, no gate within 10% of its limit, no marker.
- Tree step: 1 net above the leaf level (``u_dp.gen_bank[0].gen_entry[15].entry_clk``, 3 shapes) routed again on Metal4 and Metal5, none left below Metal4, no marker.

The sign-off (``--record``)::

    PASS  rebuilt      6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs, drc, electrical, slack, antenna, clocks, ir, power, gatesim
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN knoll_stx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The own checks all passed, and each refused its bad input::

    antenna rules by layer on .../eco/6_final.gds (knoll_stx): 31 rules, 0 markers at 0 gates
    antenna check passed
    product rule check passed
    scan shift check passed: 9 chains, 1223 shift cycles
    reset X check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.0)
     - r17
   * - setup, func, slow (ns)
     - +0.055
     - +0.082
   * - setup, shift, slow (ns)
     - +0.117
     - +0.425
   * - hold, fast (ns)
     - +0.050
     - +0.050
   * - layered antenna deck
     - 4 gates over 200
     - none
   * - item c of the product rules
     - 0
     - 0
   * - cells as placed
     - 56,265
     - 56,327
   * - clock-pin slew, typical (ps)
     - 65.3
     - 68.1
   * - power (mW), IR drop
     - 71.1, 0.095%
     - 71.1, 0.095%
   * - wire (m), vias
     - 4.54, 435,586
     - 4.54, 435,737

.. image:: img/r17-eco.png

Still open
----------

- The mutant bar, 25 of 30 against 26 (``signoff/pending``).
- A ``make signoff`` from a clean checkout of the commit that carries r17's views, which this record stands in for.

r29: a metal-only ECO tried on release 1.5
==========================================

Why
---

The spares exist for changes that keep the base layers. This run tries the metal-only ECO stage (``make eco-metal``, ``flow/eco_metal.tcl``) once, on a scratch copy of release 1.5's final database, with a change of two gates, and judges it with the sign-off's ``frozen`` check. The change keeps the function, and none of this is released.

The change
----------

The inverter ``_75768_`` reads ``height_threshold[1]``, a register field of the height stage, and island ``i028`` lies 74 um from it. The patch (``r29-metal-eco/try.patch``) puts the island's ``nand2`` and inverter in front of it, with the island's tie-high on the nand's second input, so that ``_75768_`` sees ``height_threshold[1]`` through ``nand(x, 1)`` and an inverter::

    output spare_i028_hi0 L_HI eco_one
    connect spare_i028_nand0 A height_threshold[1]
    connect spare_i028_nand0 B eco_one
    output spare_i028_nand0 Y eco_threshold_1_n
    connect spare_i028_inv0 A eco_threshold_1_n
    output spare_i028_inv0 Y eco_threshold_1
    move-load _75768_ A eco_threshold_1
    reroute _04202_

The stage ran in a scratch clone, at four threads, with ``METAL_FROM`` pointing at the release build's closure ECO results and the variant ``metal15``. The sign-off ran with ``r29-metal-eco/knoll_stx_metal.toml``, which includes the locked limits and freezes the base layers, placement, clock tree, ports, pins, outline, logic and netlist, and the layers from Via4 up, against the release's database (``frozen.start``), with the island's spares and ``_75768_`` excepted.

Results
-------

The first try, without the ``reroute`` line, routed the six changed nets with two Metal2 shorts left between ``eco_one`` and the held net ``_04202_``, at the tie-high's output pin (x = 2,196 um, y = 373 um): the flow had routed ``_04202_`` over that pin while it was open. Its ``frozen`` check passed 16 of 16 items. The stage gained the ``reroute`` word, which routes a named net again with the changed nets, and the second try ran with ``reroute _04202_``::

    [INFO FLW-1000] Patch .../eco.patch: 8 changes, 7 nets changed.
    [INFO FLW-1012] 58058 routed nets held while 7 nets are routed: eco_one spare_i028_lo1_net {height_threshold\[1\]} eco_threshold_1_n spare_i028_lo2_net eco_threshold_1 _04202_
    [INFO FLW-1013] Metal-only ECO: 7 nets routed, 1 of them named by reroute, 0 router markers, 0 nets over the antenna ratio limit, 58058 other routed nets unchanged.

The detailed router ended with 0 violations (3 after its first pass), on 279 um of new wire and 47 vias on Metal2 and Metal3. The stage, the final report and the GDS took 7.5 minutes. The sign-off, ``--only frozen,routing,antenna`` with its own ``--out``::

    PASS  antenna      1 of 1 items passed, 104 s
    PASS  frozen       16 of 16 items passed, 172 s
            note: netlist: frozen.except allows 4 changes
    PASS  routing      6 of 6 items passed, 381 s

Every frozen item had 0 changes: base layers, placement, clock tree, ports, pins, outline, logic, netlist and the layers from Via4 to TopMetal2. Its figures give 0 cells removed, resized or moved and 7 nets rerouted, and 1 cell added although no cell was added. The check counts a start cell by its connected signal pins, and the tie-high's only signal pin was open in the release, so connecting it reads as an addition; ``base_layers`` and ``placement`` still show it unchanged. Metal4 and Metal5 wire lengths equal the release's.

Not run
-------

The change's timing, the rest of the sign-off, the views and the bench on the patched netlist were not run. ``make check-spares`` fails on a patched database by design, since the spares in use are no longer tied.

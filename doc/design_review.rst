knoll-stx design review
=======================

The plan was reviewed before design work against the requirements, by working concrete cases through it. Each row gives the failing case, its severity (H high, M medium), the fix now in the plan or the reason for none, and the test or run that covers it. Rows 1 to 12 come from the first review of the plan, row 13 from the derivation of the column schedule, rows 14 to 17 from a second review of the plan, rows 18 to 20 from a review of the clock tree's section, worked on the tree's globally routed database of run r14, rows 21 and 22 from the tree's first full runs, rows 23 and 24 from the memory activity check and the bench's unreached lines, rows 25 and 26 from the layouts of releases 1.3 and 1.4, and row 27 from a reading of the register crossing's resets against the interface.

.. list-table::
   :header-rows: 1
   :widths: 40 6 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - 1. Two frames back to back: the flush decides six columns at once, the height stage frees their slots early, and a new column writes an accumulator bank that a pass still reads for disparities 56 to 63.
     - H
     - The first beat of a column waits until its ring slot and its accumulator bank are both free.
     - bench runs ``frames`` and ``workload``, checked against the model
   * - 2. The descriptor's cost had no source, since a column's states are overwritten two passes later.
     - M
     - The cost is the stixel's own, the sum of ``cost(r, D)`` from the top row to the base row, formed by the height stage during its read.
     - every descriptor field compared with the model in every run
   * - 3. The latency budget was derived from the wrong schedule and left a burst after a flush over the limit.
     - M
     - Both schedules derived in the plan (section Latency), with the budgets ``p + r + h <= 90`` and ``tau + r + h <= 100``.
     - ``bench_latency_cycles`` goal on the workload, which crosses a frame boundary
   * - 4. At 6, 7 and 9 lanes whole groups exceed the specified period, and at 12 lanes a group fills one and a half backpointer words, which the tied bit mask would erase.
     - M
     - The RTL offers 8, 10, 11 and 12 lanes, backpointer words are assembled in a staging register, and the period and latency goals follow the built lane count.
     - ``bench_column_cycles`` goal; synthesis at the candidate lane counts (runs/)
   * - 5. ``rst_n`` falls after the cfg side has caught the acknowledge but before it takes the read data, or ``cfg_rst_n`` falls after the clk side has caught the request, and a cleared address or datum is used.
     - H
     - Held address, data and read data have no reset and load only while their flag is low; each half of the handshake is cleared by its resets, synchronously to its own clock (row 27); ``ERR.reset`` records a clk-domain reset.
     - bench run ``resets``
   * - 6. A stray ``cost_soc``, an early ``cost_sof`` or a short frame hung or misaligned later frames.
     - H
     - One frame-abort path: the incomplete column is dropped with its slot and bank, the frame's complete columns are decided, beats are dropped until a frame start, and ``ERR.frame`` is set. Decisions never cross a frame, and ``FRAME_WIDTH`` accepts 1 to 1,023.
     - bench run ``framing``
   * - 7. With ``stx_ready`` low, decisions made by passes and by a six-column flush had no store.
     - M
     - A decision store with an entry per ring slot, read in column order.
     - bench run ``stalls``, with ``stx_ready`` low for five column periods
   * - 8. A matcher gap after a column holds that column's decision until five more columns arrive, beyond any fixed latency bound.
     - M
     - None in hardware, since a decision needs the five following columns and a timeout flush would change the results. The latency figure is defined on the sustained workload.
     - bench run ``stalls`` checks the results across gaps, not the latency
   * - 9. The south gap was narrower than the backpointer macro placed across it, and its own logic filled it before scan.
     - H
     - The south gap holds only pins, the register port's cfg_clk half, synchronizers and the egress; tables sit beside their readers; the backpointer macro sits in the band with channels on both long sides; the gaps are about 850 um wide.
     - floorplan check in CI
   * - 10. With reserved Metal5 tracks every third track, rail via stacks to TopMetal1 had no legal landing at most rail positions.
     - H
     - Metal4 straps under the TopMetal1 straps take the rails up to Metal4, and Metal5 appears only as pads and SRAM straps between reserved tracks.
     - product-rule report and the sign-off grid check
   * - 11. The outline was sized from a netlist without scan, so 52% would have started near 56%.
     - M
     - Starting utilization is taken on the scan-replaced netlist before placement.
     - utilization check in CI
   * - 12. The cell count was compared at synthesis, not as placed.
     - M
     - The lane count is chosen from a trial placement count.
     - placed cell count in runs/
   * - 13. With the accumulator bank released after group 0, the DP falls 8 cycles per column behind the ingress and after about 55 columns settles two columns late; a column then holds its ring slot for about ``7P + tau + 512`` cycles, over ``8P`` once the traceback takes more than 8 cycles, and the period grows past 520.
     - M
     - The bank is released at the end of the pass that adds its data cost, which keeps the DP at most 8 cycles behind the data (plan, section Column schedule).
     - ``bench_column_cycles`` and ``bench_latency_cycles`` on the workload
   * - 14. A frame aborted or stopped after the next pass has started was flushed by a sweep that added the newest column's data cost a second time, and if that pass had ended the states were gone.
     - H
     - The DP keeps the argmin of the newest column whose data cost has been added; the flush uses it, and a sweep runs only where no pass has added that cost.
     - bench runs ``framing`` and ``stop``, with aborts inside the column after a complete one
   * - 15. A start request crossing during a clk-domain reset completed after the reset and ran the block on cleared tables.
     - H
     - A write that sets ``CTRL.run`` is refused while ``ERR.reset`` is set, and only software clears that flag, before loading the tables.
     - bench runs ``resets`` and ``regs``
   * - 16. Clearing ``run`` inside a column depended on whether the matcher had stopped, which the block cannot observe.
     - M
     - A column is dropped after 256 consecutive cycles with ``run`` low, ``cost_ready`` high and no beat; otherwise it is finished.
     - bench run ``stop``
   * - 17. A ``cost_sof`` that aborts a frame could be read as the start of the next frame or as a dropped beat, so every other frame could be lost.
     - M
     - A beat with ``cost_sof`` and ``cost_soc`` always starts a new frame, also when it aborts the previous one, reusing a dropped column's slot and bank.
     - bench run ``framing``
   * - 18. The global router put long runs of the trunk on Metal3 (554 um of ``clk_trunk_1_0``, 439 um of ``clk_trunk_0_0``) and drops on TopMetal1, although the clock nets had the Metal4 to Metal5 range, so the clock-trunk rule would fail after detailed routing.
     - H
     - After the flow's global route, every net above the leaf level is routed again on its own with the signal range narrowed to Metal4 and Metal5 (``route_trunks_high``), and item c of the product-rule report also counts any trunk wire above Metal5.
     - trunk guides at global route (run r14), ``make check-rules`` and its bad input
   * - 19. The legalizer moved taps and branch buffers up to 178 um off the trunk, to below the backpointer macro, so their drops crossed it on TopMetal1, the only free vertical layer there.
     - H
     - Trunk and branch buffers are placed fixed where the script puts them, each overlap taking the nearest free site, and a memory inside the band gets its branch buffer on the trunk's side.
     - run r14, no TopMetal1 guide on a trunk net
   * - 20. The east eighth holds no register, so its tap buffer drove nothing.
     - M
     - A tap is made only for an eighth that holds registers.
     - run r14, seven taps
   * - 21. Trunk buffers and their nets shared names, and the sign-off's extraction then lost the parasitics of 40 trunk nets.
     - H
     - Buffers are named ``clkbuf_*`` and their nets ``clk_*``.
     - sign-off parasitics check, run r14
   * - 22. With the trunk's guides on Metal4 and Metal5, the detailed router still left 2,992 shapes of the nets above the leaf level on Metal2 and Metal3 (run r14): 1,196 of the 3,239 tree cells had a pin under a Metal4 supply strap; within a pin's routing cell the guide spans Metal1 to Metal3, and a jog there costs the router no more than one on Metal5; the trunk passed each Metal5 supply pad on Metal3 under the strap; and the route of the other nets, and each ECO route, ripped the trunk's wires up with their neighbours.
     - H
     - Tree cells are moved clear of the straps after the tree is built. The nets above the leaf level are then detailed-routed first and alone in a session of their own with the layer range Metal4 to Metal5, which the detailed router takes from ``set_routing_layers``, and are held as special wiring, with the router's patches and their own wires detached, while the flow and each ECO round route the other nets (held without the patches, run r15a's stacks got 85 shorts). The ECO leaves these nets' routes in place when it reroutes detoured clock nets.
     - ``make check-rules`` item c and its bad input (run r15)
   * - 23. The testbench checked the ports alone, so a ring slot enabled in every idle cycle (survivor 12 of the sign-off's mutant draw) passed every run, although the nine SRAMs draw 15.0 of the workload's 58.5 mW. The plan also said that the pass after a frame's last column has always started when a frame ends before its width, which a stop or a frame start one cycle after the column contradicts.
     - M
     - The plan gives each macro's writes and reads by rule per cycle and by count per column and frame (section Memory activity), and the testbench checks them in every run through a monitor in the macros' model (section Memory activity check). A frame that ends before the pass of its next column starts gets a sweep and leaves no backpointer word.
     - every bench run, on the RTL, the mutant builds and both netlists; survivors 0 and 12 fail the ``stop`` run
   * - 24. Whether a traceback read can meet a backpointer write, and whether a frame end can find a lag decision waiting, had not been worked out, and the testbench reached neither.
     - M
     - The first is reached by a frame start at beat 128 or 131 of the column after six complete ones (section Traceback and backpointer writes). The second cannot occur (section Lag decision at a frame end).
     - ``restarts_late`` case of the ``framing`` run; a scratch monitor over the twelve runs
   * - 25. Releases 1.2 and 1.3 closed clk setup at the slow corner with +0.078 ns and the register crossing's bound with +0.088 ns, 1% of the period, with no crosstalk analysis, although the ring's buses and the DP's select trees run long parallel wires: a coupling delay of a tenth of a nanosecond would fail the block. Every endpoint under +0.42 ns was a fan-out through chains of placement buffers, many of them ``sg13g2_buf_1``, and 26 of the 70 started at the DP's issue index.
     - H
     - A guard band of 5% of the period, +0.42 ns of setup at the slow corner in every mode, as sign-off goals, and a data-net transition limit of 0.75 ns in both SDCs. The DP keeps a copy of its issue index for each table it selects from (plan, section DP pass), ``sg13g2_buf_1`` is out of the flow's cells, and the flow's repairs and the closure ECO work to +0.5 ns.
     - run r23 (the endpoints of 1.3), runs r24 to r26 (trials), release 1.4's sign-off goals ``setup_slack_func_slow_1p08V_125C_ns`` and ``setup_slack_shift_slow_1p08V_125C_ns``
   * - 26. The layout had no spare cells, so any change of function after the masks were made would have needed a new base-layer release and every mask again. Release 1.4 was also built in three restarts, and no run had shown that its commit rebuilds its layout.
     - H
     - Islands of 13 spare cells in the base layers, tied low, with every flip-flop within 150 um of a complete island (plan, section Spare cells), and a metal-only ECO stage that connects them (``make eco-metal``). Every release is built by one ``make signoff`` from an empty build, and release 1.4's empty build gave its databases byte for byte.
     - ``make check-spares`` and its two bad inputs; the sign-off's ``frozen`` check with ``keep = base_layers`` on the ECO's trial (run r29); run r27
   * - 27. ``cfg_rst_n`` alone falls just before a clk edge during a register write. Its reset synchronizer cleared the clk half of the handshake at once, so ``access`` and ``write``, the load enables of the parameter, control and table registers, which ``cfg_rst_n`` does not clear, and of the read data, fell inside the edge's setup and hold window: a register could take part of a write, and a table entry's clock gate a runt clock. ``rst_n`` did the same to the read data. ``rst_n`` also clears the registers behind the read multiplexer at once, so a read whose access cycle it struck could load a mix of old and reset bits, and its acknowledge still reached the cfg_clk half.
     - H
     - Each half of the handshake is cleared synchronously to its own clock through two-flop synchronizers (``stx_clear_sync``): the clk half by either reset at the third clk edge after it falls, the cfg_clk half by ``cfg_rst_n`` at the third cfg_clk edge, so ``port_req`` falls and the held address and data load again only after the clk half is cleared. ``cfg_ack`` still falls at once. The clk half acknowledges an access two clk edges after it loads the read data, and the clear, whose first stage samples ``rst_n`` at that load edge, drops the acknowledge of an access that the reset reached; the access is served again after the reset.
     - assertions in ``stx_sync``, ``stx_regs`` and ``stx_cfg_port`` that the handshake state changes only at rising edges of its clock, in every bench run; on the previous RTL they fail the ``regs`` run and the four ``resets`` runs; an assertion in ``stx_regs`` that an access whose cycle ``rst_n`` fell in is not acknowledged, which fails the four ``resets`` runs on the RTL before the acknowledge was delayed; the margin between the two arrivals of ``rst_n`` on the layout (``make check-reset-race``)

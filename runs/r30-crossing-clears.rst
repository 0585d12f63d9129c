r30: synchronous clears for the register crossing
================================================

Why
---

Release 1.5 cleared the clk half of the register handshake (``u_regs.u_req_sync`` and ``u_regs.port_ack``) through reset synchronizers that assert at once, asynchronously to ``clk``: ``u_cfg_clk_reset_sync`` for ``cfg_rst_n`` and ``u_clk_reset_sync`` for ``rst_n``. ``access = req_sync & ~port_ack`` and ``write = access & port_we`` are the load enables of ``CTRL``, ``ERR``, the parameters, the 192 table clock gates and ``port_rdata``. When ``cfg_rst_n`` alone fell just before a clk edge inside a write, those enables fell inside the edge's setup and hold window, and ``cfg_rst_n`` clears none of those registers: a register could take part of a write and keep the rest, ``CTRL.run`` could go metastable, and a table clock gate could give a runt clock, with no flag to show it. ``rst_n`` did the same to ``port_rdata``, which has no reset, and to ``access`` by a clear that reached ``port_ack`` before the synchronizer's second stage. The RTL bench could not show it, since the simulator applies a clear between edges, and static timing does not judge the assertion of a reset.

The cfg_clk half had the same form: ``cfg_rst_n`` cleared ``port_req`` at once through ``u_cfg_reset_sync``, and ``!port_req`` is the load enable of the held ``port_we``, ``port_addr`` and ``port_wdata``, which have no reset.

The change (commits 5e551fb and efcffec)
----------------------------------------

- ``stx_clear_sync``: a two-flop synchronizer without an asynchronous clear, whose output asserts and releases at the second rising edge of its clock after the pin moves, so the registers it clears do so at the third. Test mode takes the pin directly, as ``stx_reset_sync`` does.
- The clk half is cleared synchronously by ``rst_n`` and ``cfg_rst_n``, each through its own ``stx_clear_sync`` on ``clk`` (``u_rst_clk_clear_sync``, ``u_cfg_rst_clk_clear_sync``). ``u_cfg_clk_reset_sync`` is gone, and ``stx_sync`` takes a synchronous clear.
- The cfg_clk half (the request pin register, ``port_req``, the acknowledge state and ``u_ack_sync``) is cleared synchronously through ``u_cfg_clear_sync``. ``port_req`` falls at the third cfg_clk edge after ``cfg_rst_n`` falls, after the clk half's clear at its third clk edge, so the held address and data load again only after the clk half has dropped the request.
- ``cfg_ack`` is a flip-flop that loads the acknowledge state's next value and that ``u_cfg_reset_sync`` clears at once, as the bench requires ("cfg_ack not cleared as cfg_rst_n fell"). It drives nothing inside.
- Assertions in ``stx_sync`` (both synchronizer stages), ``stx_regs`` (``port_ack``) and ``stx_cfg_port`` (request pin register, ``port_req``, acknowledge state) that the state changes only in a time step in which its clock rose: ``$time == 0 || (clk && !$sampled(clk))``, in an ``always`` block on the state. Synthesis leaves them out (``--ignore-assertions``); the reset X check runs Icarus with ``-gno-assertions``, since Icarus has no ``$sampled``.

The first commit gated the acknowledge state with the reset synchronizer's output instead (``assign cfg_ack = acked & cfg_rst_n``). Its empty build was stopped at the clock tree step: the flow's timing at placement (``3_7_timing.log``, slow corner, test pins free) gave ``cfg_ack`` -5.33 ns in the path-delay group, a combinational path from ``cfg_rst_n`` through the test-mode bypass to the output, which the one-period bound on the reset pins cannot meet against the port's 11 ns output delay, and which the shift mode would time too. Commit efcffec made the pin a flip-flop again, and the empty build started anew.

Checks
------

The bench on the RTL (``make bench``): lock, design and bench pass, 16 of 16 items, the twelve runs with 516 and 3,196 cycles.

The same assertions on the previous RTL (``r30-crossing-clears/previous_rtl_assertions.patch``, applied to e8fbeff in a scratch clone, ``signoff run signoff/knoll_stx.toml --only bench``) fail 5 of the 12 runs::

    fail run/test=regs: ... u_cfg_port.a_state_at_cfg_clk_edge: the cfg_clk half changed between rising edges of cfg_clk
    fail run/test=resets,seed=1: ... u_regs.u_req_sync.a_stages_at_clk_edge: a synchronizer stage changed between rising edges of clk
    fail run/test=resets,seed=2: ... u_regs.u_req_sync.a_stages_at_clk_edge: ...
    fail run/test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3: ... u_regs.u_req_sync.a_stages_at_clk_edge: ...
    fail run/test=resets,seed=4,verilator+rand+reset+2,verilator+seed+4: ... u_cfg_port.a_state_at_cfg_clk_edge: ...

The ``regs`` run fails where ``cfg_rst_n`` strikes inside table writes, the ``resets`` runs where a reset strikes inside a transfer. A failed assertion stops its run, so each run names only the first.

Coverage and mutants on commit 5e551fb (``signoff run ... --only mutants,coverage -j 4``): 98.58% of lines and 97.73% of branches; the new unreached line is the test-mode branch of ``stx_clear_sync`` (plan, section DP column queue). The mutant draw changed with the RTL: 29 of 30 caught and 17 of 20 in control logic, survivors 20 (``u_dp.sum_index`` never reset), 94, 104 and 105.

The sign-off's crossing check on the globally placed database of 5e551fb, with a scratch configuration pointing ``odb`` at ``3_3_place_gp.odb`` (``--only crossings``): 8 of 8 items passed. ``rst_n`` and ``cfg_rst_n`` reach only the first stages of the reset and clear synchronizers, and the request and acknowledge synchronizers are gated only by their clears, which the configuration names in ``gated_by``. ``make check-reset-x`` passes on both commits.

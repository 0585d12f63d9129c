r31: a read that meets rst_n
============================

Why
---

Release 1.6 loaded the held read data ``port_rdata``, which has no reset, from ``read_value`` at the rising clk edge that ends the access cycle (the load edge), and raised ``port_ack`` at the same edge. ``rst_n`` clears ``CTRL``, ``ERR``, the parameters, the tables and the sources of ``STATUS`` at once, through ``u_clk_reset_sync``, so its assertion changes ``read_value`` inside the clk cycle. Where ``rst_n`` fell shortly before the load edge, ``port_rdata`` loaded while its D pins were moving, and the acknowledge still reached the cfg_clk half: each bit that differs between the old value and the reset value could take either value or go metastable on its own, and the read could complete with a value that the register never held (0x151 or 0x104 for 0x155 against the reset value 0x100), where the interface allows only the value before the reset or the value after it. ``access`` already changed only at clk edges since 1.6; the data that it loads did not. No cycle-based simulation shows the mix, and static timing does not judge the assertion of a reset.

The RTL's flip-flops without a reset were read for the same form (every ``always_ff`` without an asynchronous reset): ``stx_ring``'s pair data and capture registers and its read tree are read only behind valid flags that ``rst_n`` clears, and the cfg_clk half's held registers load from pins or from ``port_rdata``, which ``rst_n`` does not clear. ``port_rdata`` is the only one whose value is used after the reset has begun. The SRAMs' contents were not traced in this respect.

The change (commit aa595ce)
---------------------------

- ``stx_regs``: the clk half holds the acknowledge for two edges after the load edge (``served``, ``confirmed``, then ``port_ack``), all cleared synchronously by ``handshake_clear_n`` or when the request falls. The first stage of ``u_rst_clk_clear_sync`` samples ``rst_n`` at the load edge, and a low sample clears the clk half at the second edge after it, so ``port_ack`` cannot rise for an access that the reset reached; the request stays high, and the access is served again once the reset ends, on the cleared registers. A write is served and acknowledged the same way.
- The transfer grows by two clk cycles: one read at the port takes 225.0 ns in the bench at 120 and 40 MHz (``measure_transfer`` in the ``resets`` runs), 200.0 ns before.
- This holds while ``rst_n`` reaches the first stage, with its setup time, before the clears reach ``port_rdata``'s D pins within their hold time. ``make check-reset-race`` measures that margin on the layout at each corner.
- Constraints: ``rst_n`` and ``cfg_rst_n`` get an input delay of zero on their own clock in both SDCs, so that the one-period bound of their ``set_max_delay`` times the paths into the clear synchronizers' first stages, which OpenSTA had left untimed. The CI flow check again fails on every unconstrained endpoint.

Checks
------

Assertion ``a_struck_transfer_unacknowledged`` in ``stx_regs``: no ``port_ack`` at the three edges after a load edge whose access cycle ``rst_n`` fell in (sampled high at the edge before and low at the load edge). ``rst_n`` is the only signal that changes ``read_value`` between rising clk edges, so this is the case of the read above. Verilator takes neither ``[*3]`` nor an implication into a sequence, so the property is written with ``$past``. The bench's sweeps of ``rst_n`` across a read, one point in every clk cycle of a transfer, strike the access cycle.

The bench on the RTL (``make bench``): lock, design and bench pass, 16 of 16 items, the twelve runs with 516 and 3,196 cycles.

The same assertion on the previous RTL (``r31-read-reset/previous_rtl_assertion.patch``, applied to 945839c in a scratch worktree, ``make bench``) fails the four ``resets`` runs, bench 12 of 16 items::

    fail run/test=resets,seed=1: %Error: stx_regs.sv:269: Assertion failed in knoll_stx_tb.dut.u_regs.a_struck_transfer_unacknowledged: a transfer was acknowledged although rst_n fell in its access cycle
    fail run/test=resets,seed=2: (the same)
    fail run/test=resets,seed=3,verilator+rand+reset+2,verilator+seed+3: (the same)
    fail run/test=resets,seed=4,verilator+rand+reset+2,verilator+seed+4: (the same)

The bench itself passes on the previous RTL: the simulator applies the clear in zero time, so the read returns the reset value whole. The tb files are as locked.

An early sign-off run of the new constraints on release 1.6's globally placed database (``signoff run ... --early``) passed ``constrained`` (19 of 19; note: "timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n"), ``exceptions`` and ``sdc``, with 25,528 excepted endpoints.

``make check-reset-x`` passes on the new RTL.

knoll-stx interface
===================

knoll-stx receives the binned matching costs of a stereo matcher one stixel column at a time on its north edge and sends one 64-bit stixel descriptor per column on its south edge. Software programs it through a request/acknowledge register port on its own clock. This document gives everything that is seen at the ports and registers. The algorithm that turns costs into descriptors is defined in the plan (sections Data cost, Free-space program, Traceback and Height program).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - clk domain reset, asserted low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 40 MHz, asynchronous to clk
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - cfg_clk domain reset, asserted low
   * - ``cost_valid``
     - in
     - 1
     - clk
     - north
     - beat valid
   * - ``cost_ready``
     - out
     - 1
     - clk
     - north
     - beat accepted in this cycle if valid
   * - ``cost_data``
     - in
     - 64
     - clk
     - north
     - eight 8-bit costs
   * - ``cost_soc``
     - in
     - 1
     - clk
     - north
     - start of column (beat 0 of every column)
   * - ``cost_sof``
     - in
     - 1
     - clk
     - north
     - start of frame (beat 0 of a frame's first column)
   * - ``stx_valid``
     - out
     - 1
     - clk
     - south
     - descriptor valid
   * - ``stx_ready``
     - in
     - 1
     - clk
     - south
     - descriptor taken in this cycle if valid
   * - ``stx_data``
     - out
     - 64
     - clk
     - south
     - stixel descriptor
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - south
     - register request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - south
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - south
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - south
     - scan chain inputs, chains 0 to 7 on clk, chain 8 on cfg_clk
   * - ``scan_out``
     - out
     - 9
     -
     - south
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are held low, and ``scan_out`` carries no function. All clk-domain inputs are sampled on the rising edge of ``clk``, and all clk-domain outputs come from registers. The same holds for the register port on ``cfg_clk``.

Cost ingress
------------

A column is 512 beats in row-major order from the top row bin. Beat ``k`` (0 to 511) carries row bin ``r = k / 8`` and the disparities ``8 * (k % 8)`` to ``8 * (k % 8) + 7``. Disparity ``8 * (k % 8) + i`` is in byte ``i`` (bits ``8i+7`` to ``8i``) of ``cost_data``. A cost is an unsigned 8-bit number.

A beat is transferred in a cycle where ``cost_valid`` and ``cost_ready`` are both high. ``cost_valid`` may be low in any cycle, and beats of a column need not be contiguous. ``cost_soc`` is high on beat 0 of every column and low on every other beat. ``cost_sof`` is high on beat 0 of the first column of a frame, together with ``cost_soc``, and low otherwise. The flags are read only on transferred beats.

``cost_ready`` is low while the clk domain is in reset. Otherwise it is low only where a column can start, which is the first beat of a column or any beat while no frame is open, and only while the next column's ring slot or accumulator bank is still in use (plan, section Column schedule). It is high inside a column. The matcher has no buffer, so it must hold a beat until ``cost_ready`` is high.

Columns are counted in the order in which they complete, across frames, from the last reset of the clk domain, and a dropped column is not counted. The ring slot and the accumulator bank of a column are free by the time the descriptor of the column two places before it has been taken. Seen from the ports, ``cost_ready`` is therefore high in every cycle in which at most one complete column still waits for its descriptor to be taken.

Stixel egress
-------------

A descriptor is transferred in a cycle where ``stx_valid`` and ``stx_ready`` are both high. Once ``stx_valid`` is high, ``stx_valid`` and ``stx_data`` hold until the transfer. ``stx_ready`` may be low for any time. Descriptors leave in column order, and ``stx_valid`` is high only while a complete column's descriptor is still to be taken. ``stx_data`` is not defined while ``stx_valid`` is low.

.. list-table:: Descriptor (``stx_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``column``
     - column index within its frame, 0 for the first column
   * - 15:10
     - ``base_row``
     - base row of the stixel, ``base(D)``
   * - 21:16
     - ``top_row``
     - top row of the stixel, ``h``
   * - 27:22
     - ``disparity``
     - base disparity ``D`` chosen by the free-space program
   * - 28
     - ``first``
     - the column is its frame's first
   * - 29
     - ``last``
     - the column is its frame's last complete column
   * - 31:30
     -
     - zero
   * - 45:32
     - ``cost``
     - stixel cost, the sum of ``cost(r, D)`` over rows ``h`` to ``base(D)``
   * - 63:46
     -
     - zero

Frames
------

The block is started by setting ``CTRL.run``. While it runs, a transferred beat with ``cost_sof`` and ``cost_soc`` both high starts a frame, and the frame takes ``FRAME_WIDTH`` columns. The frame ends normally once its last column is complete, and every column of the frame then gets a descriptor. Beats that arrive while no frame is open are dropped.

The following faults abort a frame. Each sets ``ERR.frame``.

.. list-table::
   :header-rows: 1

   * - Transferred beat
     - Where
     - Outcome
   * - ``cost_soc`` low
     - first beat of a column
     - the beat is dropped and the frame ends
   * - ``cost_soc`` or ``cost_sof`` high, not both
     - any other beat
     - the incomplete column and the beat are dropped and the frame ends
   * - ``cost_sof`` and ``cost_soc`` high
     - first beat of a column of an open frame
     - the frame ends, and the same beat starts a new frame
   * - ``cost_sof`` and ``cost_soc`` high
     - any other beat
     - the incomplete column is dropped, the frame ends, and the same beat starts a new frame
   * - ``cost_soc`` or ``cost_sof`` high, not a frame start
     - no frame open, ``CTRL.run`` high
     - the beat is dropped

When a frame ends, for any reason, every complete column of it gets its descriptor, and the last of them carries ``last``. Columns of one frame never affect the results of another. A dropped column leaves no trace, and the next column reuses its ring slot and accumulator bank. After an abort, beats are dropped until a frame start. Columns that arrive after a frame has ended normally, which is the case of a matcher sending more columns than ``FRAME_WIDTH``, are dropped in the same way and set ``ERR.frame``.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds them all until it sees ``cfg_ack`` high. The block raises ``cfg_ack`` once the access is done in the clk domain. ``STATUS`` and ``ERR`` follow the ports within two clk cycles. For a read, ``cfg_rdata`` is valid and holds its value in every cycle in which ``cfg_ack`` is high. It is not defined at other times, nor after a write. The host then lowers ``cfg_req``, and the block lowers ``cfg_ack``. ``cfg_ack`` rises only while ``cfg_req`` is high, at most once for each request, and it falls only after ``cfg_req`` is low. The host may raise ``cfg_req`` again once it sees ``cfg_ack`` low. A transfer takes about five clk cycles and six cfg_clk cycles: the bench measures 225 ns for one read at 120 MHz and 40 MHz, from the cfg_clk cycle in which it raises ``cfg_req`` to the one in which it sees ``cfg_ack`` low. While the clk domain is in reset, a request waits, and it is served once that domain is out of reset.

Every register is 32 bits wide at a word address. Bits not listed read as zero and ignore writes. An unmapped address reads as zero and ignores writes, without an error.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CTRL``
     - 0 ``run``
     - RW
     - 0
     - block runs while set
   * - 0x01
     - ``STATUS``
     - 0 ``idle``, 1 ``in_frame``
     - RO
     - 0x1
     - ``idle``: ``run`` is low and every column taken in has left as a descriptor. ``in_frame``: a frame is open
   * - 0x02
     - ``ERR``
     - 0 ``reset``, 1 ``frame``, 2 ``busy``, 3 ``refused``, 4 ``value``
     - W1C
     - 0x01
     - sticky error flags, each cleared by writing 1
   * - 0x03
     - ``FRAME_WIDTH``
     - 9:0
     - RW
     - 256
     - columns per frame, 1 to 1,023
   * - 0x04
     - ``PENALTY``
     - 7:0 ``slope``, 11:8 ``shift``, 31:16 ``clip``
     - RW
     - 0
     - free-space penalty parameters
   * - 0x05
     - ``HEIGHT``
     - 7:0 ``threshold``
     - RW
     - 0
     - height program threshold ``T``
   * - 0x06
     - ``CONFIG``
     - 7:0 ``lanes``
     - RO
     - lane count
     - number of DP lanes built
   * - 0x40 + r
     - ``GROUND[r]``
     - 5:0
     - RW
     - 0
     - ground disparity ``g(r)`` of row bin r
   * - 0x80 + d
     - ``WINDOW[d]``
     - 5:0 ``top``, 13:8 ``base``
     - RW
     - 0
     - object window of disparity d, rows ``top(d)`` to ``base(d)``
   * - 0xC0 + d
     - ``DISTANCE[d]``
     - 11:0
     - RW
     - 0
     - metric distance ``Z(d)`` of disparity d

The flags of ``ERR`` are set as follows.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set by
   * - ``reset``
     - a reset of the clk domain (``rst_n``); it records that every register and table was cleared
   * - ``frame``
     - a framing fault (section Frames)
   * - ``busy``
     - a write to ``FRAME_WIDTH``, ``PENALTY``, ``HEIGHT`` or a table while ``STATUS.idle`` is low; the write is dropped
   * - ``refused``
     - a write that sets ``CTRL.run`` while ``ERR.reset`` is set; ``run`` stays low
   * - ``value``
     - a write to ``FRAME_WIDTH`` whose bits 9:0 are 0; the register keeps its value. Such a write while ``STATUS.idle`` is low sets both ``busy`` and ``value``

When a hardware event sets a flag in the same cycle as a write clears it, the flag is set. Reads have no side effects and are allowed at any time, tables included.

Start, stop and restart
-----------------------

After a reset of the clk domain, software clears ``ERR.reset``, loads the tables and parameters, and sets ``CTRL.run``. Because a write that sets ``run`` is refused while ``ERR.reset`` is set, a reset that strikes during loading is never followed by a start on cleared tables. Software finds the refusal in ``ERR.refused``.

Clearing ``run`` ends the open frame at the next column boundary. A column in progress is finished first. If no beat is transferred for 256 consecutive clk cycles inside a column while ``run`` is low and ``cost_ready`` is high, the column is dropped instead, without an error. The frame's complete columns then leave as descriptors, and ``STATUS.idle`` rises once the last of them has been taken at the egress. If ``run`` is set again before the column boundary, the frame goes on. While ``run`` is low, beats are dropped without an error, frame starts included. A beat with ``cost_soc`` or ``cost_sof`` inside the column being finished is a fault as in section Frames, but starts no frame.

Tables and parameters may be written only while ``STATUS.idle`` is high. Writes to ``CTRL`` and ``ERR`` are taken at any time.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each must be held low for at least four ``cfg_clk`` cycles (100 ns at 40 MHz), with both clocks running, so that both halves of the register crossing are cleared and see its handshake flags fall. Each half of the crossing is cleared synchronously to its own clock, at the third rising edge after the reset falls, or the fourth if its synchronizer's first stage resolves late, and it may change again from the third rising edge after the reset rises.

A domain leaves reset at the second rising edge of its clock after its reset pin rises, and its outputs first change at the third. Up to that edge ``cost_ready`` and ``stx_valid`` are low after ``rst_n``, and ``cfg_ack`` is low after ``cfg_rst_n``. No column is in use after ``rst_n``, so ``cost_ready`` is high from the third edge on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The clk domain is cleared: ``CTRL``, parameters, tables, the ingress, DP, traceback, height stage and egress. ``ERR`` becomes 0x01. Descriptors not yet taken are lost, ``cost_ready`` and ``stx_valid`` are low during the reset. The clk half of the register crossing is cleared at the third rising clk edge after ``rst_n`` falls. It acknowledges an access at the second rising clk edge after the edge that serves it, so an access served at the first edge after ``rst_n`` falls, or later, is not acknowledged. A request whose acknowledge the cfg_clk half had not caught by the clear is served after the reset, on the cleared registers. A request whose acknowledge it had caught was served before ``rst_n`` fell and completes with that access, so a write is then cleared by the reset, which ``ERR.reset`` shows. Either way the transfer completes once at the port, and a read returns either the value before the reset or the value after it.
   * - ``cfg_rst_n`` alone
     - ``cfg_ack`` falls at once. The cfg_clk half of the register crossing is cleared at the third rising cfg_clk edge after ``cfg_rst_n`` falls, and the clk half through its own synchronizer at the third rising clk edge, before the held address and data can change. A write that the clk half takes before its clear takes effect once, with its own address and data; otherwise it has no effect. The clk domain's registers, tables and traffic are untouched.
   * - both
     - both effects

An access may start at any time after ``cfg_rst_n`` is released. A request raised or still high while ``cfg_rst_n`` is low waits, and is then served once as a new access. An access may start in the first cfg_clk cycle after ``rst_n`` is released, where it waits for the clk domain's synchronizer. A beat may be offered on the north edge in the first clk cycle after ``rst_n`` is released, and it waits for ``cost_ready``.

Order and collisions
--------------------

Requests that meet on one register, table or resource resolve as below. The last column gives the testbench run (the ``+test`` plusarg in ``design.json``) that covers each case.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - two register requests
     - served one at a time, in the order of their handshakes
     - every run
   * - write to ``FRAME_WIDTH``, ``PENALTY``, ``HEIGHT`` or a table while ``CTRL.run`` is set
     - dropped, ``ERR.busy`` set
     - regs
   * - the same write while ``run`` is low and the height stage still reads the tables (``STATUS.idle`` low)
     - dropped, ``ERR.busy`` set
     - stop
   * - a write to ``FRAME_WIDTH`` whose bits 9:0 are 0 while ``STATUS.idle`` is low
     - dropped, ``ERR.busy`` and ``ERR.value`` set
     - regs
   * - write that sets ``run`` while ``ERR.reset`` is set
     - ``run`` stays low, ``ERR.refused`` set
     - regs
   * - read of a parameter or table entry during traffic
     - no side effect, descriptors unchanged
     - stalls
   * - write to ``CTRL`` or ``ERR`` while running
     - taken
     - stop (``CTRL``), framing (``ERR``)
   * - write that clears an ``ERR`` flag in the cycle in which hardware sets it
     - the flag is set
     - none
   * - write that clears ``run`` in the cycle of a column boundary
     - the frame ends at that boundary
     - none
   * - ``run`` cleared inside a column
     - the column is finished and the frame ends after it
     - stop
   * - ``run`` cleared and set again inside one column
     - the frame goes on
     - stop
   * - ``run`` low and no beat for 256 cycles inside a column
     - the column is dropped, without an error
     - stop (kept after a pause of about 200 cycles, dropped after a longer one)
   * - frame start while the previous frame is flushed
     - each frame is decided on its own columns
     - frames
   * - frame start inside a column, during and after the column's first pass group
     - the old frame ends with its complete columns
     - frames, framing
   * - ``rst_n``, ``cfg_rst_n`` or both during a register transfer
     - as in section Resets
     - resets, at every clk cycle of a transfer; regs (``cfg_rst_n`` inside table writes)
   * - request raised while ``rst_n`` is low
     - waits, then is served on the cleared registers
     - resets
   * - ``rst_n`` in traffic, with descriptors waiting at the egress, or during a frame's flush
     - all traffic lost, registers cleared, next frame as after power-up
     - resets
   * - ``cfg_rst_n`` alone or with ``rst_n`` in traffic
     - traffic untouched by ``cfg_rst_n`` alone
     - resets
   * - access or beat in the first cycle after a release
     - waits for the domain's synchronizer
     - resets
   * - ingress write and height-stage read of a ring slot
     - disjoint periods, kept apart by the slot interlock
     - every run with traffic
   * - DP write and traceback read of the backpointer memory
     - the DP's write goes first, and the order changes no result
     - ``framing`` (``restarts_late`` case)
   * - columns decided out of column order
     - descriptors leave in column order
     - every run with traffic

Every reset in the testbench is held for exactly its minimum length, except for the request raised while ``rst_n`` is low, where ``rst_n`` is held for 400 ns. The resets runs with seeds 3 and 4 start the design from a random state (``+verilator+rand+reset+2``).

No run covers the two single-cycle cases. The clk cycle in which a register write acts cannot be set from the ports, because the request crosses a two-flop synchronizer, so a run cannot place a write and a hardware event in one cycle and tell the outcome from the neighbouring ones. The stop timeout is checked only on either side of 256 cycles.

knoll-stx plan
==============

knoll-stx is the stixel extractor of a stereo camera ECU. The stereo matcher streams binned matching costs column by column and never builds a disparity map. For each stixel column the block chooses a base disparity by a free-space dynamic program over columns, decided five columns late, and then the object's top row by a one-dimensional program over the column's rows. It returns one 64-bit descriptor per column. The block is a flat hard macro, ``knoll_stx``, placed once in the chip, in IHP SG13G2 at 120 MHz, with nine SRAMs and about 31,000 cells as placed. The ports and registers are given in the interface document.

Data
----

A column ``c`` carries the cost ``C(r, d)`` for row bins ``r`` = 0 (top) to 63 and disparities ``d`` = 0 to 63, each an unsigned 8-bit number. The tables programmed through the register port give, for every row ``r``, the ground disparity ``g(r)``, and for every disparity ``d`` the object window rows ``top(d)`` to ``base(d)`` and the metric distance ``Z(d)``.

Every formula below is exact, and the reference model computes it in the same order and at the same widths. ``sat16(x)`` is ``min(x, 65535)``.

Data cost
~~~~~~~~~

The column accumulators form, for each disparity,

- the obstacle cost ``obst(d) = sum of C(r, d)`` for ``top(d) <= r <= base(d)``, which is 0 when ``top(d) > base(d)``,
- the ground cost ``ground(d) = sum of C(r, g(r))`` for ``base(d) < r <= 63``,
- the data cost ``data(d) = obst(d) + ground(d)``.

The two sums cover disjoint rows, so ``data(d)`` is at most 64 x 255 = 16,320 and fits in 14 bits without saturation. The ground cost is formed as the column total ``T = sum of C(r, g(r))`` over all rows less the running sum ``R(base(d)) = sum of C(r, g(r))`` for ``r <= base(d)``, captured when row ``base(d)`` ends.

Free-space program
~~~~~~~~~~~~~~~~~~

The penalty between disparities ``j`` and ``d`` is

``P(j, d) = min(clip, (slope * |Z(j) - Z(d)|) >> shift)``

with ``slope``, ``shift`` and ``clip`` from ``PENALTY``. ``|Z(j) - Z(d)|`` has 12 bits, the product 20 bits, and ``P`` 16 bits.

For the columns of one frame, numbered from 0, the states are

- ``M_0(d) = 0`` and ``norm_0 = 0``,
- ``S_c(j) = sat16(M_c(j) - norm_c + data_c(j))``, the state of column ``c`` with its own data cost added,
- ``M_c(d) = min over j of sat16(S_{c-1}(j) + P(j, d))`` for ``c >= 1``,
- ``bp_c(d)``, the smallest ``j`` at which that minimum is reached,
- ``norm_c = min over d of M_c(d)``,
- ``a_c``, the smallest ``j`` at which ``S_c(j)`` is least.

``M_c(j) - norm_c`` is never negative, and it is at most ``clip``, so with ``clip`` at most 24,607 no sum saturates. Every state is an unsigned 16-bit number.

Traceback
~~~~~~~~~

For a frame whose complete columns are 0 to ``n``, the base disparity of column ``i`` is found from the newest argmin available at a lag of five columns. With ``m = min(i + 5, n)``, set ``x = a_m``, then ``x = bp_t(x)`` for ``t = m`` down to ``i + 1``, and ``D_i = x``. In normal operation the argmin ``a_k`` decides column ``k - 5`` through five dependent backpointer reads. When the frame ends, the argmin of its newest complete column ``n`` decides every column still pending, ``n`` down to ``max(0, n - 5)``.

Height program
~~~~~~~~~~~~~~

For a decided column with base disparity ``D`` and base row ``b = base(D)``, the height stage reads the column again and forms, for each row,

- ``best(r) = min over d of C(r, d)`` and ``at(r) = C(r, D)``,
- ``v(r) = at(r) - best(r) - T``, a signed number from -255 to 255 since ``at(r) >= best(r)``, with ``T`` the ``HEIGHT`` threshold.

The top row ``h`` is the smallest row in 0 to ``b`` that minimises ``F(h) = sum of v(r)`` for ``h <= r <= b``. Rows that fit the disparity ``D`` better than the threshold lower ``F``. The stage finds ``h`` in one pass from the top as the first maximum of the prefix sums ``V(h - 1)``, with ``V(-1) = 0``, because ``F(h) = V(b) - V(h - 1)``. The prefix sums lie within 16,320 of zero and are held as signed 16-bit numbers. The stixel cost is ``sum of at(r)`` for ``h <= r <= b``, at most 16,320.

The descriptor carries the frame column index, ``b``, ``h``, ``D``, the cost, and the first and last flags (interface document, section Stixel egress).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``stx_ingress``
     - beat register at the north pins, beat and column counters, framing checks, slot and bank interlock, stop timeout, write pipeline to the ring
   * - slice ring
     - ``stx_ring``
     - eight 512x64 SRAMs, one column each, read data captured beside each macro, then an 8:1 read tree
   * - column accumulators
     - ``stx_accum``
     - obstacle and ground sums of a column, two banks
   * - free-space DP
     - ``stx_dp``, ``stx_dp_lane``
     - two 64 x 16-bit state banks, broadcast of ``S(j)`` and ``Z(j)``, ``LANES`` lanes with penalty, add, minimum and argmin, normalization
   * - backpointer store and traceback
     - ``stx_traceback``
     - one 64x64 SRAM of 8 column slots of 8 words, a staging register, five dependent reads per decision, frame flush
   * - decision store
     - ``stx_decision``
     - base disparity, frame column and flags for each ring slot, read in column order
   * - height stage
     - ``stx_height``
     - second read of the decided column, row minimum, cost at ``D``, height program and stixel cost
   * - egress
     - ``stx_egress``
     - two-entry descriptor buffer on the ``stx_*`` handshake
   * - register block
     - ``stx_cfg_port``, ``stx_regs``
     - cfg_clk half of the register port, crossing into clk, control, status, parameters and tables
   * - shared cells
     - ``stx_sync``, ``stx_reset_sync``, ``stx_clear_sync``, ``stx_clock_gate``, ``stx_ring_sram``, ``stx_bp_sram``
     - synchronizers, reset synchronizers, synchronous clears, clock gates and SRAM wrappers

DP pass
~~~~~~~

The pass of column ``c`` computes ``M_c`` and ``bp_c`` from ``S_{c-1}``. It runs ``G = ceil(64 / LANES)`` groups of 64 cycles. In each cycle ``j`` of a group, the state bank broadcasts ``S_{c-1}(j)`` and ``Z(j)`` to every lane, and lane ``l`` of group ``g`` works on disparity ``d = g * LANES + l``. In group 0 the broadcast value is formed from the state bank and the accumulator bank of column ``c - 1`` and written back, so later groups read it from the state bank alone. The argmin ``a_{c-1}`` is tracked during group 0. The lanes write ``M_c`` into the other state bank, whose minimum gives ``norm_c``. Backpointers are assembled into 64-bit words of eight 8-bit fields in a staging register and written whole, because the memory's bit mask is tied high and a group of 10 or 12 lanes does not fill whole words.

At a frame's end a sweep of 64 cycles does the work of group 0 alone, forming ``S_n`` and ``a_n``.

An operation ends four cycles after its last issue, so that the next operation's sum for disparity 0 comes in the first cycle in which ``norm_c`` holds the last group's lane results. Started a cycle earlier, the next operation would form ``S_c(0)`` with the minimum over groups 0 to 6 alone. That changes a decision only where the minimum of ``M_c`` lies in the last group alone and the next operation starts as soon as the pass ends, as it does at full rate. The last three frames of the ``fresh`` case (run ``frames``) hold two columns each at full rate, and their sweeps decide 56, 60 and 63 over disparity 0 by a margin of 100, which the minimum over groups 0 to 6 would reverse.

The issue index ``j`` counts the cycles of a group and selects from three tables of 64 entries: ``S_{c-1}(j)`` from the state banks, ``Z(j)`` from the distance table and the data cost from the accumulator's held totals. On releases 1.2 and 1.3 one binary index drove every entry of all three tables through 64:1 multiplexers, and the worst setup path spent 4.9 of its 6.8 ns in a chain of thirteen placement buffers fanning index bit 0 out to the distance table's select (runs/release-1.2.rst, Worst paths). The DP now holds the index four times more, one copy for each select. The distance table and the accumulator each take a one-hot copy of 64 bits (``issue_distance_hot``, and ``issue_data_hot``, which reaches the accumulator as ``data_select``): bit 0 at reset and when an operation starts, and otherwise a rotation by one place, as the binary index counts up modulo 64, so that bit ``i`` is set exactly when the index is ``i``. Their selects are AND-OR trees over the 64 entries, and each bit drives the gates of one entry. The two state banks keep 64:1 multiplexers, each bank with a binary copy of its own (``issue_state_index``), reset and restarted with the index and counting with it. A one-hot select of the state banks was tried too (run r24): the placer then laid each bank out in bit slices, with an entry's 16 registers up to 930 um apart instead of 300, and the trees below the entries' clock gates came out so late that the leaf balancing padded 965 of 1,727 leaves (292 of 1,768 on 1.3). Each copy's next value depends on its own bits, so synthesis keeps the copies apart, and the netlist holds every one. The cycle behaviour is that of the single binary index: every bench run prints the same column period, latency and memory activity counts as before the change.

Column schedule
~~~~~~~~~~~~~~~

Columns are numbered ``s`` in the order in which they complete, across frames. A dropped column gives its number to the next column. Column ``s`` is written to ring slot ``s mod 8`` and accumulator bank ``s mod 2``. The first beat of column ``s`` is accepted only when

- its ring slot is free: the height stage has issued its last read of column ``s - 8``, and
- its accumulator bank is free: the DP operation that adds the data cost of column ``s - 2`` (the pass of column ``s - 1`` or a frame-end sweep) has ended.

The DP starts the pass of column ``c`` when the previous DP operation has ended and the data cost of column ``c - 1`` is final. A frame's first column needs no pass.

A bank could be released as soon as group 0 of its pass ends, since its contents have then been added to the states. It is held to the end of the pass instead. With the early release, the ingress runs ahead of a pass that is 8 cycles longer than a column, the DP falls behind by 8 cycles per column, and after about 55 columns it settles almost two columns late. A column then holds its ring slot for about ``7P + tau + 512`` cycles, which exceeds ``8P`` once the traceback takes more than 8 cycles, and the ring slot interlock would then stretch the period beyond 520. Held to the end of the pass, the bank keeps the DP at most 8 cycles behind the data.

Period
~~~~~~

With the matcher at full rate, ``p_a`` the cycles from a column's last beat until its data cost is final, and ``q`` the lane pipeline from a group's last broadcast to its last result, a pass takes ``64G + q`` cycles and the first beat of the next column is accepted one cycle after the pass ends. The column period is

``P = max(512, 64G + q + 1, 512 + p_a + 1)`` when the pass binds, and 512 otherwise.

The design keeps ``q <= 7`` and ``p_a <= 7``. With the matcher at full rate every interval between accepted columns is at most ``P``, across a frame boundary too, because the frame-end sweep ends long before the new frame's second column needs its bank.

.. list-table::
   :header-rows: 1

   * - LANES
     - groups G
     - pass (cycles)
     - period P
     - latency limit ``6P + 620``
   * - 8
     - 8
     - at most 519
     - 520
     - 3,740
   * - 10
     - 7
     - at most 455
     - 512
     - 3,692
   * - 11
     - 6
     - at most 391
     - 512
     - 3,692
   * - 12
     - 6
     - at most 391
     - 512
     - 3,692

The block is built at 8 lanes, the supported value nearest the specification's 31,000 cells as placed (run r01). Whole groups at 6, 7 and 9 lanes give passes of 704, 640 and 512 cycles plus the pipeline, against the specification's ``4096 / LANES + 8`` of 691, 594 and 463, so the RTL offers only 8, 10, 11 and 12 lanes.

Latency
~~~~~~~

The argmin ``a_{c+5}`` is known ``64 + q'`` cycles after the pass of column ``c + 6`` starts, which at full rate is about the first beat of column ``c + 6``. The traceback then takes ``tau`` cycles, and the height stage reads 512 beats through a read pipeline of ``r`` cycles and a height and egress pipeline of ``h`` cycles. From the last beat of column ``c``, which comes 511 cycles after its first, the descriptor leaves after about

``L = 6P + 65 + q' + tau + r + h``

cycles. The specification's limit of ``6P + 620`` leaves ``q' + tau + r + h <= 555``. When the ingress waits for ring slots instead, as after a long egress stall, a column's descriptor leaves about ``8P - 512 + p + r + h`` after its last beat, with ``p`` the write pipeline, and the limit needs ``p + r + h <= 92``. The design holds ``p + r + h <= 90`` and ``tau + r + h <= 100``.

A decision needs the five columns that follow, so across a matcher gap the pending columns wait for them. The column period is the interval between accepted columns, and the latency figure is measured on the sustained workload.

Back-pressure
~~~~~~~~~~~~~

Under long egress back-pressure the height stage stops, ring slots are not freed, and after at most two more columns the ingress stops. The decision store holds every decided column until the height stage reads it, one entry per ring slot, so no decision is lost.

Frame end, abort and stop
~~~~~~~~~~~~~~~~~~~~~~~~~

When a frame ends, the DP keeps the argmin of the newest column whose data cost has been added. If the group 0 of the next pass has started, it is allowed to finish, and the rest of that pass is abandoned. Otherwise a sweep adds the data cost of the newest complete column ``n``. The flush then decides columns ``n`` down to ``max(0, n - 5)`` from ``a_n``, in at most six steps of one backpointer read each. A sweep never adds a data cost twice, so an abort after the pass of column ``n + 1`` has started gives the same decisions as a frame that ends at ``n``.

DP column queue
~~~~~~~~~~~~~~~

The DP keeps complete columns whose operation has not started in a queue of two entries. It never holds more than one, and a column never completes in the cycle in which an operation starts. This follows from the bank interlock and does not depend on how the matcher, the egress or software behave.

Column ``s`` takes its first beat only while bank ``s mod 2`` is free (section Column schedule). The ingress marks the bank busy with that beat, and only the end of the DP operation started for column ``s`` or a drop of column ``s`` frees it again. The interlock is the handshake itself, because ``cost_ready`` is low on the first beat of a column while its bank is in use, and a beat is transferred only when ``cost_valid`` and ``cost_ready`` are both high (interface, section Cost ingress).

Let column ``x`` wait at the head of the queue, and let ``T`` be the later of the cycle in which its data cost becomes final and the end of the operation of column ``x - 1``. The operation of ``x`` can start from ``T`` on and waits only for the following:

- a request that the traceback has not yet taken. The traceback takes requests in its idle phase, and a flush of five backpointer reads keeps it busy for 16 cycles, and for one more with each backpointer write that it meets. It does not see ``stx_ready``, since the decision store holds an entry for each ring slot, and no new request can arise before the start, since requests come from a running operation or from a frame end with an empty queue.
- a frame end, which lasts one cycle. Between the first and the last beat of a column no frame end can occur, because a flagged beat or a stop timeout inside the column drops it.

Column ``x + 1`` uses the bank of ``x - 1``, so its first beat comes after the end of the operation of ``x - 1`` and after the last beat of ``x``, which is at most ``p_a`` cycles before ``T``. Its last beat is at least 511 cycles later. The operation of ``x`` therefore starts within about 20 cycles of the later of ``T`` and the first beat of ``x + 1``, long before ``x + 1`` completes.

The cases that might seem to build a queue all fall under this argument:

- With the matcher at one beat per cycle against a pass of 519 cycles, each column waits at its first beat for the end of the pass that frees its bank, so the DP is at most 8 cycles behind and the queue holds one column.
- With ``stx_ready`` held low, the height stage stops and the ingress then waits for ring slots (section Back-pressure). Neither the DP nor the traceback waits for the egress.
- A frame of one or two columns after a long one ends with a sweep of 68 cycles, which starts within about 20 cycles of the first beat of the next frame's first column at the latest. That column completes at least 511 cycles after its first beat, so the next pass starts at least 480 cycles after the sweep.
- Clearing and setting ``run`` acts only in the ingress, where it ends a frame at a column boundary or drops a column after the stop timeout. A drop frees the bank without a completion.
- A frame start right behind a flush waits at most the 16 cycles of the flush at the traceback.

The lines of ``rtl/stx_dp.sv`` that handle a second queued column are unreached for this reason. They are the branch of line 158 that writes the tail, the case of a completion and a start in one cycle at lines 169 to 175, and the frame end that marks the tail at line 182. A scratch build of the testbench that printed the queue from inside the DP showed the same in all twelve runs, with at most one queued column, no completion in a start cycle, a start at most one cycle after it could first be taken, at most 16 cycles of wait at the traceback, and at least 512 cycles from a sweep's start to the next pass.

The other lines that the testbench leaves unreached are the default branch of the traceback's phase (``rtl/stx_traceback.sv`` line 130), which no state reaches, the test-mode branches of the reset and clear synchronizers (``rtl/stx_reset_sync.sv`` line 23, ``rtl/stx_clear_sync.sv`` line 20), which only the scan shift check drives, and the lag decision that a frame end would turn into the flush (``rtl/stx_dp.sv`` line 460, section Lag decision at a frame end). A traceback read that meets a backpointer write (``rtl/stx_traceback.sv`` lines 105 and 123) is reached by the ``restarts_late`` case of the ``framing`` run (section Traceback and backpointer writes).

Lag decision at a frame end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame end never finds the lag decision of the current operation waiting at the traceback, so the branch of ``rtl/stx_dp.sv`` line 425 that would turn it into the flush is not reached by any stimulus. This follows from the start interlock and the length of a walk. Cycles are counted from the cycle ``S`` in which an operation starts.

- An operation starts only in a cycle without a frame end in which any pending request is taken (lines 206 to 210), and the start clears the known argmin (lines 243 and 244). Requests come only from the argmin in ``S + 67`` (line 418) and from a frame end while the argmin is known (line 428), so none arises between ``S`` and ``S + 67``. Every walk still running at ``S + 68`` was therefore taken by ``S``.
- A walk keeps the traceback out of its idle phase for 16 cycles, and for one more with each backpointer write that it meets (``rtl/stx_traceback.sv`` lines 92 to 129). Writes come at least 64 cycles apart, so a walk meets at most one, and the traceback is idle from ``S + 18`` at the latest.
- The request raised in ``S + 68`` is therefore taken in that cycle (``rtl/stx_traceback.sv`` line 51), and the DP lowers it in the next (lines 435 and 436). A lag decision is never both valid and refused.
- The only request that waits is the repeated flush that a frame end from ``S + 68`` to ``S + 84`` raises while the lag decision's walk runs (line 428), and it is a flush already. A second frame end cannot come while it waits, because a frame end counts only once a column has completed since the last one (lines 147 and 191 to 199), and the next column completes at least 511 cycles after the beat that ended the frame.

The argument does not depend on the frame width, the matcher's timing, ``stx_ready`` or ``run``, so back-to-back short frames, frames of one to seven columns, aborts, stop timeouts and a cleared ``run`` all fall under it. The nearest case in the testbench is a frame end in the cycle ``S + 68`` of a lag decision (``restarts`` case, run ``framing``), where the idle traceback takes the decision and the repeated flush then waits 16 cycles behind it. A scratch build of the testbench that watched the traceback showed the same in all twelve runs. Every request raised at the argmin found the traceback idle, after at least 499 idle cycles, no lag decision waited, no frame end found a request waiting, and no walk kept the traceback busy for more than 17 cycles from its request to its return to idle. The ``framing`` run with the ``restarts_late`` case added left line 425 unreached as well.

Traceback and backpointer writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A traceback read meets a backpointer write only when a frame end stops a pass in one of two cycles of a group. Cycles are again counted from the start ``S`` of the operation. The DP issues index ``j`` of group ``g`` in cycle ``S + 1 + 64g + j`` (``rtl/stx_dp.sv`` lines 269 to 287), and the read, sum, state and lane registers follow one cycle apart. ``done_valid`` rises five cycles after index 63 of a group is issued (lines 490 to 500), and the word is staged and then written (lines 580 to 643). Word ``g`` is therefore written in the single cycle ``X + 7``, with ``X`` the cycle that issued index 63 of group ``g``, which is ``S + 71 + 64g`` for a pass that is not stopped. A request taken by the traceback in cycle ``T`` reads in ``T + 1`` from the issue phase and then in ``T + 4``, ``T + 7`` and on from the use phase (``rtl/stx_traceback.sv`` lines 67 to 79 and 104 to 129).

- A lag decision is taken in ``S + 68``, and so is a flush requested at the argmin after a frame end in group 0. It reads in ``S + 69`` and every three cycles to ``S + 81``. The only write within reach, word 0 in ``S + 71``, falls between the first two reads.
- A frame end in group 1 before ``S + 68`` comes before the argmin is known, and the pending decision becomes the flush at the usual time. From ``S + 68`` to ``S + 84`` the repeated flush waits for the lag decision's walk and reads from ``S + 86`` on, after word 0. Word 1 is never written, because the frame end stops the pass at once.
- A later frame end in cycle ``F``, with the argmin known and no complete column queued, requests the repeated flush from ``F + 1`` (``rtl/stx_dp.sv`` line 428) and stops the pass at once (lines 265 to 267). The idle traceback reads in ``F + 2``, ``F + 5``, ``F + 8`` and ``F + 11``. The newest complete group's word is written in ``X + 7``, so a read meets it when the frame end comes in ``X + 2`` or ``X + 5``, at index 1 or 4 of the next group.

With the matcher at full rate, a frame end caused by beat ``b`` of the column after the newest complete one comes in cycle ``S + b + 2``. A frame start at beat 128 or 131 of that column therefore meets the write of word 1, in the use phase (line 123) or in the issue phase (line 105). The ``restarts_late`` case does both, after six complete columns of a frame of width 12 each time. Before it was added, the frame ends of the testbench that stopped a pass came at index 3 to 5 and 37 of group 1, index 9 of group 3, index 44 of group 5 and one cycle after the last index of group 7, none of them a meeting cycle. The pass writes the slot of its own new column while the walk reads older slots, so the order changes no result, and the case's descriptors match the reference model.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ring slots 0 to 7
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34
     - one column of costs each, address = beat
   * - backpointers
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - 8 column slots of 8 words, address = slot * 8 + word

Each macro sits behind a wrapper that ties the BIST inputs off, the bit mask to all ones and ``A_DLY`` to 1. The ring macros read in 6.42 to 6.56 ns at the slow corner, so of the 8.33 ns period less 250 ps of uncertainty and 5% of derate about 1.3 ns remain after the read data. Every ``A_DOUT`` bus is therefore captured by a register beside its macro, with no logic between, and address, data and enables come from registers beside each pair of macros. The capture registers of a slot are clock-gated off except while it is read. At the fast corner the macros' address and data inputs need 0.34 to 0.41 ns of hold against about 0.1 ns of clock-to-output, so hold buffers are expected on them.

A ring slot is written only by the ingress while its column arrives, and read only by the height stage after the column is decided, so the single port never sees both. The backpointer memory is written once per group by the DP and read by the traceback; a read that meets a write waits one cycle.

Memory activity
~~~~~~~~~~~~~~~

A macro is enabled only in a cycle in which the schedule below writes or reads it, and in every such cycle. A cycle here is a rising edge of ``clk`` at which the macro's ``A_MEN`` is high; ``A_WEN`` high makes it a write, and the wrappers tie ``A_REN`` to its inverse. Columns are numbered ``s`` from 0 after each release of ``rst_n``, as in section Column schedule, and their beats from 0 to 511. The nine SRAMs draw 15.0 of the workload's 58.5 mW (release 1.2, ``make power-split``), so an enable that the schedule does not need is a power fault even when no output shows it.

Ring slot ``n`` (``n`` = 0 to 7):

- Writes. Each beat that belongs to a column ``s`` with ``s mod 8 = n`` is written once into slot ``n``, at the address of its beat number and with its data, at the second rising edge after the edge that transfers it at the pins: the beat register at the pins, then the registers beside the macro pair. A beat that no column keeps, because of a framing fault or while ``run`` is low outside a column, is not written. A column's writes therefore come at addresses 0, 1, 2 and on in order; a dropped column stops its run of addresses, and the next column, which takes its number, starts again at address 0 of the same slot.
- Reads. The height stage reads a decided column once, in 512 consecutive cycles at addresses 0 to 511, from the slot that holds it. It reads columns in the order in which they complete. The reads of column ``s`` begin after its last write and end before its descriptor is taken at the egress. A dropped column is never read.
- Nothing else enables a ring macro.

The backpointer macro (``slot`` = column number mod 8, address = ``8 * slot + word``):

- Writes. The pass of column ``c`` writes word ``g`` of slot ``c mod 8`` once the results of its group ``g`` are complete, for ``g`` = 0 to 7, so a pass's writes come in word order, 64 cycles apart. A column that is the first of its frame has no pass, and a frame-end sweep writes nothing. The pass that follows a frame's last complete column ``n`` starts once the data cost of ``n`` is final, unless the frame has ended by then, and column ``n`` then gets a sweep instead. A frame that ends at its width always ends first, because its end comes with its last column. A frame end after the pass has started stops it at the end of its group 0 or, when later, at once, so the pass leaves the words of its completed groups, at least word 0 and at most 8, and no other. The pass has always started when the frame ends with the drop of a column that had taken 64 beats, since the next operation starts within about 20 cycles of that column's first beat (section DP column queue).
- Reads. Each step of the traceback reads one word. A walk from the argmin ``a_k`` reads slots ``k``, ``k - 1`` and on down, one word each, at the word that holds the disparity being followed, 3 cycles apart (request, read, capture, use), one cycle later when the step meets a write. A lag decision (``k >= 5``) walks 5 steps. A frame's flush walks from ``a_n``, ``min(n, 5)`` steps, or ``min(n, 4)`` steps when the lag decision of column ``n - 5`` was made from the same ``a_n`` before the frame end.
- A write and a read never share a cycle: the write goes first. Nothing else enables the backpointer macro.

Counts per column and per frame, for a frame of complete columns at positions 0 to ``n``:

.. list-table::
   :header-rows: 1

   * - Case
     - Ring: writes, reads
     - Backpointers: writes, reads
   * - each column, steady flow
     - 512 into its slot, then 512 from it
     - 8 (its pass), 5 (one lag decision)
   * - stalls at the north port
     - as steady flow; each write two edges after its beat, so writes pause with the beats
     - as steady flow; the pass runs when the data cost is final
   * - back-pressure at the south port
     - as steady flow; a height pass starts later but its 512 reads are still consecutive, and the slot takes no write until they are issued
     - as steady flow; neither the DP nor the traceback waits for the egress
   * - frame start
     - no access beyond the first column's writes
     - no pass for the first column
   * - frame end
     - no access; a dropped column keeps the writes it had and is never read
     - ``8n`` for the passes, plus 0 to 8 for a stopped pass (0 when the frame ends at its width or before the pass starts, since its last column then gets a sweep, and at least 1 when a dropped column had taken 64 beats); ``5(n - 4)`` reads, or ``5(n - 4) + 4`` when the lag decision of column ``n - 5`` came before the flush, for ``n >= 5``, and ``n`` for ``n < 5``
   * - reset
     - none while ``rst_n`` is low, none after it until the first beat kept; complete columns not yet read are never read
     - none while ``rst_n`` is low; numbering starts again at column 0

The testbench checks this schedule in every run (section Memory activity check).

Memory activity check
~~~~~~~~~~~~~~~~~~~~~

The testbench checks the schedule above in every run, on the RTL, on the mutant builds and on both netlists of the gate-level runs. The two macros take a model of the project's own (``tb/stx_sram_models.sv``, named under ``[[macro]]`` in the sign-off configuration), which puts the kit's behavioural core beside a monitor. It therefore elaborates wherever a macro does, and the monitor reports every enabled cycle with its write, address and data to a package of the testbench (``tb/stx_activity_pkg.sv``). A checker bound from the testbench to the macro modules would do the same, but the sign-off's design check refuses a bind as a testbench reaching inside the design. The testbench reports the beats transferred at the pins, the framing mirror's verdict on each beat, the descriptors taken and the resets. No hierarchical name is used. The monitors do not know their slots, so each ring macro's slot is learned from the first column written into it, and the map must stay one to one for the whole run, across resets.

The check fails a run on any of the following:

- a ring write that does not carry the beat transferred two edges before, that breaks its column's run of addresses, that goes to a slot other than that of the current column, that writes a beat the framing mirror drops, or a beat that the mirror keeps and that is not written;
- a ring read outside a run of 512 consecutive cycles at addresses 0 to 511, from another slot than that of the oldest complete unread column, before that column's last write, or not finished before its descriptor is taken;
- a backpointer write out of word order, not exactly 64 cycles after the previous word, for a column whose predecessor's last beat came less than 64 cycles before, or for no column that is due a pass;
- a backpointer read that is not the next step of a walk, 3 cycles after the previous step or 4 when a write came between, that makes a sixth step, that starts a walk from an older column than the last walk, or that reads a word which the pass of that step's column has not written;
- any enable while ``rst_n`` is low, or with ``A_WEN`` and ``A_REN`` equal;
- at each quiet point (``STATUS.idle`` read as set, and the end of the run), a complete column that was never read, a column other than a frame's first without 8 backpointer words, a frame that ends at its width followed by a backpointer word, a frame whose dropped column had taken 64 beats followed by none, or walks that differ from the table's for any column.

Frames are known at the quiet points from the descriptors' column field and first and last flags, and a frame ends at its width when its column count equals the width of the case that sent it. Each run prints its counts, for example ``memory activity: ring slot 0 writes 8192 reads 8192, ..., backpointer writes 1008 reads 590, 128 columns, 2 frames`` for the workload.

The check is weaker than the schedule in these places. The word that a walk step reads is not checked against the disparity it follows, only against the words that its column's pass wrote, and the start of a walk is not timed against the argmin. A pass's column is inferred from its slot, so a missing pass is reported at the next quiet point rather than in its cycle. A stopped pass must leave a word only when a dropped column proves that it had started. While the testbench suspends its checks after a reset in traffic, only the rules that need no framing mirror apply, and a frame cut by a reset gets no count check. That a column is read only after it is decided cannot be seen at the pins. The counts of 8 words per pass 64 cycles apart hold at 8 lanes, the built count.

Clocks, resets and test
-----------------------

``clk`` runs the datapath at 8.33 ns. ``cfg_clk`` runs only the register port at 25 ns and is unrelated to ``clk``. The register port crosses by a four-phase request and acknowledge, each flag through a two-flop synchronizer. Address, write data and read data are held in registers that have no reset and load only while their own flag is low, so a transfer either completes once with its own data or does not complete. Each half of the handshake is cleared synchronously to its own clock, through two-flop synchronizers (``stx_clear_sync``), so its state and the load enables that it drives change only at rising edges of that clock: the cfg_clk half by ``cfg_rst_n``, the clk half by either reset. Each clear acts at the third rising edge of its clock after the reset falls, and one edge later if the synchronizer's first stage resolves late. The clk half, at least three times as fast, is therefore cleared before ``port_req`` falls and the held address and data can load again. The clk half loads the read data at the edge that ends its access cycle and acknowledges two edges later. ``rst_n`` clears the registers behind the read multiplexer at once, so its assertion can change the multiplexer's output inside an access cycle; the first stage of its clear synchronizer samples ``rst_n`` at the same edge, and a low sample clears the clk half at the second edge after it, before the acknowledge rises. An access that the reset has reached is therefore not acknowledged, and is served again after the reset. This holds while ``rst_n`` reaches that first stage, with its setup time, before the clears reach the read data's D pins within their hold time; ``make check-reset-race`` measures the margin on the layout at each corner. ``cfg_ack`` is a flip-flop that follows the acknowledge state and that the cfg_clk domain's reset synchronizer clears at once. Assertions in ``stx_sync``, ``stx_regs`` and ``stx_cfg_port`` check in every bench run that the handshake state changes only at rising edges of its clock. A further assertion in ``stx_regs`` checks that an access whose cycle ``rst_n`` fell in is not acknowledged in the three edges after its load edge. ``ERR.reset`` records that the clk domain was reset.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. While a domain is in reset its ports take nothing. The minimum reset length of four cfg_clk cycles lets the cfg_clk half's clear act before the reset ends, and the clk half, cleared from its third clk edge until the third after the release, never sees a request from before the reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.33 ns, ``cfg_clk`` 25 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Every flip-flop is a scan flip-flop, in nine chains stitched by location: chains 0 to 7 on ``clk`` and chain 8 on ``cfg_clk``, so the two domains never share a chain, and no chain ends on a synchronizer's first stage. In test mode the reset and clear synchronizers are bypassed by the pins. Clock gates are ``sg13g2_slgcp_1`` behind the ``stx_clock_gate`` wrapper, with ``scan_en`` on the test enable.

Floorplan
---------

The outline is 4:1 with its long edges north, toward the matcher, and south, toward the vision fabric. Starting utilization is the scan-replaced netlist's cell area plus the macro area over the core area, before placement, and it is 52%. The eight ring macros take 1.20 mm2 and the backpointer macro 0.05 mm2. The first synthesis of the full RTL at eight lanes (run r01) gives 0.88 mm2 of cells once every flip-flop is a scan flip-flop, so the core needs (1.25 + 0.88) / 0.52 = 4.11 mm2. At 4:1, with margins of 10.08 um east and west and 30.24 um north and south for the pins and the supply straps' ends, the floorplan script rounds this to the row and site grid (run r02):

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - die
     - 4,188.48
     - 1,047.06
     - 4.39
   * - core
     - 4,168.32
     - 986.58
     - 4.11

The two rows of four ring macros take 4 x 784.48 um of the core's width and leave a gap of 950 um at the centre of each row. The band between the rows is 986.58 - 2 x 191.34 = 604 um high, less the halos.

The outline is fixed at RTL freeze.

- North row: ring slots 0 to 3 in orientation R0 against the north core edge, pins facing south, with a gap of about 850 um at the centre for the north pins and the ingress registers.
- South row: ring slots 4 to 7 mirrored (MX) against the south core edge, pins facing north, with a centre gap of the same width that holds only the south pins, the register port's cfg_clk half, the synchronizers and the egress buffer.
- Centre band: the datapath. Accumulators below the ingress gap, DP state and lanes at the centre, the backpointer macro inside the band beside the lanes with its pins facing them and channels of at least 20 um on both long sides, and the height stage between the DP and the egress. Tables sit beside the units that read them. The write bus runs east and west along the band from the ingress gap, and the read tree back to the centre. No bus crosses a macro.
- Halos of at least 20 um around macros, with soft blockages in the channels' mouths.

Power uses Metal1 rails and TopMetal1 straps as the block's supply pins, with no TopMetal2. A Metal4 strap runs under each TopMetal1 strap and takes the rails' via stacks up to Metal4. Metal4 joins TopMetal1 through Metal5 pads placed only in the windows between reserved Metal5 tracks, and the SRAMs' Metal4 supply pins are crossed by Metal5 straps that also lie between reserved tracks. The static IR drop limit is 3% per rail.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built by ``flow/clock_tree.tcl`` before the tree builder runs, and finds its objects by query. Its structure follows the band.

- A root buffer (``sg13g2_buf_8``, which drives 78 fF) sits beside the ``clk`` pin in the south gap and drives a Metal4 drop to the centre of the band.
- The trunk is a binary tree along the band, 62% of the way up from the south row, above the backpointer macro. The centre node feeds nodes at one and three quarters of the core's width, and so on to eight taps at (2k + 1)/16 of the width, 521 um apart. Every tap sees the same buffer count and the same wire length, so the trunk needs no balancing of its own. Its horizontal wires run on Metal5 between the reserved tracks, and its drops on Metal4. The trunk nodes, which drive 140 to 340 fF of wire and pins, are ``sg13g2_buf_16``; the taps, which drive 62 fF to the roots of their trees, are ``sg13g2_buf_8`` (loads as extracted on release 1.1, run r20).
- Every register and every narrow clock gate is connected to the tap of its eighth of the core. Below each tap the tree builder grows the leaves, in clusters of at most eight sinks (the kit's fanout limit) with repeaters at most 200 um apart, and it also grows the tree below each clock gate. The clock gates are part of the tree, with ``scan_en`` on their test enable.
- The builder's cells are sized to their loads (``flow/config.mk``): ``sg13g2_buf_4`` for the leaves and the levels, ``sg13g2_buf_8`` at the root of each tree, and no dummy loads. A leaf drives at most eight clock pins of about 2.9 fF and 20 to 50 fF of wire, which ``sg13g2_buf_4`` drives with 76 ps of transition at typical, at a quarter of the internal energy of ``sg13g2_buf_16``. Release 1.1's builder, given no buffer list, took ``sg13g2_buf_16`` for every one of its 2,814 buffers and added 248 dummy loads, and that tree drew 22.6 mW of the workload's 71.1 mW (run r20).
- The nine memory clock pins and the wide clock gates (more than 32 registers: the capture gate of each ring slot, the data gate of each pair and the gates of the final accumulators) each have an ``sg13g2_buf_8`` in front of them, fed through a branch node that serves at most eight of them. A memory's branch node hangs on the trunk node above its tap, and a wide gate's on the trunk node one level higher, since the trees below the wide gates are the deepest of the block: fed from the node above the tap, the accumulator's final gates came 0.13 to 0.32 ns after the median on the placement with spare cells, and the leaf balancing padded 504 leaves (run r28). An early gate gets a balancing stage at its own clock pin instead. A memory thus sees the clock one leaf tree earlier than its registers, which the read path into the capture registers needs (about 1.3 ns of the period remain after the read data) and which also covers the macros' 0.34 to 0.41 ns of input hold at the fast corner. No delay chain is used at the root.
- After the tree builder, ``flow/clock_leaves.tcl`` splits each leaf cluster whose registers lie on both sides of a macro: the registers on the far side get a buffer of their own, fed from the same net, or the buffer moves to them when none is left on its side. The builder clusters by distance alone, and one cluster of 1.1 ran from its buffer south of the backpointer macro to five registers north of it across the macro on TopMetal1. The builder places a repeater on a level's wire only every 200 um, so that levels with shorter segments merge into one net; the same step splits the loads of any clock net that drives more than eight cells (the kit's fanout limit) into groups of at most eight, by halving the longer side of their box, each group behind a new ``sg13g2_buf_4``. It then sizes up any tree cell whose output transition at the slow corner exceeds 0.15 ns (about 0.10 ns at typical, against the clock-pin limit of 0.15 ns at typical), since the builder's own sizing left a few leaves with long wires on ``sg13g2_buf_4``. Before all this, each free-running leaf of fewer than four registers hands them to the nearest leaf of the same parent net that then has eight at most, all within 100 um in x and y, and its buffer goes: the builder clusters within 50 um, and left 73 such leaves on release 1.3 where registers lie sparse (run r26).
- ``flow/clock_balance.tcl`` then pads each branch below a tap or a wide gate whose registers arrive more than 80 ps before the median of all registers at the slow corner, with ``sg13g2_buf_8`` at the branch's root. Taps with few registers (the ends of the core) and the wide gates near the core's ends need this. With buffers sized to their loads a level of the builder's tree costs about 0.2 ns at the slow corner, and the builder puts sibling leaves up to a level apart, so that the registers of one tree spread by up to 0.3 ns. The same script therefore gives every clock net whose registers' mean arrival lies more than 0.25 ns ahead of the latest net's a delay stage, in rounds: an ``sg13g2_buf_2`` in front of a leaf buffer that drives registers alone, or an ``sg13g2_buf_4`` between a cell and its registers where the cell also drives buffers. A leaf buffer larger than ``sg13g2_buf_4`` that drives registers alone is taken one size down instead, and goes back if its transition then exceeds 0.15 ns; the builder gives the trees below the clock gates ``sg13g2_buf_8`` leaves. Since every leaf is padded against the latest, a late branch costs a stage on most leaves: ahead of the leaf rounds, each branch whose registers arrive more than 0.10 ns after the median has the builder's cells above its leaves taken one size up, in up to two rounds. On the placement of release 1.4 the accumulator's final gates and the gate tree of tap 4 came 0.17 to 0.21 ns after the median, and without this step the balancing padded 1,189 of 1,723 leaves (run r26).
- Every net above the leaf level routes on Metal4 and Metal5 only. The global router gives that range to clock nets that drive no register clock pin. It takes a clock gate's clock pin for a register's, so every net above the leaf level is routed again with the range set explicitly (``route_trunks_high`` in ``flow/kit/clock_layers.tcl``).
- The detailed router reaches a pin from Metal4 straight above it only where no Metal4 supply strap lies over the pin. After the tree is built and its new cells are legalised, each tree cell with a signal pin within 1.2 um of a strap is moved by whole sites, in its row or up to four rows away, to the nearest free spot clear of the straps, and every tree cell is kept where it then is (``tree_cells_off_straps`` in ``flow/clock_routes.tcl``).
- The nets above the leaf level are detailed-routed first and alone, with the other nets' guides taken away, and are then held as special wiring while the flow routes the other nets, so that those nets' pin access and detours cannot push them down to Metal2 and Metal3 (``flow/route_tree_first.tcl``, run by ``make grt`` in a session of its own, and ``flow/post_detail_route.tcl``). A net that this first route leaves with a router marker is not held, and is routed again with the rest. The closure ECO's routes do not hold them, since its third round stopped inside the router with them held (run r15b), so after the ECO each net above the leaf level that its routes took below Metal4 beyond a pin's via stack is routed again alone, on Metal4 and Metal5, with every other net held (``flow/eco_tree_layers.tcl``). Last, any signal net that the ECO's router reports still name is routed again alone below Metal5, with new guides and every other net held (``flow/eco_markers.tcl``): the ECO's rounds, which route with every net's guides, left a 500 um north-south net with Metal5 spacing markers against the reserved tracks in every round (run r21).

``cfg_clk`` has 76 sinks in the south gap and is built by the tree builder alone.

The table compares the routed layouts of runs r13, r14, release 1.1 and release 1.2 (run r21), each read with the sign-off's extraction. Insertion and skew are those of the register clock pins; power is the tree's clock buffers on the workload at typical (``make power-split``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree (r13)
     - Trunk tree (r14)
     - Release 1.1
     - Tree sized to its load (r21, release 1.2)
   * - clock nets above the leaf level
     - 1,719
     - 1,500
     - 1,500
     - 1,619
   * - insertion at slow
     - 2.634 to 3.448 ns
     - 1.790 to 2.182 ns
     - 1.826 to 2.212 ns
     - 1.881 to 2.241 ns
   * - skew at slow
     - 0.814 ns
     - 0.392 ns
     - 0.386 ns
     - 0.360 ns
   * - insertion at typical
     - 1.711 to 2.211 ns
     - 1.169 to 1.424 ns
     - 1.194 to 1.440 ns
     - 1.218 to 1.439 ns
   * - skew at typical
     - 0.500 ns
     - 0.255 ns
     - 0.246 ns
     - 0.221 ns
   * - insertion at fast
     - 1.192 to 1.535 ns
     - 0.825 to 1.013 ns
     - 0.842 to 1.002 ns
     - 0.835 to 0.984 ns
   * - skew at fast
     - 0.343 ns
     - 0.188 ns
     - 0.161 ns
     - 0.149 ns
   * - memory clock pins at slow
     - 2.862 to 3.261 ns
     - 1.125 to 1.227 ns
     - 1.162 to 1.235 ns
     - 1.155 to 1.235 ns
   * - clock-pin transition at typical
     - not recorded
     - not recorded
     - 68 ps
     - 90 ps
   * - clock buffers' power
     - not recorded
     - not recorded
     - 22.597 mW
     - 10.233 mW

In scan shift the same tree carries both clocks at 40 ns, and the clock gates are held open by ``scan_en``, so the shift paths see the functional tree.

Product rules
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Implementation
     - Report item
   * - a cell with five or more signal pins gets one site (0.48 um) of padding on each side
     - the list is read from the kit's LEF at build time and given to every placement and legalization step
     - every such cell has no other logic cell within one site on either side
   * - one Metal5 track in three, uniform over the outline, belongs to the chip
     - routing obstructions on every third track of the block's Metal5 grid over the whole outline; the abstract leaves them open
     - no block shape on a reserved track
   * - clock nets above the leaf level on Metal4 and Metal5 only
     - layer range set on those nets before global routing
     - no such wire below Metal4 beyond a pin's via stack
   * - TopMetal2 belongs to the chip
     - top routing and supply layer TopMetal1
     - nothing on TopMetal2

Spare cells
-----------

The layout carries spare cells in its base layers, so that a change of function found after the masks are made needs new metal masks only. They stand in islands, each with the same mix. The table below is the flow's source: ``scripts/spare_mix.py`` writes it to ``flow/spare_mix.tcl``, which is committed, and ``make check-spare-mix`` fails when the two differ. The name column is the kind's part of each instance name.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Cell
     - Count
     - ECO it serves
   * - register bit
     - flop
     - sg13g2_sdfrbpq_1
     - 1
     - a new or corrected register bit, a scan flip-flop like every other register
   * - load enable
     - mux
     - sg13g2_mux2_1
     - 1
     - the spare register's load enable (its output fed back to the data input), or a two-way data select
   * - decode and gating
     - nand
     - sg13g2_nand2_1
     - 1
     - a decode term, or an enable gated by a condition
   * - decode and gating
     - nor
     - sg13g2_nor2_1
     - 1
     - a decode term with active-low inputs, or a clear forced by a condition
   * - and-or-invert
     - aoi
     - sg13g2_a21oi_1
     - 1
     - a term added to a decode or a select, inverted
   * - or-and-invert
     - oai
     - sg13g2_o21ai_1
     - 1
     - a condition added to a gating term, inverted
   * - datapath bit
     - xor
     - sg13g2_xor2_1
     - 1
     - a sum, compare or parity bit; with the inverter, an xnor
   * - polarity
     - inv
     - sg13g2_inv_1
     - 1
     - a signal's polarity
   * - drive
     - buf
     - sg13g2_buf_8
     - 1
     - a rerouted long net; the placement repair's buffer for long nets (1,064 on release 1.4)
   * - tie low
     - lo
     - sg13g2_tielo
     - 3
     - holds the island's inputs, eight at most on each (the kit's fanout limit); an ECO takes a constant 0 here
   * - tie high
     - hi
     - sg13g2_tiehi
     - 1
     - a constant 1 for an ECO, output open

An island thus holds 13 cells, 9 of them logic with 22 inputs. The stage ``flow/spares.tcl`` makes the islands after global placement, once the scan chains are stitched and before the repair steps and the tree, in the same hook (``POST_GLOBAL_PLACE_TCL``):

- Islands lie on a lattice of diamonds of Manhattan radius ``KNOLL_SPARE_REACH``, 135 um: points 270 um apart in rows 135 um apart, every other row shifted by 135 um, whose diamonds cover the whole core. A point becomes an island when at least ``KNOLL_SPARE_FLOPS`` (25) flip-flops of the globally placed design lie in its diamond.
- Dense logic gets more. Each point midway between two neighbouring points of a row becomes an island as well when its diamond holds more than ``KNOLL_SPARE_DENSE`` (1,020) placed cells, 2.8 cells in 100 um2. On release 1.4's global placement that adds 12, all over the lane array, the accumulators and the register port.
- An island keeps 70 um off the edge of a ring macro, beyond its halo and the lines of capture registers along its pins (up to 45 um from the edge on release 1.4), so that it does not crowd the ring's buses, and 35 um off the backpointer macro. A point that falls inside is moved to the nearest place outside.
- Last, the flip-flops still out of reach get islands one at a time. The westmost of them gets the island, east of it or level with it and within the reach, that reaches most of those left. These islands line the capture registers of the ring and the sparse ends of the band. The final reach target is 150 um. The 15 um left cover the island's own extent, its legalisation and the repairs' moves: at a radius of 140 um a trial's worst flip-flop was at 149.0 um after detailed placement.
- Each island's cells are put in two neighbouring rows at its point and legalised with every other cell, with the padding rule applied to them by master, as to every other cell.

Each spare is named ``spare_<island>_<kind><n>``, for example ``spare_i017_flop0``, with islands numbered from ``i000`` in the order they are made; the tie nets are ``spare_<island>_lo<n>_net``. Every input goes to a tie-low cell of its own island, and every output is left unconnected. The flip-flop's clock, scan enable, scan data and data are tied low and its reset is held active, so it holds a known 0, also in gate simulation. The gates, the ties and the tie nets are ``dont_touch``. The flip-flops are left free, since a ``dont_touch`` flip-flop stops the tree builder (ODB-0370); their tied clock pins keep them out of the clock tree, and the stage runs after the scan chains are stitched, so they stay out of the chains.

Planned size
------------

The specification estimated about 31,000 cells as placed, and the plan expected about 25,800 cells at synthesis (run r01). At eight lanes, the smallest supported count, the layout of run r16 holds 56,265 cells as placed and routed, so the planned size is corrected to about 56,000 cells. The design keeps its function and its lanes, and the figure follows from the units below and from what the physical flow adds to them.

A synthesis of the frozen RTL with the flow's settings (``ABC_AREA = 1``, the slow corner's libraries, the same cells left out) but with every module kept as a hierarchy of its own (``SYNTH_HIERARCHICAL = 1``) gives each unit's share. Buffers and ties are left out, as the flow removes the synthesis buffers and makes its own ties.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic
     - Flip-flops
     - Clock gates
     - Cells
   * - free-space DP
     - 15,919
     - 3,264
     - 128
     - 19,311
   * - column accumulators
     - 6,248
     - 1,963
     - 72
     - 8,283
   * - register block
     - 3,310
     - 2,084
     - 192
     - 5,586
   * - height stage
     - 2,318
     - 304
     - 0
     - 2,622
   * - slice ring
     - 1,556
     - 941
     - 12
     - 2,509
   * - decision store
     - 626
     - 152
     - 0
     - 778
   * - egress
     - 592
     - 131
     - 0
     - 723
   * - backpointer store and traceback
     - 371
     - 171
     - 0
     - 542
   * - ingress
     - 312
     - 134
     - 0
     - 446
   * - reset synchronizers and top level
     - 30
     - 6
     - 0
     - 36
   * - all units
     - 31,282
     - 9,150
     - 404
     - 40,836

The flat synthesis of the flow optimizes across the units' boundaries and gives 39,469 cells without buffers, delay cells and ties in runs r14 and r16, as the sign-off counts them, 3.3% fewer. The DP, with its two state banks and eight lanes, holds nearly half of them.

The physical flow then adds 16,858 cells, 43% of the synthesized count, where the estimate's 31,000 over 25,800 allowed about 20%. The layout of r17 and r18 counts them by kind as follows. Fill cells (434,011) are not counted, no tap or decap cell is placed, and the nine SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in r17 and r18
     - Source
   * - logic
     - 29,978
     - synthesis, 2,411 of them inverters (the clock tree's 176 inverters are counted with the tree)
   * - flip-flops
     - 9,087
     - synthesis, all scan flip-flops after the floorplan step
   * - clock gates
     - 404
     - synthesis
   * - repair and port buffers
     - 9,514
     - timing and electrical repair from placement to the closure ECO, and the port buffers
   * - clock tree buffers and inverters
     - 3,138
     - the trunk and branches of ``flow/clock_tree.tcl``, the tree builder's leaves and 23 balancing buffers of ``flow/clock_balance.tcl``
   * - tie cells
     - 2,832
     - one for every tied pin, 1,876 of them at the SRAMs' tied inputs
   * - hold cells
     - 998
     - hold repair, 996 delay cells and 2 buffers
   * - antenna diodes
     - 376
     - the flow's antenna repair and the closure ECO, 61 of them beside gates near their antenna limit
   * - all
     - 56,327
     -

The first three rows add up to the same 39,469 as the synthesis. The planned size is therefore about 39,500 synthesized cells and about 16,800 added in layout, 56,000 in all. This is inside the sign-off configuration's 62,000 cells.

The layout of r16 (release 1.0) had 62 cells fewer, 315 antenna diodes and 9,513 repair and port buffers, with the other kinds as above. The closure ECO since commit 064abda, which puts a diode beside each gate near its antenna limit, added 61 antenna diodes and one buffer on the same base. ``scripts/count_cells.py`` on the layout of r17 gives 39,645 logic cells, 12,478 buffers, 996 delay cells, 2,832 ties and 376 antenna diodes, 56,327 in all. The table splits the buffers and the logic cells into the tree's cells, named by the tree steps, and the others, as ``scripts/power_split.py`` does on r18's sign-off, whose 3,138 tree cells equal those that the trace from the clock pins found on r16.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - clk
     - 8.33 ns at slow, 1.08 V, 125 C with 5% OCV, hold also at fast; uncertainty 250 ps setup, 50 ps hold
   * - cfg_clk
     - 25 ns, asynchronous to clk
   * - scan shift
     - 40 ns on both clocks
   * - north edge
     - cost inputs 3.3 ns, ``cost_ready`` 3.7 ns
   * - south edge
     - ``stx_*`` 4.2 ns, register port 11 ns on cfg_clk
   * - outline
     - 4:1, 52% starting utilization
   * - layers
     - Metal1 to TopMetal1 less the reservations, IR drop within 3% per rail
   * - column period
     - at most 520 cycles at 8 lanes, 512 at 10 to 12
   * - latency
     - at most ``6P + 620`` cycles from a column's last beat to its descriptor
   * - cells
     - about 31,000 as placed

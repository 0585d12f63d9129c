knoll-stx integration notes
===========================

knoll-stx is delivered as a hard macro in IHP SG13G2: its GDS, a LEF abstract, a Liberty timing model for each of the slow, typical and fast corners, the final netlist, SPEF for each corner and the SDC of each mode. This document gives what the chip must provide and what it may use over the block. Every figure below names the release or run that made it. The views committed in ``views/`` are those of release 1.7 (commit ed54b5c, runs/release-1.7.rst). Sections Release 1.7, Outline and pins, Port timing, Timing exceptions and Resets give 1.7's figures; the other sections keep the figures of the releases that they name, since 1.7 keeps the outline, pins, supplies, modes and port budgets of 1.4 to 1.6. The port timing and clock arcs were read from the timing models by ``scripts/view_figures.py``. The releases before 1.4 are described in their records (runs/release-1.0.rst to runs/release-1.3.rst) and in this document at their commits.

Release 1.7
-----------

Release 1.7 carries a new layout of a changed register port (runs/release-1.7.rst, run r31). Three things change for the chip.

**A register transfer takes two clk cycles longer.** The clk half acknowledges a transfer two clk edges after the edge that loads it, and drops the acknowledge when the synchronous clear of ``rst_n`` acts in between. A transfer whose load edge met the fall of ``rst_n`` is then served again after the reset, and a read returns either the value before the reset or the value after it, never a mix of their bits (interface document, sections Register port and Resets). A transfer takes about five clk cycles and six cfg_clk cycles: the bench measures 225 ns for one read at 120 MHz and 40 MHz, where 1.6 took 200 ns.

**The reset ports carry an input delay.** Both modes' SDCs give each reset port an input delay of zero on its own clock::

    set_input_delay -clock clk -max 0.0 [get_ports rst_n]
    set_input_delay -clock cfg_clk -max 0.0 [get_ports cfg_rst_n]

and the written SDCs in ``views/`` hold the same as ``set_input_delay 0.000000 -clock [get_clocks {clk}] -rise -max -add_delay [get_ports {rst_n}]`` and its ``-fall`` twin (likewise for ``cfg_rst_n``). The delay only gives the reset paths a start point, so that the one-period bound of the reset exception also times the paths from each port into the first stages of the three clear synchronizers, which sample the resets at D pins and which 1.6 left untimed (section Timing exceptions). The chip drives the reset ports as before: asserted asynchronously, released without regard to either clock (section Resets).

**New timing models.** The models change with the new layout. The reset ports' arcs now hold both the recovery to the reset synchronizers and the setup to the clear synchronizers' first stages, which the models give as one setup arc (section Port timing). ``make check-clock-tree`` on the final layout gives the clk registers' insertion at 1.923 to 2.339 ns at slow (1.6: 1.971 to 2.566 ns), 1.232 to 1.509 ns at typical and 0.842 to 1.033 ns at fast, and the memory clock pins' at 1.120 to 1.217 ns at slow; cfg_clk's at 0.499 to 0.533 ns at slow.

On the layout ``make check-reset-race`` gives the margin by which the first stage of ``u_rst_clk_clear_sync`` samples a fall of ``rst_n`` before that fall can change the held read data at the load edge: 1.331 ns at slow, 0.709 ns at typical and 0.356 ns at fast. The chip has no part in it, since both paths start at the one pin.


Release 1.5
-----------

Release 1.5 carries a new layout with spare cells in its base layers (runs/release-1.5.rst), built by one ``make signoff`` from an empty build. The outline, pins, supplies, modes, SDCs, exceptions and port budgets are those of 1.4. For the chip, the timing models change with the new placement and tree. ``make check-clock-tree`` on the final layout gives the clk registers' insertion at 1.828 to 2.201 ns at slow (1.4: 1.923 to 2.259 ns), 1.162 to 1.401 ns at typical and 0.792 to 0.951 ns at fast, and the memory clock pins' at 1.089 to 1.172 ns at slow (1.4: 1.151 to 1.319 ns). The spares and the metal-only ECO that uses them are described in section Spare cells.

Release 1.4
-----------

Release 1.4 carries a new layout (runs/release-1.4.rst, whose section What ran gives how it was built). The outline, pins, supplies, modes, exceptions and port budgets are those of 1.3. Three things change for the chip.

**A data-net transition limit.** Both modes' SDCs hold one new line, and so do the written SDCs in ``views/``::

    set_max_transition 0.75 [current_design]

It bounds every data net of the block at 0.75 ns at the slow corner, where 1.3's register-port read select reached 1.38 ns. The block is signed off without crosstalk analysis, and a slow edge on a long net is the most exposed to a neighbour's coupling. The limit applies inside the block; the chip's own nets at the block's pins keep the limits the chip sets.

**A setup guard band.** The block meets +0.42 ns of setup at the slow corner (5% of the 8.33 ns period) in both modes, against +0.078 ns on 1.3, as margin for coupling delay that the sign-off does not time. Its hold and its port budgets are unchanged.

**The timing models' arcs.** Every arc moved with the new layout. The worst of each group of ports over its bits and both edges, from ``scripts/view_figures.py`` on the models of 1.3 and 1.4, in ns (setup and hold, or clock to output at 10 fF, largest and smallest):

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - slow, 1.3
     - slow, 1.4
     - typical, 1.4
     - fast, 1.4
   * - ``cost_valid``, ``cost_sof``, ``cost_soc``
     - setup, hold to clk
     - 1.881, 1.207
     - 1.407, 1.165
     - 0.810, 0.779
     - 0.472, 0.556
   * - ``cost_data``
     - setup, hold to clk
     - -0.906, 1.232
     - -0.896, 1.205
     - -0.577, 0.788
     - -0.405, 0.537
   * - ``stx_ready``
     - setup, hold to clk
     - 0.331, 1.496
     - 0.203, 1.448
     - 0.091, 0.920
     - 0.001, 0.632
   * - ``scan_in[7:0]``
     - setup, hold to clk
     - -0.683, 1.357
     - -0.634, 1.354
     - -0.468, 0.841
     - -0.349, 0.565
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup, hold to cfg_clk
     - 0.606, 0.274
     - 0.506, 0.043
     - 0.285, 0.030
     - 0.155, 0.020
   * - ``scan_in[8]``
     - setup, hold to cfg_clk
     - 0.130, 0.006
     - 0.089, 0.023
     - 0.043, 0.023
     - 0.017, 0.026
   * - ``rst_n``
     - recovery to clk
     - -1.588
     - -1.613
     - -1.051
     - -0.729
   * - ``cfg_rst_n``
     - recovery to clk, cfg_clk
     - -1.483, -0.110
     - -1.567, 0.034
     - -1.023, 0.008
     - -0.711, -0.005
   * - ``cost_ready``
     - clock to output from clk
     - 3.307 (3.215)
     - 2.859 (2.817)
     - 1.778 (1.750)
     - 1.175 (1.161)
   * - ``stx_valid``, ``stx_data``
     - clock to output from clk
     - 2.887 (2.545)
     - 3.068 (2.581)
     - 1.900 (1.643)
     - 1.245 (1.102)
   * - ``scan_out[7:0]``
     - clock to output from clk
     - 3.221 (2.527)
     - 2.720 (2.487)
     - 1.755 (1.580)
     - 1.224 (1.071)
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output from cfg_clk
     - 1.319 (1.141)
     - 1.258 (1.021)
     - 0.771 (0.636)
     - 0.499 (0.421)
   * - ``scan_out[8]``
     - clock to output from cfg_clk
     - 1.238 (1.222)
     - 1.047 (1.039)
     - 0.652 (0.648)
     - 0.431 (0.428)

The clock pins' insertion delays in the models (``min_clock_tree_path`` to ``max_clock_tree_path``) are, at slow, typical and fast: clk 1.144 to 2.259, 0.742 to 1.460 and 0.513 to 0.999 ns (1.3 at slow: 1.149 to 2.241 ns); cfg_clk 0.498 to 0.522, 0.312 to 0.325 and 0.207 to 0.215 ns (1.3 at slow: 0.546 to 0.641 ns). The largest changes for the chip are the cost ingress's setup, 0.47 ns shorter at slow, the egress's clock to output, 0.18 ns longer at slow, and the register port's input hold, 0.23 ns shorter at slow.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 4,188.48 x 1,047.06 um, aspect 4:1, long edges north and south, fixed at RTL freeze (r05)
   * - core
     - 10.08 um from the east and west edges, 30.24 um from the north and south edges
   * - signal pins
     - 233, Metal2, 0.2 x 0.8 um at the die edge, on a 1.92 um step
   * - supply pins
     - ``VDD`` and ``VSS`` on TopMetal1, 55 straps each

The long edges face the two neighbours. The cost ingress sits at the centre of the north edge, toward the matcher, and every other pin at the centre of the south edge, with ``clk`` at the die's centre line (x = 2,094.24 um). The east and west edges carry no pins. The table below is generated by ``scripts/pin_table.py`` from the LEF abstract of release 1.7 in ``views/``, and those of r13, r14, r16, r17 and release 1.2 gave the same table. The x coordinates are those of the pin centres, from the die's west edge, and a bus's bits lie on consecutive steps between the two ends given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Direction
     - Layer
     - x of the pin centres (um)
   * - north
     - ``cost_valid``
     - input
     - Metal2
     - 2,029.92
   * - north
     - ``cost_sof``
     - input
     - Metal2
     - 2,031.84
   * - north
     - ``cost_soc``
     - input
     - Metal2
     - 2,033.76
   * - north
     - ``cost_data[63:0]``
     - input
     - Metal2
     - 2,035.68 (bit 0) to 2,156.64 (bit 63)
   * - north
     - ``cost_ready``
     - output
     - Metal2
     - 2,158.56
   * - south
     - ``scan_out[8:0]``
     - output
     - Metal2
     - 1,927.20 (bit 8) to 1,942.56 (bit 0)
   * - south
     - ``scan_in[8:0]``
     - input
     - Metal2
     - 1,944.48 (bit 8) to 1,959.84 (bit 0)
   * - south
     - ``scan_en``
     - input
     - Metal2
     - 1,961.76
   * - south
     - ``test_mode``
     - input
     - Metal2
     - 1,963.68
   * - south
     - ``stx_data[63:0]``
     - output
     - Metal2
     - 1,965.60 (bit 63) to 2,086.56 (bit 0)
   * - south
     - ``stx_valid``
     - output
     - Metal2
     - 2,088.48
   * - south
     - ``stx_ready``
     - input
     - Metal2
     - 2,090.40
   * - south
     - ``rst_n``
     - input
     - Metal2
     - 2,092.32
   * - south
     - ``clk``
     - input
     - Metal2
     - 2,094.24
   * - south
     - ``cfg_clk``
     - input
     - Metal2
     - 2,096.16
   * - south
     - ``cfg_rst_n``
     - input
     - Metal2
     - 2,098.08
   * - south
     - ``cfg_req``
     - input
     - Metal2
     - 2,100.00
   * - south
     - ``cfg_we``
     - input
     - Metal2
     - 2,101.92
   * - south
     - ``cfg_ack``
     - output
     - Metal2
     - 2,103.84
   * - south
     - ``cfg_addr[7:0]``
     - input
     - Metal2
     - 2,105.76 (bit 0) to 2,119.20 (bit 7)
   * - south
     - ``cfg_wdata[31:0]``
     - input
     - Metal2
     - 2,121.12 (bit 0) to 2,180.64 (bit 31)
   * - south
     - ``cfg_rdata[31:0]``
     - output
     - Metal2
     - 2,182.56 (bit 0) to 2,242.08 (bit 31)

The north pins have their edge at y = 1,046.26 to 1,047.06 um and the south pins at y = 0 to 0.8 um. ``make views`` checks the abstract with ``scripts/pin_table.py --check``: one Metal2 shape of 0.2 x 0.8 um per signal pin, the ``cost_*`` pins on the north edge and all others on the south edge on a 1.92 um step, ``clk`` at the centre, the supply pins on TopMetal1 alone, every reserved Metal5 track open and nothing on TopMetal2. The abstract of release 1.7 in ``views/`` passes, with 728 of 728 reserved Metal5 tracks open.

Supplies
--------

The supply pins are the block's TopMetal1 straps, 2.2 um wide, running north to south over the core from y = 30.02 to 1,017.04 um. ``VDD`` and ``VSS`` alternate every 37.8 um, so each net has a strap every 75.6 um (55 each, the easternmost ``VDD`` strap at x = 4,142.78 to 4,144.98 um). The chip connects to them from TopMetal2, which the block does not use.

Inside the block, Metal1 rails (0.44 um) take the cells' supply, a Metal4 strap of the same width and pitch lies under each TopMetal1 strap and takes the rails' via stacks, and Metal5 pads join Metal4 to TopMetal1 in the windows between reserved Metal5 tracks. The SRAMs' Metal4 supply pins are crossed by Metal5 straps in the same windows.

The static IR drop limit is 3% per rail, the block's own share measured from its TopMetal1 pins, so the chip's grid must deliver the supply at those pins with its own drop on top. The release run of 1.2 found 0.059% (0.71 mV) on ``VDD`` and 0.077% (0.93 mV) on ``VSS`` with ideal supplies at the 55 pin shapes of each net, at 58.5 mW on the bench workload (typical corner, functional mode); 1.1 had 0.086% and 0.095% at 71.1 mW.

Power
-----

The sign-off computes the power of every instance with the activity of the bench workload, at the typical corner in the functional mode. ``make power-split`` sorts it by cell kind with ``scripts/power_split.py``. On the layout of release 1.2 (run r21's T7, the clock tree sized to its load), from its release run, it gives, beside release 1.1's (the layout of r17, r18 and 1.1):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
     - 1.1 total (mW)
   * - clock buffers
     - 3,006
     - 4.800
     - 5.432
     - 10.233
     - 17.5%
     - 22.597 (3,138 cells)
   * - flip-flops
     - 9,087
     - 18.300
     - 0.946
     - 19.252
     - 32.9%
     - 19.339
   * - SRAMs
     - 9
     - 15.006
     - 0.027
     - 15.037
     - 25.7%
     - 15.037
   * - other buffers and delay cells
     - 9,984
     - 1.371
     - 6.063
     - 7.436
     - 12.7%
     - 7.510
   * - logic
     - 29,978
     - 2.062
     - 3.692
     - 5.757
     - 9.8%
     - 5.832
   * - clock gates
     - 404
     - 0.757
     - 0.010
     - 0.767
     - 1.3%
     - 0.787
   * - total
     - 52,468
     -
     -
     - 58.482
     - 100%
     - 71.101

Leakage is 0.020 mW in all. The table leaves out the tie cells, antenna diodes and fill cells, which draw 0.2 uW of leakage. The clock tree's buffers and the clock gates take 18.8% of the total (1.1: 32.9%), and the flip-flops' 19.3 mW is nearly all internal power, most of it at the clock pin. ``make clock-tree-report`` gives the tree by level (``scripts/clock_tree_report.py``). On r21 the builder's free-running trees below the taps draw 7.937 mW in 741 cells, the trees below the 404 clock gates 0.830 mW in 2,166 cells, the trunk, branch, register-split and balancing buffers 1.361 mW in 78, and the cfg_clk tree 0.104 mW in 21; the tree has no dummy loads (1.1: 248, 1.112 mW). 6,528 of the 9,087 registers sit below a clock gate, whose enable passes 0 to 22% of clock edges in the workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 120 MHz (8.33 ns) in functional use, from a driver no weaker than ``sg13g2_buf_4``
   * - ``cfg_clk``
     - 40 MHz (25 ns) in functional use, asynchronous to ``clk``. cfg_clk may stop between register transfers.
   * - both clocks in functional use
     - Either clock may run slower, with clk at least three times as fast as cfg_clk.
   * - both clocks in scan shift
     - 25 MHz (40 ns)

The clock trees' insertion delay from the pin to the registers was measured by ``scripts/check_clock_tree.tcl`` (``make check-clock-tree``) on the layout of release 1.2 (run r21's T7), with its sign-off run's extracted parasitics, one session per corner and mode. The functional and shift modes gave the same figures. Release 1.1's, from the layout of r17, are beside them. Section Release 1.7 gives the insertion on release 1.7's layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion to the registers, min, mean and max (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
     - Worst clock-pin transition (ns)
     - 1.1: insertion, skew, transition (ns)
   * - ``clk`` (9,011 sinks)
     - slow
     - 1.881, 2.075, 2.241
     - 0.360
     - 1.155 to 1.235
     - 0.144
     - 1.826 to 2.212, 0.386, 0.091
   * - ``clk``
     - typical
     - 1.218, 1.329, 1.439
     - 0.221
     - 0.741 to 0.820
     - 0.090
     - 1.194 to 1.440, 0.246, 0.068
   * - ``clk``
     - fast
     - 0.835, 0.906, 0.984
     - 0.149
     - 0.509 to 0.581
     - 0.058
     - 0.842 to 1.002, 0.161, 0.055
   * - ``cfg_clk`` (76 sinks)
     - slow
     - 0.596, 0.615, 0.641
     - 0.045
     -
     - 0.066
     - 0.594 to 0.605, 0.011, 0.044
   * - ``cfg_clk``
     - typical
     - 0.368, 0.379, 0.395
     - 0.027
     -
     - 0.042
     - 0.379 to 0.385, 0.006, 0.028
   * - ``cfg_clk``
     - fast
     - 0.239, 0.245, 0.254
     - 0.015
     -
     - 0.027
     - 0.258 to 0.264, 0.007, 0.019

The clk tree's cells are sized to their loads (plan, section Clock tree): ``sg13g2_buf_4`` leaves and levels, ``sg13g2_buf_8`` at the roots of the builder's trees, the taps and the root, ``sg13g2_buf_16`` only at the trunk's nodes and branch nodes, and a delay stage in front of each leaf whose registers come more than 0.25 ns ahead of the latest. On release 1.2 the sign-off's clock-pin limit of 150 ps at typical left 60 ps of margin (1.1: 82 ps).

The registers on port paths lie closer to the mean than the whole tree. In the release run of 1.2 the clk port registers were within 0.192 ns of the mean at slow (1.1: 0.169 ns; the limit with macros is 3% of the period or 0.5 ns). The timing models carry the insertion delay of each clock pin in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the smaller figures from the SRAM clock pins.

Port timing
-----------

The block was closed to the budgets below, given in its SDCs as external delays counted from the clock arrival at the register nearest the mean of each clock's registers. Every input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with 10 fF. Minimum delays are 0 ns in every case.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``cost_valid``, ``cost_data``, ``cost_soc``, ``cost_sof``
     - ``clk``
     - 3.3 ns
     -
   * - ``cost_ready``
     - ``clk``
     -
     - 3.7 ns
   * - ``stx_ready``
     - ``clk``
     - 4.2 ns
     -
   * - ``stx_valid``, ``stx_data``
     - ``clk``
     -
     - 4.2 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 11 ns
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 11 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 25% of the period
     - 25% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 25% of the period
     - 25% of the period

In the shift mode every port has 10 ns (25% of 40 ns) on its own clock. ``rst_n`` and ``cfg_rst_n`` have no budget. In both modes each carries an input delay of zero on its own clock (``rst_n`` on ``clk``, ``cfg_rst_n`` on ``cfg_clk``), which only gives its paths a start point, so that the paths into the clear synchronizers' first stages are timed too; their paths are bounded to 8.33 ns, with no hold check (section Timing exceptions).

The timing models turn this into arcs at the block's pins, counted from the edge at the clock pin. The table gives the worst of each group of ports over its bits and both edges, from the models of release 1.7. A setup figure is the time by which the data must arrive before the clock edge, and a negative one allows it after the edge. A hold figure is the time for which it must stay after the edge. Clock-to-output figures are at a 10 fF load, the largest and, in parentheses, the smallest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``cost_valid``, ``cost_sof``, ``cost_soc``
     - setup, hold to ``clk``
     - 1.521, 1.231
     - 0.856, 0.801
     - 0.488, 0.559
   * - ``cost_data``
     - setup, hold to ``clk``
     - -0.958, 1.271
     - -0.622, 0.811
     - -0.437, 0.541
   * - ``stx_ready``
     - setup, hold to ``clk``
     - 0.721, 0.959
     - 0.434, 0.612
     - 0.240, 0.416
   * - ``scan_in[7:0]``
     - setup, hold to ``clk``
     - -0.800, 1.502
     - -0.540, 0.992
     - -0.387, 0.696
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - setup, hold to ``cfg_clk``
     - 0.480, 0.063
     - 0.279, 0.042
     - 0.157, 0.023
   * - ``scan_in[8]``
     - setup, hold to ``cfg_clk``
     - 0.288, -0.142
     - 0.142, -0.064
     - 0.076, -0.025
   * - ``rst_n``
     - recovery and setup to ``clk``
     - -1.429
     - -0.934
     - -0.647
   * - ``cfg_rst_n``
     - recovery and setup to ``clk``, ``cfg_clk``
     - -1.486, 0.111
     - -0.962, 0.057
     - -0.662, 0.030
   * - ``cost_ready``
     - clock to output from ``clk``
     - 2.797 (2.774)
     - 1.754 (1.738)
     - 1.166 (1.157)
   * - ``stx_valid``, ``stx_data``
     - clock to output from ``clk``
     - 2.858 (2.602)
     - 1.791 (1.643)
     - 1.189 (1.106)
   * - ``scan_out[7:0]``
     - clock to output from ``clk``
     - 2.874 (2.530)
     - 1.810 (1.613)
     - 1.229 (1.095)
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output from ``cfg_clk``
     - 1.331 (1.019)
     - 0.812 (0.636)
     - 0.522 (0.420)
   * - ``scan_out[8]``
     - clock to output from ``cfg_clk``
     - 1.037 (1.032)
     - 0.644 (0.644)
     - 0.426 (0.425)

The large hold figures on the clk inputs are the clock tree's insertion delay, which the chip's clk driver sees ahead of the registers. The rows of ``rst_n`` and ``cfg_rst_n`` give the worst of their recovery arcs to the reset synchronizers and, since 1.7, their setup arcs to the clear synchronizers' first stages, which the models merge into one setup arc for each clock. Each of those flip-flops is the first stage of a two-flop synchronizer, so the chip may release the resets without regard to either clock and need not meet these arcs (section Resets). The 20 bits of ``stx_data`` and the 2 bits of ``cfg_rdata`` that are constant zero have no arc, nor have the 2 unused bits of ``cfg_wdata`` (15 and 14), or ``scan_en`` and ``test_mode``, which the functional constraints hold at zero.

Timing exceptions
-----------------

The SDCs hold 16 exceptions in all, each with a written reason. The sign-off run of release 1.7's build counted 25,536 excepted endpoints against 55,818 timed ones in the two modes. It counts an endpoint once for each exception and mode that covers it, so the figure is the sum of the last column below over every exception, the four case analyses aside: 4,472 in func (2,236 endpoints, each under a maximum delay and a false hold path) and 21,064 in shift (10,532 endpoints). The SDC line numbers and the counts for each line are those of the sign-off's exception audit of that run (slow corner). The groups were found with OpenSTA on 1.7's final layout and extraction at the slow corner, one mode a session, as the endpoints of the worst path to each endpoint from the reset ports and between the two clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception (SDC line)
     - Written reason
     - Endpoints in 1.7
   * - func
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en`` (15, 16)
     - "functional mode", with "the flow leaves both pins free (SCAN_PINS_FREE), so that the shift paths are timed and get hold repair"
     - none counted
   * - func
     - ``set_max_delay 8.33 -ignore_clock_latency -from {rst_n cfg_rst_n}`` (91) and ``set_false_path -hold`` from the same (92), after an input delay of zero on each port's own clock (88, 89)
     - "rst_n and cfg_rst_n are asserted asynchronously and released through a two-flop synchronizer in their own domain, and the register crossing's two halves take them through two-flop synchronizers as synchronous clears, so their paths get a bound of one clk period and no hold check", and "an input delay of zero on each pin's own clock gives their paths a start point, so that the paths into the first stages of the clear synchronizers, which sample the pins at D pins, are timed too"
     - 9 each: ``RESET_B`` of the 4 flip-flops of the two reset synchronizers (``u_clk_reset_sync``, ``u_cfg_reset_sync``), ``D`` of the first stages of the three clear synchronizers (``u_rst_clk_clear_sync``, ``u_cfg_rst_clk_clear_sync``, ``u_cfg_clear_sync``), which 1.6 left untimed, and 2 inputs of the synchronizers' test bypass gates, where ``test_mode`` = 0 ends the path
   * - func
     - ``set_max_delay 8.33 -ignore_clock_latency`` from ``cfg_clk`` to ``clk`` (97) and ``set_false_path -hold`` on the same (99)
     - "the request and acknowledge flags cross through stx_sync two-flop synchronizers, and address, write data and read data are held while their flag is in flight, so each crossing path needs only a bound of one clk period"
     - 2,196 each: ``D`` of 2,003 clk registers in ``u_regs``, ``GATE`` of its 192 table clock gates, and ``D`` of the first stage of ``u_cfg_rst_clk_clear_sync``, which samples ``cfg_rst_n`` (on cfg_clk since 1.7) in the clk domain
   * - func
     - the same from ``clk`` to ``cfg_clk`` (98, 100)
     - as above
     - 31 each: ``D`` of the 30 ``cfg_rdata`` registers and the acknowledge synchronizer's first stage in ``u_cfg_port``
   * - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en`` (13, 14)
     - "test mode bypasses the reset synchronizers and opens every clock gate", and "the scan enable selects every chain for the whole shift"
     - none counted
   * - shift
     - ``set_max_delay 8.33 -ignore_clock_latency -from {rst_n cfg_rst_n}`` (61) and ``set_false_path -hold`` from the same (62), after the same input delays (58, 59)
     - "in test mode the reset pins bypass the synchronizers and clear the registers directly, and they are held inactive while shifting, so their paths get a bound of one functional clk period and no hold check", and the input delays' reason as in func
     - 8,301 each: ``RESET_B`` of the 8,287 flip-flops that have an asynchronous reset (DP 3,401, register block 1,973, accumulators 1,963, height stage 304, traceback 155, decision store 152, ingress 134, ring 109, egress 91, the reset synchronizers 4, ``u_cfg_port`` 1), and ``D`` of 14 flip-flops that the reset pins reach through the test bypass: the first stages of the three clear synchronizers, 6 in ``u_cfg_port`` and 5 in ``u_regs``
   * - shift
     - ``set_max_delay 8.33 -ignore_clock_latency`` and ``set_false_path -hold`` between ``cfg_clk`` and ``clk``, both ways (67 to 70)
     - "chains never mix the two clocks, and the functional crossings through stx_sync keep the same bound as in the functional mode"
     - 2,200 from ``cfg_clk`` to ``clk`` (``D`` of 2,007 registers in ``u_regs``, four more than in func, which were not traced; its 192 clock gates; ``u_cfg_rst_clk_clear_sync``'s first stage) and 31 from ``clk`` to ``cfg_clk``, each

Release 1.6 removed the reset synchronizer of the cfg_clk reset in the clk domain (``u_cfg_clk_reset_sync``), whose flip-flops the tables of 1.2 to 1.5 counted; the clk domain takes ``cfg_rst_n`` only through ``u_cfg_rst_clk_clear_sync`` as a synchronous clear.

The multicycle paths of the functional SDC apply only in the flow, where ``SCAN_PINS_FREE`` frees the test pins, and not in the sign-off or in the SDCs delivered.

Resets
------

``rst_n`` resets the clk domain and ``cfg_rst_n`` the register port's cfg_clk half. Each is asserted low asynchronously and released through a two-flop synchronizer in its own domain, so the chip may release it without regard to either clock. Each must be held low for at least four cfg_clk cycles (100 ns at 40 MHz), which lets the synchronous clear of the register port's cfg_clk half act, at the third cfg_clk edge or one edge later, before the reset ends, and the chip must not assume that a reset of one domain clears the other (interface document, section Resets).

The sequence at power-up is:

1. Both clocks running and both resets low for at least 100 ns.
2. Both resets released, in either order.
3. An access may start at any time after ``cfg_rst_n`` is released. A request raised or still high while ``cfg_rst_n`` is low waits, and is then served once as a new access. It waits for the clk domain's synchronizer when ``rst_n`` was released later. A transfer that ``rst_n`` meets in its clk half, wherever in the clk cycle it falls, is either completed with the value before the reset or left unacknowledged and served once after the reset (section Release 1.7).
4. A beat may be offered on the north edge in the first clk cycle after ``rst_n`` is released. It waits for ``cost_ready``.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and the reset pins clear the registers directly. Both resets must then be held high while shifting.

Test
----

Every flip-flop is a scan flip-flop, on one of nine chains stitched by location. The chains never mix the two clocks, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Length in 1.2 (flip-flops)
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 1,127 each
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 1,122
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``cfg_clk``
     - 76

The lengths are those of the flow's scan chain report and of ``make check-scan``, which shifted a pattern through every chain of the release 1.2 netlist and got each back after exactly its length (1,223 shift cycles in all). The chains are the same as in r14, r16 and r17.

``test_mode`` and ``scan_en`` must be held low in functional use. For scan shift both are held high for the whole shift, both clocks run at 40 ns, and ``rst_n`` and ``cfg_rst_n`` are held high. ``scan_en`` drives the test enable of every clock gate, so every clock gate is open while shifting. ``scan_in`` and ``scan_out`` are timed with 25% of their chain's clock period outside the block in both modes.

Spare cells
-----------

The block carries spare cells in its base layers, so that a change of function found after the masks are made can be done in the metal layers alone. They stand in islands of 13 cells each: a scan flip-flop (``sg13g2_sdfrbpq_1``) with a ``sg13g2_mux2_1`` for a load enable, a ``nand2``, a ``nor2``, an ``a21oi``, an ``o21ai``, an ``xor2``, an inverter, an ``sg13g2_buf_8`` for a rerouted long net, three ``sg13g2_tielo`` and one ``sg13g2_tiehi`` (doc/plan.rst, section Spare cells, gives the mix and the rules that place the islands). The islands cover the whole standard-cell area, more closely where the logic is dense, and every flip-flop of the design lies within 150 um (Manhattan) of the centre of a complete island.

Every spare input is tied low by a tie cell of its own island, every output is open, and the flip-flop's reset is held active, so it holds 0. The spares draw leakage only, take no part in the clock tree or the scan chains, and are counted apart by ``make count-cells`` and ``make power-split``. ``views/knoll_stx_spares.txt`` lists every spare with its master, island and place, and ``make check-spares`` checks the mix, the placement and padding, the ties and the reach on the final database.

A metal-only change is made with ``make eco-metal ECO_PATCH=FILE`` on the released database (``flow/eco_metal.tcl``, a flow variant of its own, ``metal`` unless ``METAL_VARIANT`` names another). The patch names the spares to use and the nets to connect them to, one change a line:

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``connect INST PIN NET``
     - a spare's input, taken off its tie net, onto ``NET``
   * - ``output INST PIN NET``
     - a spare's output onto ``NET``, which the line creates if it does not exist
   * - ``move-load INST PIN NET``
     - an input of any cell, from its net onto ``NET``
   * - ``disconnect INST PIN``
     - a spare's input back onto a tie net of its island, or a spare's output left open
   * - ``reroute NET``
     - a routed net routed again with the changed nets, where its wire lies over a spare's pin

The stage refuses any other word, a missing name, a pin of the wrong direction, a supply net, and a changed net left with no driver or with two. It routes only the nets whose pins changed, and those named by ``reroute``, while every other net is held as it is, and it fails if any other net's wiring changed or a routed net has a shape on TopMetal2 or on a reserved Metal5 track. No cell is added, moved or resized, and fill stays in place, so the base layers are those of the release. A spare's pins are open in the release, so another net's wire may run over one of them; the router then reports it beside the changed net, and a ``reroute`` line for that net clears it. The stage then writes the GDS, the netlist and the reports of the variant, and ``make views VIEW_ODB=... VIEW_GDS=...`` writes its views. The sign-off's ``frozen`` check, with ``keep = base_layers`` and the release's database as its start, shows that the base layers are unchanged (run r29). The stage does no timing of its own, so the change's timing is the sign-off's. ``make check-spares`` judges a release database only: on a patched one the spares in use fail its tie item.

Views and how to rebuild them
-----------------------------

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views/``
     - Written by
   * - layout
     - ``knoll_stx.gds``
     - copied from the closure ECO's ``6_final.gds``
   * - abstract
     - ``knoll_stx.lef``
     - ``write_abstract_lef`` in ``flow/views.tcl``, then ``flow/open_reserved_tracks.py``
   * - timing models
     - ``knoll_stx_slow.lib``, ``knoll_stx_typical.lib``, ``knoll_stx_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one session per corner
   * - netlist
     - ``knoll_stx.v``
     - ``write_verilog`` in ``flow/views.tcl``
   * - parasitics
     - ``knoll_stx_slow.spef``, ``knoll_stx_typical.spef``, ``knoll_stx_fast.spef``
     - copied from the sign-off run's extraction
   * - constraints
     - ``knoll_stx_func.sdc``, ``knoll_stx_shift.sdc``
     - ``write_sdc`` in ``flow/views.tcl`` after reading ``flow/constraints/knoll_stx_MODE.sdc``
   * - product rules
     - ``knoll_stx_rules.rst``
     - ``scripts/check_rules.py --report``
   * - spare list
     - ``knoll_stx_spares.txt``
     - ``scripts/spare_list.py``

``make signoff`` makes the views after the closure ECO and its extraction, before the whole sign-off run, and ``make views`` alone makes them again from ``build/flow/results/ihp-sg13g2/knoll_stx/eco/6_final.odb`` and the sign-off run's SPEF under ``build/signoff/knoll_stx/parasitics``. ``VIEWS``, ``VIEW_ODB``, ``VIEW_GDS``, ``VIEW_KIT`` and ``VIEW_PARASITICS`` point it at another build. The abstract, the three timing models, the two SDCs and the spare list are committed under ``views/`` at the repository's root. Each carries a first comment line naming its generator (``make views`` with ``flow/views.tcl``, or ``scripts/spare_list.py`` for the spare list), and ``[[rebuilt]]`` in ``signoff/knoll_stx.toml`` has the sign-off compare each with the file just built (Liberty figures within 1%). The check reads ``build/views/``, so the views of a layout are made before the sign-off run that judges them. After a new layout, the seven files are copied from ``build/views/`` to ``views/``.

The written SDCs are the constraints as the timer holds them after reading the mode's SDC on the layout, so they need none of the flow's scripts. Read back in OpenROAD on the layout of release 1.2 at the typical corner with the sign-off's extraction, they gave the same worst setup and hold slacks as the modes' own SDCs (2.167 and 0.108 ns in func, 3.506 and 0.108 ns in shift), which were also the sign-off's at that corner. Their port delays count from the register whose clock arrival is nearest the mean at the typical corner (the ``-reference_pin`` of each ``set_input_delay`` and ``set_output_delay``). The sign-off picks that register again at each corner, and the choice matters little, since every port register lies within the port skew given in section Clocks of the mean.

The timing models are written with the functional mode's constraints and an ideal drive at every input, so the chip's own drivers and loads are timed against the model's tables. Each carries the clock tree's insertion delay in its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Kit rules
---------

Three rules of the chip are applied to the installed kit, and the scripts that apply them are deliverables of the block. ``make kit`` runs ``flow/kit/prepare_kit.py --source $FLOW_HOME/platforms/ihp-sg13g2 --target build/kit/ihp-sg13g2``, which makes a run-time copy of the kit's platform and writes the rule data beside it (``rules/pin_dense_masters.txt`` and ``.tcl``, the masters with five or more signal pins read from the cell LEF, and ``rules/metal5_tracks.tcl``, the Metal5 grid read from the platform's track script and tech LEF). The copy also caps routing at TopMetal1 and stops the platform's own power grid script, which uses TopMetal2. The installed kit itself is never written.

.. list-table::
   :header-rows: 1

   * - Script
     - Rule
     - Applied
   * - ``flow/kit/padding.tcl``
     - one site (0.48 um) of padding on each side of every cell with five or more signal pins
     - before every placement and legalization step of the flow and of the closure ECO
   * - ``flow/kit/reserve_metal5.tcl``
     - a routing obstruction on every third Metal5 track over the whole outline
     - after the floorplan (``flow/post_floorplan.tcl``)
   * - ``flow/kit/clock_layers.tcl``
     - clock nets above the leaf level on Metal4 and Metal5 only
     - before global routing (``flow/pre_global_route.tcl``), and its ``route_trunks_high`` after it, for every net above the leaf level (``flow/post_global_route.tcl``); with it, ``flow/clock_routes.tcl`` places the tree cells clear of the Metal4 supply straps after the tree is built (``flow/post_cts.tcl``) and routes the nets above the leaf level first, holding them while the other nets are routed (``flow/route_tree_first.tcl``, run by ``make grt``, and ``flow/post_detail_route.tcl``), and after the closure ECO, whose routes do not hold them, ``flow/eco_tree_layers.tcl`` routes again on Metal4 and Metal5 each such net that those routes took lower

``scripts/check_rules.py`` reports the four product rules on a database. ``make views`` writes its report on the final layout as ``build/views/knoll_stx_rules.rst``. On the layout of release 1.2 all four rules passed: the padding was intact on all 12,275 pin-dense cells, no shape lay on any of the 728 reserved Metal5 tracks, none of the 15,133 shapes below Metal4 of the 1,619 clock nets above the leaf level lay beyond a pin's via stack (2,992 did on r14), and nothing lay on TopMetal2.

The report also names the signal nets that have no wire, 18 of 55,992 on the layout of release 1.2 (18 of 56,400 on 1.1). Two are the inputs ``cfg_wdata[15]`` and ``cfg_wdata[14]``, which no register field uses (section Port timing). The other 16 are outputs of the backpointer SRAM, bits 6 and 7 of each of its eight 8-bit fields (``u_traceback.sram_rdata[7:6]`` to ``[63:62]``). A backpointer is a 6-bit disparity, so the traceback never reads those bits, and the DP writes them as zero.

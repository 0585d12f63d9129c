# knoll-stx

knoll-stx is the stixel extractor of a low-cost stereo camera ECU: a hard block in IHP SG13G2 at 120 MHz that takes the stereo matcher's binned matching costs column by column and returns, for every stixel column, a 64-bit descriptor with the free-space base disparity, the base and top rows and the stixel's cost. The base disparity comes from a dynamic program over columns decided five columns late, and the top row from a one-dimensional program over the column's rows. The block holds eight 512x64 SRAMs as a ring of column slices and one 64x64 SRAM of backpointers.

![routed layout of release 1.5, the closure ECO's final database: macros grey, flip-flops coloured by unit, logic magenta, clock trunk and branch buffers black, spare islands green](runs/img/release-1.5-eco.png)

The block is **signed off at release 1.6** (runs/release-1.6.rst): the release run, `signoff run signoff/knoll_stx.toml --release`, on the build of commit 6f71e0a with the views and record of bbde642 gave **SIGNOFF PASS** with 31 checks passed and nothing open, both setup goals and the power goal met. Release 1.6 clears the register crossing's two halves synchronously to their own clocks, so that `cfg_rst_n` or `rst_n` falling inside a register write can no longer land it partly (run r30; doc/interface.rst, section Resets). On it clk setup at slow is +0.620 ns, the crossing's bound in shift +1.747 ns, hold +0.051 ns, the workload 58.973 mW. The clk skew at slow is **0.595 ns, over the project's own 0.40 ns target**, which stays open. Its closure ECO was restarted once, after the fix of its incremental global route (commit 6f71e0a), so 1.6 is not yet built by one `make signoff` from an empty build; that build is open. The metal-only ECO's try patch of run r29 (`runs/r29-metal-eco/try.patch`) names release 1.5's cells: it runs with `make eco-metal` at commit e8fbeff on 1.5's build, outside `make signoff` and CI.

Release 1.5 (commit d9751e6, runs/release-1.5.rst) stays the fallback, signed off and built by one `make signoff` from an empty build of 50f8a47; its views are at d9751e6.

Release 1.5 carries spare cells in its base layers, so that a change of function after the masks are made needs new metal masks only: 113 islands of 13 cells (a scan flip-flop with a `mux2` for its load enable, `nand2`, `nor2`, `a21oi`, `o21ai`, `xor2`, an inverter, an `sg13g2_buf_8`, three tie-low and one tie-high cell), 1,469 cells, 2.51% of the placed cells, with every flip-flop within 150 um of a complete island (doc/plan.rst, section Spare cells; `make check-spares`; `views/knoll_stx_spares.txt` lists them). `make eco-metal ECO_PATCH=FILE` connects spares on the released database and routes only the changed nets; its try on 1.5 with two gates passed the sign-off's `frozen` check with the base layers unchanged (run r29; integration notes, section Spare cells). The wide clock gates are now fed one trunk level higher, which kept the leaf balancing to 40 stages with the spares in place (run r28). The flow's messages each have their own number, listed in doc/flow_messages.rst.

| Figure | Target | 1.4 (40fda39) | 1.5 (d9751e6) |
|---|---|---|---|
| clk setup, slow, func | at least +0.42 ns (sign-off goal) | +0.616 ns | **+0.503 ns** |
| the register crossing's bound, slow, shift | at least +0.42 ns (sign-off goal) | +1.860 ns | **+1.632 ns** |
| endpoints under +0.42 ns at slow (`make endpoint-table`) | none | none | none |
| data-net transition at slow | at most 0.75 ns | 0.727 ns | no pin over the limit |
| hold | at least 0 at every corner | +0.053 ns at fast | +0.045 ns at fast |
| workload power, typical, func | at most 60.0 mW (goal `power_mw`) | 58.047 mW | 58.676 mW |
| clock buffers (`make power-split`) | at most 12.0 mW | 10.085 mW | 10.717 mW |
| clk skew at slow, clock-pin transition at typical | at most 0.40 ns, 150 ps | 0.336 ns, 134 ps | 0.373 ns, 111 ps |
| spares (`make check-spares`) | 1.5 to 3% of placed cells, every flip-flop within 150 um | none | 2.51%, worst 142.1 um |
| built by | one `make signoff` from an empty build | three restarted steps (an empty build later, run r27) | one `make signoff` from an empty build |

Release 1.4 (commit 40fda39, runs/release-1.4.rst) stays the fallback, signed off and buildable from its commit; its views are at that commit. It was built in three restarted steps, and an empty build made since (run r27, one `make signoff` in a clean clone of 77c5a8c, whose flow equals 40fda39's) gave every one of its databases byte for byte, its GDS equal apart from the dates, its committed views, and SIGNOFF PASS with 31 checks passed in its own release run.

Release 1.4 brought a setup guard band of 5% of the clk period, +0.42 ns at the slow corner in both modes, as margin for the coupling delay that the sign-off does not time, and a data-net transition limit of 0.75 ns in both SDCs (`set_max_transition`). On 1.3 every endpoint under the band was a fan-out through chains of placement buffers, most with `sg13g2_buf_1` stages, and 26 of the 70 started at the DP's issue index (run r23). The DP now keeps a copy of the index for each table it selects from: one-hot for the distance table and the accumulator, binary for each state bank (doc/plan.rst, section DP pass; `make check-index-copies` proves every copy equal to the index). `sg13g2_buf_1` is out of the flow's cells, the flow's setup repairs and the closure ECO work to +0.5 ns, and the clock tree's balancing sizes up late branches and takes early leaves down instead of padding them (runs r24 to r26):

| Figure | Target of 1.4 | 1.3 (f54aa46) | 1.4 |
|---|---|---|---|
| clk setup, slow, func | at least +0.42 ns (sign-off goal) | +0.078 ns | **+0.616 ns** |
| the register crossing's bound, slow, func and shift | at least +0.42 ns (sign-off goal) | +0.088 ns | **+1.860 ns** |
| endpoints under +0.42 ns at slow (`make endpoint-table`) | none | 70 in func, 4 in shift | none |
| data-net transition at slow | at most 0.75 ns | 1.38 ns (no limit set) | 0.727 ns |
| hold | at least 0 at every corner | +0.054 ns at fast | +0.053 ns at fast |
| workload power, typical, func | at most 60.0 mW (goal `power_mw`) | 58.482 mW | 58.047 mW |
| clock buffers (`make power-split`) | at most 12.0 mW | 10.233 mW | 10.085 mW |
| clk skew at slow, clock-pin transition at typical | at most 0.40 ns, 150 ps | 0.360 ns, 89.7 ps | 0.336 ns, 134 ps |
| `sg13g2_buf_1` in the layout | | 8,149 | none |

Release 1.3 (commit f54aa46, runs/release-1.3.rst) is signed off and buildable from its commit; its views are at that commit.

Release 1.2 sizes the clock tree to its load (runs r20 and r21). On 1.1 the tree builder, given no buffer list, took `sg13g2_buf_16` for every one of its 2,814 buffers, and the tree drew 22.6 of the workload's 71.1 mW. The builder now takes `sg13g2_buf_4` for its leaves and levels and `sg13g2_buf_8` for its roots, with no dummy loads and repeaters every 200 um, and the flow splits a leaf cluster across the backpointer macro by its sides, splits nets over the fanout of eight, sizes tree cells to 0.15 ns of transition at slow and pads early leaves to within 0.25 ns of the latest. The clean rebuild of 1.2 gave run r21's trial T7 byte for byte, from the placement (which is 1.1's) to the ECO's database, the views, the timing reports and the power:

| Figure | Target | 1.1 (560985f) | 1.2 (d158348) |
|---|---|---|---|
| workload power, typical, func | at most 60.0 mW (goal `power_mw`) | 71.101 mW | **58.482 mW** |
| clock buffers (`make power-split`) | at most 12.0 mW | 22.597 mW, 3,138 cells | **10.233 mW**, 3,006 cells |
| clk setup, slow, func | at least +0.05 ns | +0.082 ns | +0.078 ns |
| hold, fast | at least 0 | +0.050 ns | +0.054 ns |
| clk skew at slow (`make check-clock-tree`) | at most 0.40 ns | 0.386 ns | 0.360 ns |
| clock-pin transition at typical | at most 150 ps | 68.1 ps | 89.7 ps |
| release run | | SIGNOFF FAIL, mutants alone, 30 passed | SIGNOFF FAIL, mutants alone, 30 passed (1.3, the same layout with the memory activity check: SIGNOFF PASS, 31 passed) |

Getting there took four fixes that the figures at the tree step had not shown (runs/r21-clock-tree-trials.rst): nets over the fanout of eight, tree cells legalised under a strap, router reports' names without their escaped brackets, and an antenna diode taken for a sink. Chip integration should take 1.3, whose views are 1.2's. Release 1.2 (commit d158348, runs/release-1.2.rst) stays the fallback and is buildable from its commit; its release run ended in SIGNOFF FAIL on the mutant bar alone. Release 1.1 (commit 560985f, runs/release-1.1.rst, the layout of runs r17 and r18) is buildable from its commit with its own views, and its release run also ended in SIGNOFF FAIL on the mutant bar alone. Release 1.0 (commit 8e82ebb, runs/release-1.0.rst) carries r16's layout, on which the project's layered antenna check fails at 4 gates.
The block is synthesized, placed and routed to GDS at full size, with a clock tree built from the floorplan (a trunk of seven taps along the band, the memories fed a leaf tree early) and the flow's closure ECO. The clock nets above the leaf level stay on Metal4 and Metal5: the tree's cells are placed clear of the Metal4 supply straps, those nets are routed first and alone and held while the other nets are routed, and after the closure ECO any of them that its routes took lower is routed again alone on Metal4 and Metal5. The RTL last changed at commit efcffec (run r30; its first freeze was bd0fe7b, runs/r05-rtl-freeze.rst), with a die of 4,188.48 x 1,047.06 um (4.386 mm2), a core of 4,168.32 x 986.58 um (4.112 mm2) and a starting utilization of 51.83%.

## Targets and results

The table below gives the figures of releases 1.2 and 1.3, whose layouts are one; release 1.4's are in the table above and in runs/release-1.4.rst, section Targets.

Figures of 1.2 come from `make signoff` in a clean clone of commit d158348 and the release run on that build (runs/release-1.2.rst); they equal those of run r21's T7, whose sign-off run with `--record` wrote `runs/signoff.csv`. The clean build of 1.3 (commit f54aa46, runs/release-1.3.rst) gave the same databases, views, timing reports and power, so every layout figure below is also 1.3's; the bench's rows give 1.3's figures. Figures of 1.1 come from runs r17 and r18 and its own clean rebuild (runs/release-1.1.rst).

| Target | Specification | Measured on 1.2 | Run, commit |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | 8.33 ns | +0.078 ns after the closure ECO (1.1: +0.082 ns) | r21, 1.2 (d158348) |
| hold, every corner, 50 ps | 0 ns | +0.054 ns at fast, +0.183 ns at slow | r21, 1.2 |
| cfg_clk | 25 ns, asynchronous | met (sign-off) | r21, 1.2 |
| scan shift | 40 ns | +0.088 ns setup, on the register crossing's one-period bound, which is timed in both modes (1.1: +0.425 ns), +0.054 ns hold | r21, 1.2 |
| port budgets | north 3.3 ns in, 3.7 ns out; south 4.2 ns; register port 11 ns | met, clk port registers within 0.192 ns of their mean at slow (limit 0.5); sign-off's sdc, constrained and exceptions checks pass | r21, 1.2 |
| clock tree | clock-pin slew at most 150 ps at typical | 89.7 ps; insertion 1.881 to 2.241 ns and skew 0.360 ns at slow (1.1: 68.1 ps and 0.386 ns; the stock tree of r13: skew 0.814 ns) | r21, 1.2 (`make check-clock-tree`) |
| workload power | none in the specification; release 1.2's targets: at most 60.0 mW (goal `power_mw`), clock buffers at most 12.0 mW | 58.482 mW, clock buffers 10.233 mW (1.1: 71.101 and 22.597 mW) | r21, 1.2 (`make power-split`) |
| outline | 4:1, 52% starting utilization | 4,188.48 x 1,047.06 um (4.00:1), 51.83% | r02, frozen at r05 |
| routing | no overflow, no violation | 0 overflow at global route, 2 markers after the flow's route, 0 after the ECO, 0 in the sign-off's router check | r21, 1.2 |
| electrical | slew, capacitance and fanout limits | met at every corner; worst SRAM output 58.3 fF against 64 fF at slow (1.1: 54.8 fF) | r21, 1.2 |
| IR drop | 3% per rail | at most 0.077% (0.93 mV, sign-off) | r21, 1.2 |
| LVS | clean | clean | r21, 1.2 |
| DRC | clean | the kit's main rule sets pass (extra sets not run) | r21, 1.2 |
| product rules | padding intact, no block shape on reserved Metal5, clock trunks on Metal4 and Metal5, nothing on TopMetal2 | padding intact on 12,275 cells, no shape on the 728 reserved tracks, no clock shape below Metal4 beyond a pin's via stack on the 1,619 nets above the leaf level (2,992 shapes on r14) and none above Metal5, nothing on TopMetal2 | r21, 1.2 (`make check-rules`, `build/views/knoll_stx_rules.rst`) |
| column period (bench) | at most 520 cycles | 516 cycles mean, 519 longest interval | bench workload, 2da5a7e |
| latency (bench) | at most 3,740 cycles | 3,196 cycles | bench workload, 2da5a7e |
| cells as placed | about 31,000 (first estimate); about 56,000 planned at eight lanes (doc/plan.rst, Planned size) | 55,642 routed (39,473 at synthesis without buffers and ties; 56,327 on 1.1) | r21, 1.2 |
| bench coverage | 90% lines and branches | 98.5% lines, 98.0% branches (sign-off; 1.2: 98.3% and 97.4%); the unreached lines and why are in doc/plan.rst, sections DP column queue and Lag decision at a frame end | r16 to r19, r22, 1.3 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (1.2: 25 of 30); the memory activity check catches survivors 0 and 12 | r14, r16 to r19, r22, 1.3 |
| memory activity (bench) | every enabled SRAM cycle called for by the schedule, every access it calls for present (doc/plan.rst, Memory activity) | checked in every run on the RTL, the mutant builds and both netlists; workload: 8,192 writes and 8,192 reads per ring slot, 1,008 backpointer writes and 590 reads | r22, 1.3 |
| gate-level bench | every run on both netlists | 24 of 24, with the memory activity counts of the RTL in all 96 logs | r21, r22, 1.3 |
| hand-off views | rebuilt alike | LEF, three Liberty models and two SDCs equal those built (`[[rebuilt]]`); the clean rebuilds of 1.0, 1.1 and 1.2 equalled the views committed with them, and `views/` holds 1.2's | 1.0, 1.1, r21, 1.2 |

What is closed on the layout of 1.2 and 1.3 (r21's T7, rebuilt from a clean checkout of each): setup and hold in both modes at every corner, slew, capacitance and fanout limits, antennas, clock-pin slew and port skew, routing without opens, shorts or router violations, LVS, DRC of the main rule sets, IR drop, the workload's power goal, the function (every bench run passes on the RTL and on both netlists against the reference model and the memory activity schedule, with coverage over 90% and 27 of 30 mutants caught), equivalence and RTL match of the final netlist, clock-domain crossings, constraints and exceptions, the floorplan and its CI check, the power grid, the four product rules and the committed views. The project's own checks pass on it: the cell counts, the four-state reset check, the product rules, the clock tree by corner and mode, the scan shift through every chain and the layered antenna check.

Nothing is open in the sign-off. Six mutants of the draw survive, within both bars, and each is answered in runs/r22-memory-activity.rst: four lost resets, three of them on registers that a reset of the minimum length clears before its release and one on a DP state entry that a pass writes before any read, an accumulator tag loaded on every beat but read only after the column's last, and a working entry clocked with its own value. The closure ECO does not hold the tree's nets in its routes, since with them held its third round stopped inside the detailed router on r15b (DRT-0053, not traced); the step after it stands in. On 1.0 (r16's layout) the project's layered antenna check finds 4 gates at ratios of 200.6 and 203.3 against 200, which 1.1, 1.2 and 1.3 close.

On 1.2 and 1.3 the timing margin was thin on clk setup and was spent in buffer chains (runs/release-1.2.rst gives the paths); release 1.4 answers it. At the slow corner in the functional mode the worst setup slack is +0.078 ns, 1% of the period, and the worst paths start at the DP's issue index (`u_dp.data_index`) and end at registers that its 64:1 selects feed (`u_dp.read_distance`, `u_dp.read_state`). On the worst, 4.9 ns of its 6.8 ns data path are thirteen placement buffers in a chain, six of them `sg13g2_buf_1`, fanning the index out to the selects, and the launch clock arrives 0.27 ns after the capture clock through a leaf delay stage of the tree's balancing. Hold has +0.054 ns at fast, on a scan connection into the ring's gated data registers, whose clock arrives 0.19 ns later; the hold repair works to a margin of 0.05 ns. The register crossing's one-period bound has +0.088 ns in both modes (1.1: +0.425 ns), on the register port's read select, where the closure ECO put an `sg13g2_buf_1` long-wire buffer on a 218 fF net (1.38 ns slew) that 1.1's ECO had given an `sg13g2_buf_2`. Recovery has +3.24 ns, on paths from `u_clk_reset_sync.stage2` through a chain of `sg13g2_buf_1` at up to 0.69 ns slew. Sizing up those chains, or duplicating the index register, is where setup margin can be gained.

The sign-off's antenna check does not count the SRAMs' own metal between an input pin and its gates, which the macro's LEF gives as a partial metal area. The closure ECO adds that metal when it chooses diodes, and `make check-antennas` runs the kit's antenna deck on the GDS with each layer's protection counted on its own and fails on any marker. It stands in for this part of the antenna check.

The configuration runs the kit's main DRC rule sets and leaves out its extra ones (`[decks] extra_rules = false`), as a release of a block over 10,000 cells does. Density rules are not checked: the block carries no metal fill, and the configuration does not turn them on.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, SymbiYosys (`sby`) with Yices, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3.11 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the flow message and spare mix checks with their bad inputs, sign-off's lock, design, bench and mutant checks, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its bad-input case, and the early sign-off on the placed database |
| `make bench` | the bench runs on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow, stage by stage, under `build/flow/`; `make grt` also routes the clock nets above the leaf level first and writes them held (`flow/route_tree_first.tcl`) |
| `make early` | the early sign-off on the globally placed database |
| `make signoff` | the flow to GDS (4 threads a stage, `PLACE_CORES` and `FLOW_CORES`, and 8 for the detailed route, `ROUTE_CORES`), the closure ECO (`ECO_CORES`, 8), the hand-off views, the whole sign-off run, which holds the committed views to those just built, and the project's own checks, then the power by cell kind and the clock tree by level |
| `make eco` | the closure ECO on the routed database (`flow/eco_closure.tcl`: antennas, slew, capacitance, setup and hold, then a detailed route bounded at 16 passes, in up to four rounds while timing, antennas or falling router markers call for one, each after the first timed with an extraction made in a session of its own and scaled per corner; then `flow/eco_tree_layers.tcl` routes again on Metal4 and Metal5, alone, the clock nets above the leaf level that the ECO's routes took below Metal4), as the flow variant `eco` or the one that `ECO_VARIANT` names; `ECO_SCRIPT=$PWD/flow/eco_repair.tcl` runs the ECO that made the adopted layout of r07 (sign-off on a variant: `signoff run signoff/knoll_stx.toml -D variant=NAME`) |
| `make eco-metal ECO_PATCH=FILE` | a metal-only ECO on the released database as the flow variant `metal` (`flow/eco_metal.tcl`): the patch's spares connected, only the changed nets routed with every other net held, then the report, netlist and GDS (integration notes, section Spare cells) |
| `make own-checks` | the spare cells' mix, ties, padding and reach (`check-spares`), the four-state reset check, the product-rule report, skew and insertion by corner and mode, the cell counts, the scan shift through every chain, the kit's antenna deck on the GDS with each layer's protection counted on its own, the reset race at the register port's load edge by corner (`check-reset-race`: rst_n's clears reach the held read data later than it reaches the first stage of its clear synchronizer), and the proof that the DP's copies of its issue index equal the index (`check-index-copies`, SymbiYosys on the RTL), each with its bad-input case |
| `make endpoint-table` | the setup endpoints under +0.42 ns at the slow corner in each mode, one worst path each, grouped by launching and capturing unit and by cause (`scripts/endpoint_table.tcl` and `scripts/endpoint_table.py`, from the final layout and the sign-off's extraction, writing `build/checks/endpoints/`), run after `make signoff` |
| `make power-split` | the workload's power from the sign-off's run in `build/signoff/knoll_stx`, by cell kind (`scripts/power_split.py`); `make signoff` runs it last |
| `make clock-tree-report` | the clock trees by level, with each level's masters, loads and workload power, the leaf clusters' fan-out, the clock gates with their registers and enable duty, and the free-running register groups, from the sign-off's layout, extraction, activity and power (`scripts/clock_tree_report.py`, writing `build/checks/clock_tree_report.rst`); `make signoff` runs it after the power split |
| `make views` | GDS, LEF abstract with the reserved Metal5 tracks open (its pins checked against their sides and layers), a Liberty model per corner, the netlist, SPEF per corner, the SDC of each mode, the product-rule report and the list of spare cells, under `build/views/`; the LEF, the Liberty models, the SDCs and the spare list are committed in `views/` |

`build/` is the only place where anything is written.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `knoll_stx.sv` is the top |
| `tb/` | the self-checking bench, its memory activity package, and the SRAMs' model with its monitor |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | fixed cases written by `model/gen_cases.py` |
| `flow/` | flow configuration, hooks, floorplan generator, constraints by mode, product rules |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits; a pending list stands here only while an item is open |
| `doc/` | plan, interface, integration notes and design review |
| `views/` | the committed hand-off views: LEF abstract, Liberty models, SDCs and the spare list, generated by `make views` |
| `runs/` | the run table and a record of each run that decided something |

# knoll-stx

knoll-stx is the stixel extractor of a low-cost stereo camera ECU: a hard block in IHP SG13G2 at 120 MHz that takes the stereo matcher's binned matching costs column by column and returns, for every stixel column, a 64-bit descriptor with the free-space base disparity, the base and top rows and the stixel's cost. The base disparity comes from a dynamic program over columns decided five columns late, and the top row from a one-dimensional program over the column's rows. The block holds eight 512x64 SRAMs as a ring of column slices and one 64x64 SRAM of backpointers.

![routed layout of release 1.7, the closure ECO's final database: macros grey, flip-flops coloured by unit, logic magenta, clock trunk and branch buffers black, spare islands green](runs/img/release-1.7-eco.png)

The block is **signed off at release 1.7** (commit ed54b5c, runs/release-1.7.rst): one `make signoff` from an empty build of that commit ran the flow to GDS with its closure ECO, the views, the sign-off run at the release bars, which gave **SIGNOFF PASS** with 31 checks passed and nothing open, and the project's own checks, which all passed, and it ended with status 0. Release 1.7 acknowledges a register transfer only two clk edges after the edge that loads it, so that a read or write that the fall of `rst_n` meets is dropped by the synchronous clear and served again after the reset, where 1.6 could complete a read with a mix of old and reset bits (run r31; the interface document, section Resets). Both SDCs give the reset ports an input delay of zero on their own clock, so that their paths into the clear synchronizers' first stages are timed, and the CI flow check fails on every unconstrained endpoint. The clk skew at slow, 0.417 ns against the project's own 0.40 ns target, is missed and open (section Targets and results).

| Release | Commit | What it carries | State | Record |
|---|---|---|---|---|
| 1.7 | ed54b5c | a register transfer that `rst_n` meets is acknowledged only if the reset had not begun at its load edge, else served again after the reset; reset ports timed into the clear synchronizers | signed off: one `make signoff` from an empty build of ed54b5c, SIGNOFF PASS at the release bars, own checks passing | runs/release-1.7.rst, run r31 |
| 1.6 | 945839c | the register crossing's two halves cleared synchronously | SIGNOFF PASS in its release run, but not signed off as a whole: its closure ECO was restarted by hand, so it was not built by one `make signoff`, and its reads could complete with a mix of old and reset bits when `rst_n` fell at the load edge (run r31) | runs/release-1.6.rst, run r30 |
| 1.5 | d9751e6 | spare cells in the base layers | signed off: built by one `make signoff` from an empty build of 50f8a47, SIGNOFF PASS in its release run | runs/release-1.5.rst |
| 1.4 | 40fda39 | 5% setup guard band, data-net transition limit | signed off | runs/release-1.4.rst |
| 1.3 | f54aa46 | the memory activity check on 1.2's layout | signed off | runs/release-1.3.rst |
| 1.2, 1.1, 1.0 | d158348, 560985f, 8e82ebb | the clock tree sized to its load; the first ECO layouts | release runs failed on the mutant bar (1.2, 1.1) or the layered antenna check (1.0) | runs/release-1.2.rst and earlier |

Each release's views are committed at its commit. runs/runs.rst lists every run that decided something, and each release record gives its figures against the release before.

The block is synthesized, placed and routed to GDS at full size, with a clock tree built from the floorplan (a trunk of seven taps along the band, the memories fed a leaf tree early) and the flow's closure ECO. The clock nets above the leaf level stay on Metal4 and Metal5: the tree's cells are placed clear of the Metal4 supply straps, those nets are routed first and alone and held while the other nets are routed, and after the closure ECO any of them that its routes took lower is routed again alone on Metal4 and Metal5. The RTL last changed at commit aa595ce (run r31; its first freeze was bd0fe7b, runs/r05-rtl-freeze.rst), with a die of 4,188.48 x 1,047.06 um (4.386 mm2), a core of 4,168.32 x 986.58 um (4.112 mm2) and a starting utilization of 51.83%.

## Targets and results

Figures of release 1.7 come from the sign-off run and the own checks of the first `make signoff` of its inputs, in an empty build of aa595ce (runs/release-1.7.rst, section What ran). The release build, a second `make signoff` from an empty build of ed54b5c, gave the same databases, views and figures. Project targets that the specification does not give are marked as such.

| Target | Specification or project target | Measured on 1.7 | Source |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps uncertainty | 8.33 ns; at least +0.42 ns at slow (project guard band, sign-off goal) | +0.590 ns in func | sign-off `slack`, `goals` |
| scan shift | 40 ns | +1.816 ns setup, on the register crossing's one-period bound, the worst in shift (goal +0.42 ns); +0.051 ns hold | sign-off |
| hold, every corner, 50 ps | 0 ns | +0.051 ns at fast, +0.149 ns at slow | sign-off |
| cfg_clk | 25 ns, asynchronous to clk | met; 8 of 8 crossing items | sign-off `crossings` |
| port budgets | north 3.3 ns in, 3.7 ns out; south 4.2 ns; register port 11 ns | met; clk port registers within 0.177 ns of their mean at slow (limit 0.5 ns); `sdc`, `constrained` (19 of 19) and `exceptions` pass | sign-off |
| reset ports | no unconstrained endpoint (CI flow check) | an input delay of zero on each reset port's own clock times the paths into the three clear synchronizers' first stages under the one-period bound; the CI flow check fails on every unconstrained endpoint (`FLW-0941`: none) | `.ci/run` at aa595ce and ef2bc38 |
| a read that `rst_n` meets | the value before the reset or the value after it (interface, section Resets) | the assertion `a_struck_transfer_unacknowledged` passes every bench run and fails the four `resets` runs on the previous RTL; the first stage of `rst_n`'s clear synchronizer samples a fall +1.331 ns (slow), +0.709 ns (typical), +0.356 ns (fast) before it can change the held read data at the load edge; a transfer takes 225 ns in the bench (1.6: 200 ns) | run r31, `make check-reset-race` |
| clock-pin transition | at most 150 ps at typical | 91 ps | sign-off `clocks` |
| clk skew at slow | at most 0.40 ns (project target since 1.2) | **0.417 ns, missed** (insertion 1.923 to 2.339 ns; 1.6: 0.595 ns); 0.277 ns at typical, 0.191 ns at fast | `make check-clock-tree` |
| data-net transition at slow | at most 0.75 ns (project limit since 1.4, in both SDCs) | 0.743 ns worst, no pin over | sign-off `electrical` |
| workload power, typical, func | none in the specification; at most 60.0 mW (goal `power_mw`), clock buffers at most 12.0 mW | 58.707 mW; clock buffers 10.844 mW in 2,854 cells | sign-off `power`, `make power-split` |
| electrical | slew, capacitance and fanout limits | met at every corner; worst SRAM output 60.16 fF against 64 fF at slow | sign-off |
| IR drop | 3% per rail | 0.073% (0.88 mV) | sign-off `ir` |
| outline | 4:1, 52% starting utilization | 4,188.48 x 1,047.06 um (4.00:1), 51.83% | frozen at r05 |
| routing | no overflow, no violation | 0 overflow at global route; 0 opens, shorts and rule violations in the sign-off's router check | flow, sign-off `routing` |
| LVS, DRC | clean | LVS clean (11 of 11); DRC: the kit's main rule sets, 590 rules, clean (extra sets not run) | sign-off |
| product rules | padding intact, no block shape on reserved Metal5, clock trunks on Metal4 and Metal5, nothing on TopMetal2 | padding intact on 12,940 cells, no shape on the 728 reserved tracks, no trunk wire below Metal4 beyond a pin's via stack on 1,461 trunk nets, nothing on TopMetal2 | `make check-rules` (in `make views`) |
| spare cells | 1.5 to 3% of placed cells, every flip-flop within 150 um of a complete island (project target since 1.5) | 114 islands, 1,482 cells (2.49%), worst 138.7 um | `make check-spares` |
| column period, latency (bench) | at most 520 and 3,740 cycles | 516 and 3,196 cycles | sign-off `bench` |
| cells as placed | about 31,000 (first estimate); about 56,000 planned at eight lanes (doc/plan.rst, Planned size) | 59,405 placed, 1,482 of them spares (49,826 at synthesis) | sign-off `placement`, `size` |
| bench coverage | 90% lines and branches | 98.59% lines, 97.73% branches | sign-off `coverage` |
| mutants | 85% of all, 70% in control | 29 of 30, 17 of 20 | sign-off `mutants` |
| gate-level bench | every run on both netlists | 24 of 24 | sign-off `gatesim` |
| hand-off views | rebuilt alike | LEF, three Liberty models, two SDCs and the spare list equal those built (`rebuilt` 7 of 7 in the release build) | sign-off `rebuilt` |
| the whole sign-off | one `make signoff` from an empty build, SIGNOFF PASS at the release bars | SIGNOFF PASS, 31 checks passed, and every own check passing, in one `make signoff` from an empty build of ed54b5c (status 0) | runs/release-1.7.rst |

Open on 1.7:

- The clk skew at slow, 0.417 ns against the project's 0.40 ns (1.5 met it with 0.373 ns; 1.6 missed it with 0.595 ns). The sign-off's clock checks pass and both setup goals and hold are met; which registers make the latest arrival was not traced.
- The reset race at the register port's load edge is judged by the project's own check (`make check-reset-race`) and by the RTL assertion; the sign-off does not time the assertion of a reset against a data path.
- The SRAMs' contents were not traced for the form of run r31, a register without a reset loaded from registers that the reset clears.
- Four mutants of the draw survive, within both bars: 20, 94, 105 and 106 (runs/release-1.7.rst), on the lines and in the forms of 1.6's survivors.

The sign-off's antenna check does not count the SRAMs' own metal between an input pin and its gates, which the macro's LEF gives as a partial metal area. The closure ECO adds that metal when it chooses diodes, and `make check-antennas` runs the kit's antenna deck on the GDS with each layer's protection counted on its own and fails on any marker. It stands in for this part of the antenna check.

The configuration runs the kit's main DRC rule sets and leaves out its extra ones (`[decks] extra_rules = false`), as a release of a block over 10,000 cells does. Density rules are not checked: the block carries no metal fill, and the configuration does not turn them on. The closure ECO does not hold the tree's nets in its routes, since with them held its third round stopped inside the detailed router on r15b (DRT-0053, not traced); the step after it stands in.

## ECO scripts kept outside the build

These stay in the tree for the runs that made them. Neither `make signoff` nor CI runs them, and each runs at its own commit:

| File | What it made | Runs at |
|---|---|---|
| `flow/eco_repair.tcl` | the repair ECO that made the adopted layout of run r07 (`make eco ECO_SCRIPT=$PWD/flow/eco_repair.tcl`) | commit 241572c |
| `flow/eco_antennas.tcl` | the ECO with antenna repair of run r09, not adopted (`make eco ECO_SCRIPT=$PWD/flow/eco_antennas.tcl`) | commit 14f79b4 |
| `runs/r29-metal-eco/try.patch` | the metal-only ECO's try of run r29, which names release 1.5's cells (`make eco-metal ECO_PATCH=runs/r29-metal-eco/try.patch`) | commit e8fbeff, on release 1.5's build |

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
| `make signoff` | the flow to GDS (4 threads a stage, `PLACE_CORES` and `FLOW_CORES`, and 8 for the detailed route, `ROUTE_CORES`), the closure ECO (`ECO_CORES`, 8), the hand-off views, the whole sign-off run at the release bars (`BARS`, by default `--release`), which holds the committed views to those just built, and the project's own checks, then the power by cell kind and the clock tree by level |
| `make eco` | the closure ECO on the routed database (`flow/eco_closure.tcl`: antennas, slew, capacitance, setup and hold, then a detailed route bounded at 16 passes, in up to four rounds while timing, antennas or falling router markers call for one, each after the first timed with an extraction made in a session of its own and scaled per corner; then `flow/eco_tree_layers.tcl` routes again on Metal4 and Metal5, alone, the clock nets above the leaf level that the ECO's routes took below Metal4), as the flow variant `eco` or the one that `ECO_VARIANT` names; `ECO_SCRIPT` names another ECO script (section ECO scripts kept outside the build; sign-off on a variant: `signoff run signoff/knoll_stx.toml -D variant=NAME`) |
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

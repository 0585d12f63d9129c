# knoll-stx

knoll-stx is the stixel extractor of a low-cost stereo camera ECU: a hard block in IHP SG13G2 at 120 MHz that takes the stereo matcher's binned matching costs column by column and returns, for every stixel column, a 64-bit descriptor with the free-space base disparity, the base and top rows and the stixel's cost. The base disparity comes from a dynamic program over columns decided five columns late, and the top row from a one-dimensional program over the column's rows. The block holds eight 512x64 SRAMs as a ring of column slices and one 64x64 SRAM of backpointers.

![routed layout after the repair ECO, run r07: macros grey, flip-flops coloured by unit, logic magenta](runs/img/r07-eco.png)

The block is **not signed off**. It is synthesized, placed and routed to GDS at full size on the planned floorplan, and a repair ECO on the routed database (runs/r07-eco.rst) closes setup and hold in both modes at every corner. The whole sign-off run on that layout (runs/r08-signoff-eco.rst) passes every check it finished but those listed in `signoff/pending`, and DRC of the kit's main rule sets passes in a run of its own: antennas, one slew and a few capacitance limits, clock-pin slew on one DP leaf net, three router markers against reserved Metal5 tracks, clock trunks below Metal4, and the mutant bar. A second ECO with antenna repair (runs/r09-eco-antennas.rst, variant `eco3`) takes the antennas from 145 nets to 2 and the clock-pin slew from 332.5 ps to 175.8 ps, but misses setup by 0.56 ns, so it is not yet adopted. A rebuild from a clean checkout now reaches GDS with no overflow at global route (runs/r11-rebuild.rst, placement density 0.50), but the flow's own routed layout misses setup by 1.36 ns and has one short, and the ECO step that should close it did not end in its detailed route, so that layout is not yet signed off. The RTL is frozen at commit bd0fe7b (runs/r05-rtl-freeze.rst), with a die of 4,188.48 x 1,047.06 um (4.386 mm2), a core of 4,168.32 x 986.58 um (4.112 mm2) and a starting utilization of 51.83%.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | 8.33 ns | +0.0003 ns after the repair ECO (-0.483 ns before it) | r07 241572c, r06 |
| hold, every corner, 50 ps | 0 ns | +0.010 ns at fast, +0.085 ns at slow after the ECO (-0.125 ns before it) | r07, r06 |
| cfg_clk | 25 ns, asynchronous | met (sign-off) | r06 |
| scan shift | 40 ns | +0.150 ns setup, +0.010 ns hold after the ECO | r07 |
| port budgets | north 3.3 ns in, 3.7 ns out; south 4.2 ns; register port 11 ns | met, and sign-off's sdc, constrained and exceptions checks pass | r06 |
| outline | 4:1, 52% starting utilization | 4,188.48 x 1,047.06 um (4.00:1), 51.83% | r02, frozen at r05 |
| routing | no overflow, no violation | 0 overflow at global route; 3 router markers after the ECO (7 before it); the clean rebuild routes with no overflow and 3 markers on one net | r04, r07, r11 |
| IR drop | 3% per rail | 0.15% VDD, 0.10% VSS (sign-off), 73.1 mW on the workload | r06, r07 |
| LVS | clean | clean on the ECO's layout (one short before it) | r07, r08, r06 |
| DRC | clean | the kit's main rule sets pass on the ECO's GDS; extra sets 1, 2, 3 and 5 ended clean, sets 0 and 4 did not end in 4.5 hours | r08 |
| product rules | padding intact, no block shape on reserved Metal5, clock trunks on Metal4 and Metal5, nothing on TopMetal2 | padding intact on 12,226 cells, nothing on TopMetal2; 3 shapes on reserved tracks, 9,040 clock-trunk shapes below Metal4 | r07 (`make check-rules`) |
| column period (bench) | at most 520 cycles | 516 cycles mean, 519 longest interval | bench workload, 2da5a7e |
| latency (bench) | at most 3,740 cycles | 3,196 cycles | bench workload, 2da5a7e |
| cells as placed | about 31,000 | 56,291 routed (39,403 at synthesis without buffers and ties) | r01 a24c257, r04 |
| bench coverage | 90% lines and branches | passes (sign-off) | r06 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | r08, r09 |
| gate-level bench | every run on both netlists | 20 of 20 | r06 |

What is closed: setup and hold in both modes at every corner on the ECO's layout, LVS, DRC of the main rule sets, routing without opens or shorts, the function (every bench run passes on the RTL and on both netlists against the reference model, with coverage over 90%), equivalence and RTL match of the final netlist, clock-domain crossings, constraints and exceptions, the floorplan and its CI check, the power grid and IR drop, and the pin-dense padding.

What is open, each with its figure in `signoff/pending`: one slew and a few capacitance limits, antennas, clock-pin slew, the router's three markers, the clock-trunk layers, and the mutant bar (25 of 30, the survivors changing no port in any cycle of any stimulus tried). Beyond the pending list: `make signoff` rebuilds the layout from a clean checkout to GDS (r11), but its ECO step did not end, so the rebuilt layout is not signed off; it misses setup by 1.357 ns and hold by 0.127 ns before the ECO, with one Metal4 short to VSS over the backpointer macro. The layout that the configuration judges is still the base of r04 with the ECO of r07, synthesized before the freeze from RTL that differs in one line and that equiv and rtl find equal. The cell count is 82% over the specification's estimate of 31,000, with the lane count already at its smallest supported value, 8; that estimate is not a sign-off limit, and the design is inside the configuration's 62,000.

The configuration runs the kit's main DRC rule sets and leaves out its extra ones (`[decks] extra_rules = false`), as a release of a block over 10,000 cells does. Density rules are not checked: the block carries no metal fill, and the configuration does not turn them on.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3.11 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench and mutant checks, the flow through global placement with its constraint, macro and supply checks, the floorplan check and its bad-input case, and the early sign-off on the placed database |
| `make bench` | the bench runs on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow, stage by stage, under `build/flow/` |
| `make early` | the early sign-off on the globally placed database |
| `make signoff` | the flow to GDS, the closure ECO, the whole sign-off run, the project's own checks and the hand-off views; from a clean checkout its ECO step has not yet ended within a session (r11) |
| `make eco` | the closure ECO on the routed database (`flow/eco_closure.tcl`: antennas, slew, capacitance, setup and hold, a detailed route, then the same repairs timed with its own extraction), as the flow variant `eco` or the one that `ECO_VARIANT` names; `ECO_SCRIPT=$PWD/flow/eco_repair.tcl` runs the ECO that made the adopted layout of r07 (sign-off on a variant: `signoff run signoff/knoll_stx.toml -D variant=NAME`) |
| `make own-checks` | the four-state reset check, the product-rule report, skew and insertion by corner and mode, the cell counts and the scan shift through every chain, each with its bad-input case |
| `make views` | GDS, LEF abstract with the reserved Metal5 tracks open, a Liberty model per corner, the netlist, SPEF per corner and the SDC of each mode, under `build/views/` |

`build/` is the only place where anything is written.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `knoll_stx.sv` is the top |
| `tb/` | the self-checking bench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | fixed cases written by `model/gen_cases.py` |
| `flow/` | flow configuration, hooks, floorplan generator, constraints by mode, product rules |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |

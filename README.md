# knoll-stx

knoll-stx is the stixel extractor of a low-cost stereo camera ECU: a hard block in IHP SG13G2 at 120 MHz that takes the stereo matcher's binned matching costs column by column and returns, for every stixel column, a 64-bit descriptor with the free-space base disparity, the base and top rows and the stixel's cost. The base disparity comes from a dynamic program over columns decided five columns late, and the top row from a one-dimensional program over the column's rows. The block holds eight 512x64 SRAMs as a ring of column slices and one 64x64 SRAM of backpointers.

![routed layout after the closure ECO of run r13, made by make signoff from a clean checkout: macros grey, flip-flops coloured by unit, logic magenta](runs/img/r13-eco.png)

The block is **not signed off**, and only the mutant bar and the project's clock-trunk rule stand between it and sign-off. It is synthesized, placed and routed to GDS at full size, with the backpointer macro at the band's west end, under the west outer ring slot. `make signoff` from a clean checkout (runs/r13-clean-rebuild.rst) rebuilds the layout of r12, runs the flow's closure ECO (`flow/eco_closure.tcl`), which also places diodes at SRAM inputs whose antenna ratio nears the limit once the macro's own metal is counted, and then the whole sign-off run, which passes every check but mutants: setup and hold in both modes at every corner, electrical limits, antennas, clocks, routing, DRC of the kit's main rule sets, LVS and IR drop. The RTL is frozen at commit bd0fe7b (runs/r05-rtl-freeze.rst), with a die of 4,188.48 x 1,047.06 um (4.386 mm2), a core of 4,168.32 x 986.58 um (4.112 mm2) and a starting utilization of 51.83% (51.77% on the r12 floorplan, as the floorplan check computes it).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk setup, slow corner, 5% OCV, 250 ps | 8.33 ns | +0.051 ns after the closure ECO (-0.14 ns before it, as the ECO reads the base) | r13 |
| hold, every corner, 50 ps | 0 ns | +0.045 ns at fast, +0.103 ns at slow after the ECO (-0.09 ns before it) | r13 |
| cfg_clk | 25 ns, asynchronous | met (sign-off) | r13 |
| scan shift | 40 ns | +0.211 ns setup, +0.045 ns hold | r13 |
| port budgets | north 3.3 ns in, 3.7 ns out; south 4.2 ns; register port 11 ns | met, port skew 0.468 ns of 0.5 at slow; sign-off's sdc, constrained and exceptions checks pass | r13 |
| outline | 4:1, 52% starting utilization | 4,188.48 x 1,047.06 um (4.00:1), 51.83% | r02, frozen at r05 |
| routing | no overflow, no violation | 0 overflow at global route, 1 marker after the flow's route, 4 reported by the ECO's last route, 0 in the sign-off's router check | r13 |
| IR drop | 3% per rail | 0.09% VDD, 0.09% VSS (sign-off), 74.7 mW on the workload | r13 |
| LVS | clean | clean | r13 |
| DRC | clean | the kit's main rule sets pass; extra sets not run | r13 |
| product rules | padding intact, no block shape on reserved Metal5, clock trunks on Metal4 and Metal5, nothing on TopMetal2 | padding intact on 12,275 cells, nothing on reserved Metal5 tracks or TopMetal2; 3,254 clock shapes below Metal4 beyond a pin's via stack, 2,384 of them within 5 um of a pin | r13 (`make check-rules`) |
| column period (bench) | at most 520 cycles | 516 cycles mean, 519 longest interval | bench workload, 2da5a7e |
| latency (bench) | at most 3,740 cycles | 3,196 cycles | bench workload, 2da5a7e |
| cells as placed | about 31,000 | 57,265 routed (39,469 at synthesis without buffers and ties) | r13 |
| bench coverage | 90% lines and branches | 98.3% lines, 97.4% branches (sign-off) | r13 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 17 of 20 | r13 |
| gate-level bench | every run on both netlists | 20 of 20 | r13 |

What is closed on the layout of r13: setup and hold in both modes at every corner, slew, capacitance and fanout limits, antennas, clock-pin slew and port skew, routing without opens, shorts or router violations, DRC of the main rule sets, LVS, IR drop, the function (every bench run passes on the RTL and on both netlists against the reference model, with coverage over 90%), equivalence and RTL match of the final netlist, clock-domain crossings, constraints and exceptions, the floorplan and its CI check, the power grid, the pin-dense padding and the reserved Metal5 tracks.

What is open, each with its figure in `signoff/pending`: the mutant bar (25 of 30, the survivors changing no port in any cycle of any stimulus tried) and the clock-trunk layers of the product-rule report. The project's own checks ran on the layout of r13, and all pass but the clock-trunk item of the product-rule report. The hand-off views were made from it. The cell count is 85% over the specification's estimate of 31,000, with the lane count already at its smallest supported value, 8; that estimate is not a sign-off limit, and the design is inside the configuration's 62,000.

The sign-off's antenna check passed the layout of r12, on which the kit's antenna deck found two SRAM inputs of ring slot 0 over the ratio. The deck counts the SRAM's own metal between its pin and its gates, which the macro's LEF gives as a partial metal area, and OpenROAD's `check_antennas` leaves it out as well. The closure ECO now adds that metal when it chooses diodes, and `make check-antennas` runs the deck on the GDS with each layer's protection counted on its own and fails on any marker. It stands in for this part of the antenna check, and on the layout of r13 it finds no marker.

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
| `make signoff` | the flow to GDS (4 threads a stage, `PLACE_CORES` and `FLOW_CORES`), the closure ECO (`ECO_CORES`, 8), the whole sign-off run, the project's own checks and the hand-off views |
| `make eco` | the closure ECO on the routed database (`flow/eco_closure.tcl`: antennas, slew, capacitance, setup and hold, then a detailed route bounded at 16 passes, in up to four rounds, each after the first timed with an extraction made in a session of its own and scaled per corner), as the flow variant `eco` or the one that `ECO_VARIANT` names; `ECO_SCRIPT=$PWD/flow/eco_repair.tcl` runs the ECO that made the adopted layout of r07 (sign-off on a variant: `signoff run signoff/knoll_stx.toml -D variant=NAME`) |
| `make own-checks` | the four-state reset check, the product-rule report, skew and insertion by corner and mode, the cell counts, the scan shift through every chain and the kit's antenna deck on the GDS with each layer's protection counted on its own, each with its bad-input case |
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

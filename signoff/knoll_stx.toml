include = "signoff/knoll_stx.limits.toml"
design = "design.json"
patience = 4

# the workload's power at typical in func, at most 60.0 mW from release 1.2 (1.1: 71.101 mW)
[[goal]]
figure = "power_mw"
max = 60.0

# setup guard band of release 1.4: 5% of the clk period at the slow corner, since the sign-off times no
# crosstalk and the ring's buses and the DP's selects run long parallel wires; the func figure covers clk
# and the register crossing's one-period bound, the shift figure the bound, which is the worst there
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.42

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.42

# the flow's variant: eco, the repair ECO on the routed database, or base, the flow's own result
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/knoll_stx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/knoll_stx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/knoll_stx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/knoll_stx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/knoll_stx_shift.sdc"]

# the kit's behavioural core behind a model of the project's own, whose monitor reports each
# enabled cycle to the bench's memory activity check; a bind from the bench would reach inside dut
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/stx_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/stx_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.port_req"]
gated_by = ["u_rst_clk_clear_sync.stage2", "u_cfg_rst_clk_clear_sync.stage2"]
reason = "request flag of the four-phase register handshake into clk, cleared synchronously to clk by either reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_ack"]
gated_by = ["u_cfg_clear_sync.stage2"]
reason = "acknowledge flag of the four-phase register handshake into cfg_clk, cleared synchronously to cfg_clk by cfg_rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.port_we", "u_cfg_port.port_addr", "u_cfg_port.port_wdata"]
reason = "held from the request until its acknowledge, and read only after the request flag is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.port_rdata"]
reason = "held from the access until the request falls, and read only after the acknowledge flag is synchronized"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain; the register crossing's two halves take them only through two-flop synchronizers, as clears that assert and release at rising edges of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset and clear synchronizers, and both resets are held inactive while shifting"

# netlist structure
[[allow]]
what = "constant_output"
names = ["stx_data[30]", "stx_data[31]", "stx_data[46]", "stx_data[47]", "stx_data[48]", "stx_data[49]", "stx_data[50]", "stx_data[51]", "stx_data[52]", "stx_data[53]", "stx_data[54]", "stx_data[55]", "stx_data[56]", "stx_data[57]", "stx_data[58]", "stx_data[59]", "stx_data[60]", "stx_data[61]", "stx_data[62]", "stx_data[63]"]
reason = "descriptor bits that the interface defines as zero"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[14]", "cfg_rdata[15]"]
reason = "no register has bits 15 and 14, which read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no register has bits 15 and 14, so writes to them are ignored"

# the kit's extra rule sets took over four and a half hours on this die without two of them ending
# (run r08), and a release of a block over 10,000 cells leaves them out too, so every run checks the
# main rule sets alone
[decks]
extra_rules = false

# hand-off views, committed from make views; each is written again from the layout and must match
[[rebuilt]]
committed = "views/knoll_stx.lef"
built = "build/views/knoll_stx.lef"

[[rebuilt]]
committed = "views/knoll_stx_slow.lib"
built = "build/views/knoll_stx_slow.lib"

[[rebuilt]]
committed = "views/knoll_stx_typical.lib"
built = "build/views/knoll_stx_typical.lib"

[[rebuilt]]
committed = "views/knoll_stx_fast.lib"
built = "build/views/knoll_stx_fast.lib"

[[rebuilt]]
committed = "views/knoll_stx_func.sdc"
built = "build/views/knoll_stx_func.sdc"

[[rebuilt]]
committed = "views/knoll_stx_shift.sdc"
built = "build/views/knoll_stx_shift.sdc"

# spare cells by island, from the final layout (scripts/spare_list.py)
[[rebuilt]]
committed = "views/knoll_stx_spares.txt"
built = "build/views/knoll_stx_spares.txt"

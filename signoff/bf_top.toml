# ============================================================================
# bf_top.toml   Sign-off configuration of the top
# ============================================================================

include = ["signoff/bf_top.limits.toml", "signoff/bf_top.power.toml"]
design  = "designs/bf_top.json"
patience = 4

# reg_clk is divided from the source of clk outside the block, rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/bf_top/results/ihp-sg13g2/bf_top/base/1_2_yosys.v"
odb   = "build/flow/bf_top/results/ihp-sg13g2/bf_top/base/6_final.odb"
gds   = "build/flow/bf_top/results/ihp-sg13g2/bf_top/base/6_final.gds"

# ============================================================================
# Frozen interface
# ============================================================================

# Releases 1.3 and 1.4 respin every mask. The top's ports, pin shapes (the
# supply pins among them), pin order and outline stay those of release 1.2,
# whose final DEF is committed in start/ and unpacked here by
# 'make start-bf_top' (sha256 checked).
[frozen]
start  = "build/start/bf_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases 1.3 and 1.4 respin every mask and keep the top's outline and pins of release 1.2, so that the chip floorplan and its views of the top do not change"

# ============================================================================
# Area and power goals of release 1.4
# ============================================================================

[[goal]]
figure = "power_mw"
max = 68.0                     # 77.00 in release 1.3, tiles included

[[goal]]
figure = "cell_area_um2"
max = 205000                   # 246,448 in release 1.3

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/bf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bf_top/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bf_tile"
lef  = "build/flow/bf_tile/views/bf_tile.lef"
gds  = "build/flow/bf_tile/results/ihp-sg13g2/bf_tile/base/6_final.gds"
lib  = { slow = "build/flow/bf_tile/views/bf_tile_slow.lib", typical = "build/flow/bf_tile/views/bf_tile_typ.lib", fast = "build/flow/bf_tile/views/bf_tile_fast.lib" }
report = "build/signoff/bf_tile/report.json"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Test, scan and reset pins in the functional mode, half the period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.571]
output_ns = [0.0, 3.571]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Every pin in the shift mode, a quarter of the 40 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register map is word-aligned, and address bits 1 and 0 are ignored (interface section 3)"

# Both responses are OKAY (00) or SLVERR (10), so bit 0 stays low.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the bus answers only OKAY and SLVERR, whose bit 0 is 0 (interface section 1)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.u_sync.stage1"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer of clk (specification section 2)"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.u_sync.stage1"]
modes  = ["func"]
reason = "reg_rst_n asserts asynchronously and is released through the two-stage synchronizer of reg_clk (specification section 2)"

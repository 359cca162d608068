# ============================================================================
# bf_tile.toml   Sign-off configuration of the tile
# ============================================================================

include = ["signoff/bf_tile.limits.toml", "signoff/bf_tile.power.toml"]
design  = "designs/bf_tile.json"

[files]
synth = "build/flow/bf_tile/results/ihp-sg13g2/bf_tile/base/1_2_yosys.v"
odb   = "build/flow/bf_tile/results/ihp-sg13g2/bf_tile/base/6_final.odb"
gds   = "build/flow/bf_tile/results/ihp-sg13g2/bf_tile/base/6_final.gds"

# ============================================================================
# Frozen interface
# ============================================================================

# Release 1.4 gives the tile a new outline, so only its ports are held to
# those of release 1.2, whose final DEF is committed in start/ and unpacked
# here by 'make start-bf_tile' (sha256 checked). The chip sees the top,
# whose outline and pins stay frozen.
[frozen]
start  = "build/start/bf_tile.def"
keep   = ["ports"]
reason = "release 1.4 shrinks the tile's outline and moves its pins with it, and keeps the tile's ports of release 1.2, since the top's RTL instantiates them"

# ============================================================================
# Area and power goals of release 1.4
# ============================================================================

[[goal]]
figure = "cell_area_um2"
max = 227000                   # 236,485 in release 1.3

[[goal]]
figure = "power_mw"
max = 9.24                     # 9.24 in release 1.3

[[goal]]
figure = "die_area_um2"
max = 354777                   # 579.36 x 612.36 um; 374,487 in release 1.3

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
sdc  = ["flow/bf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/bf_tile/shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every tile port faces a register at the top beside the tile edge, which
# takes a fifth of the period for its clock-to-output and wire.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 1.429]
output_ns = [0.0, 1.429]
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
# Macros of the top, which the testbench simulates around the tile
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Release 1.3 is a respin of every mask. The tile's ports, pin shapes, pin
# order and outline stay those of release 1.2, whose final DEF is committed
# in start/ and unpacked here by 'make start-bf_tile' (sha256 checked).
[frozen]
start  = "build/start/bf_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 respins every mask and keeps the tile's outline and pins of release 1.2, so that the top and its views of the tile do not change"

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

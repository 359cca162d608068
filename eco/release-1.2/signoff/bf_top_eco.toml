# ============================================================================
# bf_top_eco.toml   Sign-off configuration of the top with the patched tile
# ============================================================================

# The top of release 1.2 is its 1.1 layout, read with the patched tile's
# abstract, and its GDS holds the patched tile's GDS.
include = ["signoff/bf_top.toml"]

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/flow/bf_top/start/bf_top.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 changes the tile in the metal alone and keeps the top's own layout of release 1.1"

# ============================================================================
# Targets of the change
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

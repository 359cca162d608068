# ============================================================================
# bf_tile_eco.toml   Sign-off configuration of the tile's metal change
# ============================================================================

# The metal change of release 1.2 (eco/) is built in a patched copy of the
# repository, whose build folder holds the patched tile under the same
# paths as the release of the tile's own configuration.
include = ["signoff/bf_tile.toml"]

# ============================================================================
# Frozen layout
# ============================================================================

# The patch rewires spare cells and reroutes the 72 nets whose pins it
# changes (flow/bf_tile/patch.tcl), mainly on Metal2 and Metal3. Four of
# those nets had Metal4 in release 1.1, and eight get short Metal4 pieces,
# so Metal4 and Via3 change too.
[frozen]
start  = "build/flow/bf_tile/start/bf_tile.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 changes the saturation of the sums on the spare cells of release 1.1, in the metal alone"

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
min    = 72
max    = 72

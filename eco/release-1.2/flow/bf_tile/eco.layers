# ============================================================================
# eco.layers   Mask layers that the tile's metal change may alter
# ============================================================================

# The patch routes mainly on Metal2 and Metal3 and lands on the cell pins
# through Via1 with its Metal1 enclosure. Four rerouted nets lose their
# Metal4 of release 1.1, and the router adds short Metal4 pieces to eight.
# Every other layer of release 1.1 stands.
Metal1
Via1
Metal2
Via2
Metal3
Via3
Metal4

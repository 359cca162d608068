# ============================================================================
# top_rc.tcl   Layer parasitics of the top's estimates
# ============================================================================

# The platform's values, with Metal5 at the capacitance that the kit's
# extraction rules give the top's Metal5 wires. Those run over the tiles'
# and the SRAMs' Metal4 and Metal5, and the platform's 0.086 fF/um read the
# heaviest nets of release 1.3 at a third of sign-off's load.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.50E-04

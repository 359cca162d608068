# ============================================================================
# pdn.tcl   Power grid of bf_top
# ============================================================================

# Supply nets
# The SRAMs' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins, which the chip's
# TopMetal2 crosses.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The rails join TopMetal1 directly. Metal5 straps here would run parallel
# to the rails and only take routing tracks, so Metal5 is used over the
# SRAMs alone.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 \
    -offset 18.90 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Their supply pins are vertical Metal4 bars, crossed here by Metal5 straps
# dense enough to meet both the periphery (VDD!) and the array (VDDARRAY!)
# part of every bar.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 25.20 -offset 6.30

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tiles' supply pins are their horizontal Metal5 straps, which the
# TopMetal1 straps of the core grid cross.
define_pdn_grid -name tile -macro -voltage_domains CORE -cells bf_tile

add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

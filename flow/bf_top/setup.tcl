# ============================================================================
# setup.tcl   Session setup of every bf_top stage
# ============================================================================

set ::project_root [file normalize [file join [file dirname [info script]] .. ..]]

foreach library {scan pins spares ties antenna top_macro_spacing} {
    source $::project_root/flow/lib/$library.tcl
}

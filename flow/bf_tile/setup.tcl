# ============================================================================
# setup.tcl   Session setup of every bf_tile stage
# ============================================================================

set ::project_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::scan_chains  4

foreach library {scan pins spares ties antenna} {
    source $::project_root/flow/lib/$library.tcl
}

# ============================================================================
# handoff_sdc.tcl   Hand-off SDC of one mode and corner
# ============================================================================

set block  $::env(HANDOFF_BLOCK)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(PROJECT_ROOT)/flow/$block/$mode.sdc
set output $::env(HANDOFF_OUT)/${block}_${mode}_$corner.sdc

proc fail {text} {
    puts "HANDOFF FAIL: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Sign-off's session of this mode and corner
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
array set signoff_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
foreach {name value} [list SIGNOFF_CORNER $signoff_corner($corner) SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}

cd $::env(PROJECT_ROOT)
source $source_sdc

# ----------------------------------------------------------------------------
# References chosen by at_mean_arrival
# ----------------------------------------------------------------------------

if {![array exists ::clock_arrival::chosen]} {
    fail "$source_sdc chose no reference pin"
}
foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin_name
    if {[info exists reference($clock)] && $reference($clock) ne $pin_name} {
        fail "$clock has two reference pins, $reference($clock) and $pin_name"
    }
    set reference($clock) $pin_name

    # The name must find the same pin again, or the hand-off SDC would not
    # read as the project's does.
    set found [get_pins -quiet [list $pin_name]]
    if {[llength $found] != 1 || [lindex $found 0] ne $::clock_arrival::chosen($key)} {
        fail "get_pins does not find $pin_name again"
    }
    puts "reference $mode $corner $clock $pin_name"
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

set input [open $source_sdc]
set text [read $input]
close $input

# The project's banner is replaced by the header below.
regsub {^(#[^\n]*\n)+\n} $text {} text

regsub -all -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text
foreach clock [array names reference] {
    set words "\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"
    set text [string map [list "\[at_mean_arrival $clock\]" $words] $text]
}
foreach word {at_mean_arrival mean_clock_arrival sdc.tcl /opt/} {
    if {[string first $word $text] >= 0} {
        fail "$source_sdc still holds $word after the references are set"
    }
}

array set corner_name {
    slow "slow corner (1.08 V, 125 C)"
    typ  "typical corner (1.20 V, 25 C)"
    fast "fast corner (1.32 V, -40 C)"
}
array set mode_name {
    func  "Functional mode"
    shift "Scan shift mode"
}
set rule [string repeat = 76]
set header [list \
    "# $rule" \
    "# [file tail $output]   $mode_name($mode) of $block, $corner corner" \
    "# $rule" \
    "#" \
    "# Written by scripts/handoff_sdc.tcl (make handoff) from flow/$block/$mode.sdc." \
    "#   commit   $::env(HANDOFF_COMMIT)" \
    "#   database build/flow/$block/final.odb" \
    "#   sha256   $::env(HANDOFF_DB_SHA256)" \
    "#" \
    "# For the $corner_name($corner) only. Each port budget counts from the" \
    "# clock pin of the register nearest the mean clock arrival, resolved as" \
    "# sign-off resolves it in a session of this corner with that corner's" \
    "# parasitics (${block}_$corner.spef). The register can differ between" \
    "# corners, so every corner has an SDC of its own."]
foreach clock [lsort [array names reference]] {
    lappend header [format "#   %-8s %s" $clock $reference($clock)]
}

set handle [open $output w]
puts $handle [join $header \n]
puts $handle ""
puts -nonewline $handle $text
close $handle
puts "wrote $output"

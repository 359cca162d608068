# ============================================================================
# start_db.tcl   A level's DEF into the finish stage's database
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the spare flow's is set again: every
# combinational spare and tie cell, and the tie nets. Spare flops stay free.
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "start_db: [llength [$block getInsts]] instances, $held spare cells dont_touch"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_1_fill.sdc

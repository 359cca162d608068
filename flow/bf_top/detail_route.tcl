# ============================================================================
# detail_route.tcl   Antenna repair after detailed routing
# ============================================================================

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]

antenna_record_start route
antenna_repair route route $route_arguments

# ============================================================================
# place_repair.tcl : setup repair after detailed placement, and reports
# ============================================================================
# Hold is left for after the clock tree, since ideal clocks tell nothing of it.

set_placement_padding -global -left 0 -right 0

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring

check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
timing_report $::env(REPORTS_DIR)/3_place_timing.rpt

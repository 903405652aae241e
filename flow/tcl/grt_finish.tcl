# ============================================================================
# grt_finish.tcl : supply pins and reports after global route
# ============================================================================
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
source $::env(PROJECT_DIR)/flow/tcl/clock_report.tcl

# Repair buffers are newer than the grid.
global_connect

timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
clock_report $::env(REPORTS_DIR)/5_1_grt_clocks.rpt

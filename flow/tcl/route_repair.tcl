# ============================================================================
# route_repair.tcl : hold and setup repair on the routed block
# ============================================================================
# Run as: openroad -no_init -exit flow/tcl/route_repair.tcl with ODB, SDC,
# SPEF, SLOW_LIBS, FAST_LIBS, REPORTS, PLATFORM_DIR, PROJECT_DIR and OUTPUT
# in the environment.

source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl

set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
timing_report $::env(REPORTS)/5_4_repair_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Threshold swaps first, since they leave the wiring as it is. Hold takes
# RVT on logic, then on launching flops, and setup takes SLVT where hold
# keeps 2 ps.
source $::env(PROJECT_DIR)/flow/tcl/vt_swap.tcl
set swaps [vt_swap::repair hold 2 5 0]
incr swaps [vt_swap::repair hold 2 5 1]
puts "Repair: $swaps cells swapped to RVT"
set swaps [vt_swap::repair setup 5 2 0]
puts "Repair: $swaps cells swapped to SLVT"
set swaps [vt_swap::launch_leaves 2 5]
puts "Repair: $swaps leaf buffers swapped to RVT"
source $::env(PROJECT_DIR)/scripts/macro_drivers.tcl
set swaps [vt_swap::macro_leads 25.0 5]
puts "Repair: $swaps leaf buffers swapped to RVT for the macro clock lead"

set remaining [llength [find_timing_paths -path_delay min -group_path_count 10000 \
  -endpoint_path_count 1 -slack_max 0]]
puts "Repair: $remaining hold endpoints left after the swaps"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# What the swaps leave takes HB delay cells in an ECO on the routed
# database, with the 2 ps of margin that the swaps keep. New nets carry no
# extracted parasitics and are estimated from the platform's wire values
# until the final report extracts them.
if {$remaining > 0} {
  source $::env(PROJECT_DIR)/flow/tcl/routed_eco.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  routed_eco::begin
  set added [routed_eco::hold_buffers 2 repair_hold]
  set remaining [llength [find_timing_paths -path_delay min -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts "Repair: $added hold cells added, $remaining hold endpoints left"
  routed_eco::finish $::env(OUTPUT) $::env(REPORTS)
} else {
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
}

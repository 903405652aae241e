# ============================================================================
# routed_timing.tcl : timing and clocks of the routed block by corner
# ============================================================================
# Run as: openroad -no_init -exit scripts/routed_timing.tcl with ODB, SDC,
# SPEF (optional), SLOW_LIBS, FAST_LIBS, PLATFORM_DIR and REPORT_BASE in the
# environment.

set ::env(PROJECT_DIR) [file normalize [file join [file dirname [info script]] ..]]
source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
source $::env(PROJECT_DIR)/flow/tcl/clock_report.tcl

timing_report $::env(REPORT_BASE)_timing.rpt
clock_report $::env(REPORT_BASE)_clocks.rpt

# ----------------------------------------------------------------------------
# Macro clock leads
# ----------------------------------------------------------------------------
# Each macro clock pin against the earliest register that reaches its inputs.
source $::env(PROJECT_DIR)/scripts/macro_drivers.tcl
set out [open $::env(REPORT_BASE)_macro_clocks.rpt w]
puts $out [format "%-62s %8s %8s %8s %8s %8s" macro clock_ps first_ps last_ps lead_ps hold_ps]
set leads {}
set holds {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [macro_drivers $name] clock regs hold
  set first [lindex $regs 0 0]
  lappend leads [expr {$first - $clock}]
  lappend holds $hold
  puts $out [format "%-62s %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ ""} $name] $clock $first \
    [lindex $regs end 0] [lindex $leads end] $hold]
}
set line [format "macro clock leads %.1f to %.1f ps over the earliest driving register, worst hold at macro inputs %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$holds]]
puts $out $line
puts "Clocks $line"
close $out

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
# Each macro clock pin against the earliest register that reaches its inputs,
# found by the timer's fan-in. Early arrivals come from the fast corner.
set out [open $::env(REPORT_BASE)_macro_clocks.rpt w]
puts $out [format "%-62s %8s %8s %8s %8s %8s" macro clock_ps first_ps last_ps lead_ps hold_ps]
set leads {}
set holds {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock [get_property [get_pins $name/clk] arrival_min_rise]
  set inputs [lmap pin [get_pins $name/*] {
    expr {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk" ? $pin : [continue]}}]
  set times {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL"} {
      continue
    }
    set master [$db_inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend times [get_property [get_pins [get_full_name $cell]/CLK] arrival_min_rise]
    }
  }
  set first [tcl::mathfunc::min {*}$times]
  set hold [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  lappend leads [expr {$first - $clock}]
  lappend holds $hold
  puts $out [format "%-62s %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ ""} $name] $clock $first \
    [tcl::mathfunc::max {*}$times] [lindex $leads end] $hold]
}
set line [format "macro clock leads %.1f to %.1f ps over the earliest driving register, worst hold at macro inputs %.1f ps" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$holds]]
puts $out $line
puts "Clocks $line"
close $out

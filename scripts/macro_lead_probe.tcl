# ============================================================================
# macro_lead_probe.tcl : what would mend the macro clock lead (a probe)
# ============================================================================
# Run as: openroad -no_init -exit scripts/macro_lead_probe.tcl with ODB, SDC,
# SPEF, SLOW_LIBS, FAST_LIBS and PLATFORM_DIR in the environment.
#
# For each macro whose clock leads its earliest driving register by less
# than 25 ps at FF (LEINE-RCE Specification, section 9.4), it lists the
# early registers with their leaf buffers, gives those leaf buffers their
# RVT twins in this session only, and prints the leads, the hold at the
# macro inputs and the worst hold and setup of the block before and after.
# It writes no database: it is a report for choosing a repair step.

set ::env(PROJECT_DIR) [file normalize [file join [file dirname [info script]] ..]]
source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl
source $::env(PROJECT_DIR)/flow/tcl/vt_swap.tcl
source $::env(PROJECT_DIR)/scripts/macro_drivers.tcl

set lead_target 25.0

proc leaf_of {register} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# The first timing query builds the graph.
puts [format "Probe before: worst hold %.1f ps, worst setup %.1f ps" [vt_swap::worst min] [vt_swap::worst max]]

set low {}
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [macro_drivers $name] clock regs hold
  set lead [expr {[lindex $regs 0 0] - $clock}]
  if {$lead >= $lead_target} {
    continue
  }
  lappend low $name
  puts [format "Probe macro %s: clock %.1f ps, lead %.1f ps, hold at inputs %.1f ps" \
    [string map {\\ ""} $name] $clock $lead $hold]
  foreach item $regs {
    lassign $item arrival register
    if {$arrival - $clock >= $lead_target} {
      break
    }
    set leaf [leaf_of $register]
    puts [format "Probe   register %s at %.1f ps, leaf %s (%s)" $register $arrival $leaf \
      [get_property [get_cells $leaf] ref_name]]
    if {[lsearch -exact $leaves $leaf] < 0} {
      lappend leaves $leaf
    }
  }
}
if {$low eq ""} {
  puts "Probe: every macro clock leads by $lead_target ps or more"
  exit
}

foreach leaf $leaves {
  set old [get_property [get_cells $leaf] ref_name]
  if {![regexp {_L$} $old]} {
    puts "Probe: leaf $leaf is $old, not LVT, left as it is"
    continue
  }
  regsub {_L$} $old _R new
  replace_cell [get_cells $leaf] [lindex [get_lib_cells */$new] 0]
  puts "Probe: leaf $leaf from $old to $new"
}
foreach name $low {
  lassign [macro_drivers $name] clock regs hold
  puts [format "Probe after %s: lead %.1f ps, hold at inputs %.1f ps" \
    [string map {\\ ""} $name] [expr {[lindex $regs 0 0] - $clock}] $hold]
}
puts [format "Probe after: worst hold %.1f ps, worst setup %.1f ps" [vt_swap::worst min] [vt_swap::worst max]]

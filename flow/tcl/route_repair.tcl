# ============================================================================
# route_repair.tcl : hold repair on the routed block
# ============================================================================
# Run as: openroad -no_init -exit flow/tcl/route_repair.tcl with ODB, SDC,
# SPEF, SLOW_LIBS, FAST_LIBS, DONT_USE, FILL_CELLS, REPORTS, PLATFORM_DIR,
# PROJECT_DIR and OUTPUT in the environment.

source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl

# New and changed nets are estimated until they are routed.
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
timing_report $::env(REPORTS)/5_4_repair_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

# Instances and pins of every routed net, to find the nets that repair and
# legalization touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Layers and adjustment as in the flow's global route
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set count [llength [$block getInsts]]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
repair_timing -hold -hold_margin 5 -verbose

# Only the new buffers are legalized. The cells of the routed block stay
# where they are, so that their wires stay valid.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Repair: [expr {[llength [$block getInsts]] - $count}] instances added"

# A net whose pins changed or moved loses its wires and is routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "Repair: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

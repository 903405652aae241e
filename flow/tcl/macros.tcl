# ============================================================================
# macros.tcl : counter macros and their edge blockages
# ============================================================================
source $::env(PROJECT_DIR)/flow/tcl/plan.tcl

set block [ord::get_db_block]
set dbu   [plan::dbu]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
lassign [plan::macro_size] macro_width macro_height
foreach role [plan::roles] {
  lassign $role inst lane slot kind
  lassign [plan::macro_place $lane $slot $kind] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "Macro lane $lane slot $slot $kind at ($x, $y) $orient: [$inst getName]"

  # M0 and M1 stand back to back, so no cell may sit on their shared edge.
  if {$kind eq "M1"} {
    set edge [expr {round($x * $dbu)}]
    odb::dbBlockage_create $block [expr {$edge - $dbu}] [expr {round($y * $dbu)}] \
      [expr {$edge + $dbu}] [expr {round(($y + $macro_height) * $dbu)}]
  }
}

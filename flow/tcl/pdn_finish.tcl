# ============================================================================
# pdn_finish.tcl : M7 reservation and the supply check
# ============================================================================
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
# The chip routes its own nets over the block on every third M7 track. The
# obstructions come after the grid, since pdngen keeps its M7 straps a wide
# spacing away from them and then finds no room; the straps already avoid
# these tracks.
set m7       [[ord::get_db_tech] findLayer M7]
set half     [expr {[$m7 getWidth] / 2}]
set die      [$block getDieArea]
set tracks   [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "Reserved $reserved of [llength $tracks] M7 tracks for the chip"

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

global_connect

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/pdn_$net.rpt
}

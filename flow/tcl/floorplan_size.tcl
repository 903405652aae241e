# ============================================================================
# floorplan_size.tcl : core outline from the synthesized area
# ============================================================================
source $::env(PROJECT_DIR)/flow/tcl/plan.tcl

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[plan::um [$master getWidth]] * [plan::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_area [expr {($cell_area + $macro_area) / $plan::utilization}]
set height    [expr {sqrt($core_area / $plan::aspect)}]
set width     [expr {$height * $plan::aspect}]

lassign [plan::macro_size] macro_width macro_height
set lanes      [expr {[llength [plan::macros]] / 6}]
set min_width  [expr {$lanes * [plan::slice_width] + 2 * $plan::min_margin}]
set min_height [expr {2 * $macro_height + $plan::min_spine}]

# Rows are 0.27 um and M4 tracks 0.048 um, so the height steps by 2.16 um
# and the north row's pins stay on M4 tracks.
set site_width 0.054
set core_width  [plan::snap [expr {max($width, $min_width)}] $site_width]
set core_height [plan::snap [expr {max($height, $min_height)}] 2.16]

puts "Floorplan: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2\
 at [expr {int($plan::utilization * 100)}]% -> core [format %.1f $core_area] um2"
puts "Floorplan: aspect $plan::aspect -> [format %.2f $width] x [format %.2f $height] um;\
 minimum for $lanes slices and the spine [format %.2f $min_width] x [format %.2f $min_height] um"
# A thin ring around the core keeps the edge rails and their vias inside the
# die. It is a whole number of sites, M7 track triples and M4 tracks wide in
# x, and of rows and M4 tracks in y.
set ring_x 1.728
set ring_y 2.16
set die_width  [expr {$core_width + 2 * $ring_x}]
set die_height [expr {$core_height + 2 * $ring_y}]

puts "Floorplan: core $core_width x $core_height um, spine\
 [format %.2f [expr {$core_height - 2 * $macro_height}]] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$ring_x $ring_y [expr {$ring_x + $core_width}] [expr {$ring_y + $core_height}]"

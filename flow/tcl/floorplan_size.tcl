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
# Rows are 0.27 um and M4 tracks 0.048 um, so the height steps by 2.16 um and
# the north row's pins stay on M4 tracks. The width steps by 1.6 x 2.16 =
# 3.456 um, which is 64 sites, so the ratio stays exactly 1.6. Of the two
# step counts around the ideal height, the one nearer 50% is taken.
set step_y    2.16
set step_x    [expr {$plan::aspect * $step_y}]
set core_area [expr {($cell_area + $macro_area) / $plan::utilization}]
set ideal     [expr {sqrt($core_area / $plan::aspect) / $step_y}]

set steps [expr {int(floor($ideal))}]
set above [expr {$steps + 1}]
if {abs($above * $above * $step_x * $step_y - $core_area) < abs($steps * $steps * $step_x * $step_y - $core_area)} {
  set steps $above
}

# The outline was fixed at RTL freeze (93 steps, 321.408 x 200.88 um), so a
# later synthesis only moves the starting utilization.
if {$steps != $plan::frozen_steps} {
  utl::warn FLW 907 "floorplan: the synthesized area gives $steps steps, the frozen outline $plan::frozen_steps"
}
set steps $plan::frozen_steps
set core_width  [expr {round($steps * $step_x * 1000.0) / 1000.0}]
set core_height [expr {round($steps * $step_y * 1000.0) / 1000.0}]
set start_util  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Floorplan: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2\
 at [expr {int($plan::utilization * 100)}]% -> core [format %.1f $core_area] um2"
puts "Floorplan: ideal [format %.2f [expr {$ideal * $step_x}]] x [format %.2f [expr {$ideal * $step_y}]] um,\
 snapped to $steps steps -> core $core_width x $core_height um,\
 ratio [format %.4f [expr {$core_width / $core_height}]], starting utilization [format %.2f [expr {100 * $start_util}]]%"

# The spine is what the two macro rows leave, and the slices must fit the width.
lassign [plan::macro_size] macro_width macro_height
set lanes     [expr {[llength [plan::macros]] / 6}]
set min_width [expr {$lanes * [plan::slice_width] + 2 * $plan::min_margin}]
set spine     [expr {$core_height - 2 * $macro_height}]
if {$spine <= 0 || $core_width < $min_width} {
  utl::error FLW 906 "floorplan: core $core_width x $core_height um leaves a spine of\
 [format %.2f $spine] um and needs $min_width um for $lanes slices"
}
puts "Floorplan: spine [format %.2f $spine] um between the macro rows, $lanes slices need\
 [format %.2f $min_width] um of [format %.2f $core_width] um"

# A thin ring around the core keeps the edge rails and their vias inside the
# die. It is 1.6 times wider in x than in y, so the die keeps the core's ratio,
# and it is a whole number of sites, M7 track triples and M4 tracks in x, and
# of rows and M4 tracks in y.
set ring_y     $step_y
set ring_x     $step_x
set die_width  [expr {round(($core_width + 2 * $ring_x) * 1000.0) / 1000.0}]
set die_height [expr {round(($core_height + 2 * $ring_y) * 1000.0) / 1000.0}]

puts "Floorplan: die $die_width x $die_height um, ratio [format %.4f [expr {$die_width / $die_height}]]"

set ::env(DIE_AREA)  "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$ring_x $ring_y [expr {$ring_x + $core_width}] [expr {$ring_y + $core_height}]"

# ============================================================================
# pins.tcl : ports by edge, west and east at the spine, north and south in
#            the middle channel
# ============================================================================
source $::env(PROJECT_DIR)/flow/tcl/plan.tcl

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# The track of a layer nearest to a coordinate, on the axis across the edge.
proc nearest_track {layer axis value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($value * [plan::dbu])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [plan::um $best]
}

# Spread pins evenly over a span, alternating over the given layers.
proc spread {names side layers low high} {
  lassign [plan::core] x0 y0 x1 y1
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    set width [plan::um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $side {
      west  { set location [list $x0 [nearest_track $layer y $along]]; set size [list 0.4 $width] }
      east  { set location [list $x1 [nearest_track $layer y $along]]; set size [list 0.4 $width] }
      north { set location [list [nearest_track $layer x $along] $y1]; set size [list $width 0.4] }
      south { set location [list [nearest_track $layer x $along] $y0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
set west  [ports_matching {s_tok_* scan_en scan_in*}]
set east  [ports_matching {m_byt_* scan_out*}]
set north [ports_matching {ring_*}]
set south [ports_matching {clk rst_n}]

set placed [concat $west $east $north $south]
set every  [ports_matching {*}]
if {[llength $placed] != [llength $every]} {
  utl::error FLW 910 "pins: ports without a side: [lmap name $every {expr {$name in $placed ? [continue] : $name}}]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
lassign [plan::spine] spine_low spine_high
lassign [plan::middle_channel] channel_low channel_high

spread $west  west  {M4 M6} [expr {$spine_low + 2}] [expr {$spine_high - 2}]
spread $east  east  {M4 M6} [expr {$spine_low + 2}] [expr {$spine_high - 2}]
spread $north north {M5}    [expr {$channel_low + 1}] [expr {$channel_high - 1}]
spread $south south {M5}    [expr {$channel_low + 1}] [expr {$channel_high - 1}]

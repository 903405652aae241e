# ============================================================================
# sinks.tcl : centre and groups of clock sinks
# ============================================================================
proc sink_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sinks within a distance of the first one left form a group
proc clusters {iterms limit} {
  set groups {}
  while {[llength $iterms]} {
    lassign [[[lindex $iterms 0] getInst] getLocation] seed_x seed_y
    set members {}
    set rest {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $members
    set iterms $rest
  }
  return $groups
}

# ============================================================================
# plan.tcl : floorplan geometry of the macro rows and the spine
# ============================================================================

namespace eval plan {
  variable macro_master fakeram_256x128
  variable channel      16.0
  variable min_margin   15.0
  variable utilization  0.50
  variable aspect       1.6
  variable frozen_steps 93
}

proc plan::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc plan::um {value} {
  return [expr {double($value) / [dbu]}]
}

proc plan::snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

proc plan::snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc plan::master {} {
  variable macro_master
  set master [[ord::get_db] findMaster $macro_master]
  if {$master eq "NULL"} {
    utl::error FLW 901 "plan: no master $macro_master is loaded"
  }
  return $master
}

proc plan::macro_size {} {
  set master [master]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc plan::macros {} {
  variable macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

proc plan::lanes {} {
  set count [llength [macros]]
  if {$count == 0 || $count % 6 != 0} {
    utl::error FLW 902 "plan: $count counter macros found, expected six per lane"
  }
  return [expr {$count / 6}]
}

# Lane, slot (0 north, 1 south) and kind (P, M0, M1) from the hierarchical
# name, gen_lane[L].u_lane/g_stream[S].u_store/g_macro[M].u_sram/u_ram. A
# level named for a stream or slot gives the slot. The kind comes from a name
# with p, m0 or m1, or else from the nearest other index (0 P, 1 M0, 2 M1).
proc plan::classify {name} {
  set plain [string map {\\ ""} $name]
  if {![regexp {gen_lane\[(\d+)\](.*)$} $plain -> lane rest]} {
    utl::error FLW 903 "plan: $name is not inside gen_lane\[L\]"
  }
  set parts [split [string trim $rest "./"] "./"]
  if {[lindex $parts end] eq "u_ram"} {
    set parts [lrange $parts 0 end-1]
  }
  set slot ""
  set kind ""
  foreach part [lreverse $parts] {
    set lower [string tolower $part]
    if {[regexp {(slot|stream)\w*\[([01])\]$} $lower -> word index]
        || [regexp {(slot|stream)_?([01])$} $lower -> word index]} {
      set slot $index
    } elseif {$kind ne ""} {
      continue
    } elseif {[regexp {(^|_)m0($|_|\[)} $lower]} {
      set kind M0
    } elseif {[regexp {(^|_)m1($|_|\[)} $lower]} {
      set kind M1
    } elseif {[regexp {(^|_)(p|plain)($|_|\[)} $lower]} {
      set kind P
    } elseif {[regexp {\[([0-2])\]$} $lower -> index]} {
      set kind [lindex {P M0 M1} $index]
    }
  }
  return [list $lane $slot $kind]
}

# {inst lane slot kind} for every macro; fails unless each lane has exactly
# one macro of each slot and kind.
proc plan::roles {} {
  set lanes [lanes]
  set found {}
  set seen {}
  foreach inst [macros] {
    lassign [classify [$inst getName]] lane slot kind
    if {$slot eq "" || $kind eq ""} {
      utl::error FLW 904 "plan: cannot tell the slot and kind of [$inst getName]"
    }
    set key $lane,$slot,$kind
    if {[dict exists $seen $key] || $lane >= $lanes} {
      utl::error FLW 905 "plan: [$inst getName] repeats or lies outside lane, slot and kind $key"
    }
    dict set seen $key 1
    lappend found [list $inst $lane $slot $kind]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Slices and rows
# ----------------------------------------------------------------------------
# West to east a slice holds P (pins east), a channel, M0 (pins west), M1
# (pins east, back to back with M0) and a second channel.
proc plan::slice_width {} {
  variable channel
  lassign [macro_size] width height
  return [expr {3 * $width + 2 * $channel}]
}

proc plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc plan::site_width {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [um [[$row getSite] getWidth]]
}

proc plan::slice_x {lane} {
  lassign [core] x0 y0 x1 y1
  set margin [expr {($x1 - $x0 - [lanes] * [slice_width]) / 2}]
  return [snap_down [expr {$x0 + $margin + $lane * [slice_width]}] [site_width]]
}

# Lower-left corner and orientation of a macro. The south row mirrors the
# north row about the spine's centre line.
proc plan::macro_place {lane slot kind} {
  variable channel
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  set x [slice_x $lane]
  set m0 [snap [expr {$x + $width + $channel}] [site_width]]
  switch $kind {
    P  { set east 1 }
    M0 { set x $m0;                       set east 0 }
    M1 { set x [expr {$m0 + $width}];     set east 1 }
  }
  if {$slot == 0} {
    set y [expr {$y1 - $height}]
    set orient [expr {$east ? "MY" : "R0"}]
  } else {
    set y [expr {$y0 + [south_lift]}]
    set orient [expr {$east ? "R180" : "MX"}]
  }
  return [list $x $y $orient]
}

# The core height keeps the north row's pins on the M4 tracks. The south row
# is mirrored, so its pins sit at the macro height less their own offset, and
# flush with the core edge they fell half a pitch between the tracks, where
# the router found no access. The row moves up by the part of a pitch that
# puts them back on the tracks.
proc plan::south_lift {} {
  set master [master]
  set box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set pin [expr {[[[ord::get_db_block] getCoreArea] yMin] + [$master getHeight] - $centre}]
  return [um [expr {($first - $pin) % $pitch}]]
}

# Channels as {x_low x_high} from west to east, the same in both rows.
proc plan::channels {} {
  lassign [macro_size] width height
  set found {}
  for {set lane 0} {$lane < [lanes]} {incr lane} {
    set p  [lindex [macro_place $lane 0 P]  0]
    set m0 [lindex [macro_place $lane 0 M0] 0]
    set m1 [lindex [macro_place $lane 0 M1] 0]
    lappend found [list [expr {$p + $width}] $m0]
    if {$lane + 1 < [lanes]} {
      lappend found [list [expr {$m1 + $width}] [lindex [macro_place [expr {$lane + 1}] 0 P] 0]]
    } else {
      lappend found [list [expr {$m1 + $width}] [lindex [core] 2]]
    }
  }
  return $found
}

proc plan::middle_channel {} {
  lassign [core] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set best {}
  foreach channel [lrange [channels] 0 end-1] {
    lassign $channel low high
    set distance [expr {abs(($low + $high) / 2 - $centre)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $low $high]
    }
  }
  return [lrange $best 1 2]
}

proc plan::spine {} {
  lassign [core] x0 y0 x1 y1
  lassign [macro_size] width height
  return [list [expr {$y0 + $height}] [expr {$y1 - $height}]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# LVT only, none of them a cell that the kit revision bans. The two TIELO
# cells tie the cluster's inputs, half each, and can tie an ECO input low.
# The TIEHI is free. The HB4 delay cells give a new path from an input port,
# which has no input delay at FF, its hold margin.
namespace eval plan {
  variable spare_mix {
    tielo TIELOx1_ASAP7_75t_L  2
    tiehi TIEHIx1_ASAP7_75t_L  1
    inv   INVx2_ASAP7_75t_L    4
    buf   BUFx2_ASAP7_75t_L    2
    nand2 NAND2x1_ASAP7_75t_L  4
    nor2  NOR2x1_ASAP7_75t_L   4
    nand3 NAND3x1_ASAP7_75t_L  1
    nor3  NOR3x1_ASAP7_75t_L   1
    aoi21 AOI21x1_ASAP7_75t_L  2
    oai21 OAI21x1_ASAP7_75t_L  2
    aoi22 AOI22x1_ASAP7_75t_L  2
    xor2  XOR2x1_ASAP7_75t_L   2
    delay HB4xp67_ASAP7_75t_L  2
    flop  SDFHx1_ASAP7_75t_L   4
  }
  variable spine_sites 10
  variable spare_reach 40.0
}

# Cluster sites as {region x y}. Ten lie along the spine's centre line, 32 um
# apart on this outline, so the intake, the lanes, the packer and the ring
# node each have one beside them. Each channel, and the west margin beside
# the first macros, gets two in each macro row, at a quarter and three
# quarters of the row's height, which brings every cell there within the
# reach.
proc plan::spare_sites {} {
  variable spine_sites
  lassign [core] x0 y0 x1 y1
  lassign [spine] spine_y0 spine_y1
  set sites {}
  set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
  for {set index 0} {$index < $spine_sites} {incr index} {
    set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $spine_sites}]
    lappend sites [list spine $x $spine_y]
  }
  set first_macro [lindex [macro_place 0 0 P] 0]
  set channel 0
  foreach span [concat [list [list $x0 $first_macro]] [channels]] {
    lassign $span low high
    set x [expr {($low + $high) / 2}]
    foreach {row low_y high_y} [list north $spine_y1 $y1 south $y0 $spine_y0] {
      foreach share {0.25 0.75} {
        set region [expr {$channel == 0 ? "west $row" : "channel [expr {$channel - 1}] $row"}]
        lappend sites [list $region $x [expr {$low_y + $share * ($high_y - $low_y)}]]
      }
    }
    incr channel
  }
  return $sites
}

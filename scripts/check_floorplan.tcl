# ============================================================================
# check_floorplan.tcl : placed layout against the floorplan and scan rules
# ============================================================================
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl with ODB set to
# a database from global placement on, SYNTH_CELLS to the synthesized cell
# count (synth_cells.txt) and FLOW_CONFIG to flow/config.mk. GLOBAL=1 marks a
# global placement, whose cells may still overlap the macros. BREAK names a
# fault to put into the loaded copy first (macro, track, orient, pin, layer,
# blockage, m7, strap, chain, slvt, supply, util, ratio); the check must then
# fail.

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set fails 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {rule text} {
  incr ::fails
  puts "FAIL $rule: $text"
}

proc pass {rule text} {
  puts "pass $rule: $text"
}

# Whether two boxes share area, edges aside
proc overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
                && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

# Whether a box's centre lies inside another
proc centre_inside {a b} {
  set x [expr {([$a xMin] + [$a xMax]) / 2}]
  set y [expr {([$a yMin] + [$a yMax]) / 2}]
  return [expr {$x > [$b xMin] && $x < [$b xMax] && $y > [$b yMin] && $y < [$b yMax]}]
}

proc config {name} {
  set handle [open $::env(FLOW_CONFIG)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*:?=\\s*(.*?)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

set project [file normalize [file join [file dirname $::env(FLOW_CONFIG)] ..]]

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Faults for the demonstration
# ----------------------------------------------------------------------------
set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
switch $break {
  "" {}
  track {
    foreach inst $macros {
      if {[$inst getOrient] in {R180 MX}} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [$core yMin]
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  macro {
    set inst [lindex $macros 5]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 3 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
  orient {
    set inst [lindex $macros 0]
    # The box object follows the instance, so its corner is kept as numbers.
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] in {R0 MX} ? "MY" : "R0"}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
  }
  pin {
    set bterm [$block findBTerm m_byt_tvalid]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] / 2}] \
          [expr {[$die xMin] + $width}] [expr {[$die yMax] / 2 + $height}]
      }
    }
  }
  layer {
    set handle [file tempfile copy]
    puts $handle "export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M8"
    close $handle
    set ::env(FLOW_CONFIG) $copy
  }
  blockage {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
  }
  m7 {
    set count 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7" && [incr count] % 50 == 0} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  strap {
    set net [$block findNet VDD]
    set wire [lindex [$net getSWires] 0]
    set m7 [$tech findLayer M7]
    set track [lindex [[$block findTrackGrid $m7] getGridX] 30]
    odb::dbSBox_create $wire $m7 [expr {$track - 16}] [$core yMin] [expr {$track + 16}] [$core yMax] STRIPE
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  slvt {
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
      # Spare cells are do-not-touch, and swapMaster stops on them
      if {[$inst isDoNotTouch]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && [incr count] % 2 == 0} {
        set other [$db findMaster ${base}_ASAP7_75t_SL]
        if {$other ne "NULL"} {
          $inst swapMaster $other
        }
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  util {
    set handle [file tempfile copy]
    puts $handle "  standard cells    60000   area    20000.0 um2"
    close $handle
    set ::env(SYNTH_CELLS) $copy
  }
  ratio {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * $dbu}] [$die yMax]]
    set die [$block getDieArea]
  }
  default {
    error "check_floorplan: unknown fault $break"
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The core height steps by 2.16 um, which moves the starting utilization by
# up to 0.54 points at 200 um, hence the tolerance of 0.6 points. The width
# steps by 3.456 um with it, so both ratios are 1.6 to rounding.
set util_target    0.50
set util_tolerance 0.006
set ratio_target   1.6
set ratio_limit    0.002

set synth_area 0.0
set handle [open $::env(SYNTH_CELLS)]
set text [read $handle]
close $handle
if {![regexp {standard cells\s+\d+\s+area\s+([\d.]+) um2} $text -> synth_area]} {
  fail outline "no cell area in $::env(SYNTH_CELLS)"
}

set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core_w     [expr {$core_x1 - $core_x0}]
set core_h     [expr {$core_y1 - $core_y0}]
set die_w      [um [expr {[$die xMax] - [$die xMin]}]]
set die_h      [um [expr {[$die yMax] - [$die yMin]}]]
set start_util [expr {($synth_area + $macro_area) / ($core_w * $core_h)}]

set line [format "cells %.1f um2 + macros %.1f um2 over core %.2f x %.2f um: starting utilization %.2f%%" \
  $synth_area $macro_area $core_w $core_h [expr {100 * $start_util}]]
if {abs($start_util - $util_target) > $util_tolerance} {
  fail outline "$line, outside 50 +- 0.6%"
} else {
  pass outline $line
}

foreach {name width height} [list core $core_w $core_h die $die_w $die_h] {
  set ratio [expr {$width / $height}]
  set line [format "%s %.3f x %.3f um, ratio %.4f" $name $width $height $ratio]
  if {abs($ratio - $ratio_target) > $ratio_limit} {
    fail outline "$line, not 1.6 +- 0.002"
  } else {
    pass outline $line
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "info utilization: cells %.1f um2, macros %.1f um2, placed %.1f%% of the core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr sum [expr {$x > $centre ? 1 : -1}]
      incr count
    }
  }
  if {$sum == $count} {
    return east
  } elseif {$sum == -$count} {
    return west
  }
  return mixed
}

# Six macros a lane, LANES as the RTL package sets it
set handle [open [file join $project rtl rce_pkg.sv]]
set package [read $handle]
close $handle
if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)} $package -> lanes]} {
  fail macros "no LANES in rce_pkg.sv"
  set lanes 0
}
if {[llength $macros] != 6 * $lanes} {
  fail macros "[llength $macros] counter macros, expected [expr {6 * $lanes}] for $lanes lanes"
}

set where [dict create]
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  regexp {gen_lane\[(\d+)\]} $name -> lane
  regexp {g_stream\[(\d+)\]|gen_stream\[(\d+)\]} $name -> slot other
  set slot [expr {$slot eq "" ? $other : $slot}]
  if {[regexp {g_macro\[(\d)\]} $name -> index]} {
    set kind [lindex {P M0 M1} $index]
  } else {
    set kind [expr {[string match *m0* $name] ? "M0" : [string match *m1* $name] ? "M1" : "P"}]
  }
  set box [$inst getBBox]
  dict set where $lane,$slot,$kind [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [pin_side $inst] $inst]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name is off the manufacturing grid"
  }
}

foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [overlap [$a getBBox] [$b getBBox]]} {
      fail macros "[$a getName] overlaps [$b getName]"
    }
  }
}

# The south row may stand up to an M4 pitch above the core edge, which puts
# its mirrored pins on the M4 tracks.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first  [lindex $m4_tracks 0]
set m4_pitch  [um [expr {[lindex $m4_tracks 1] - $m4_first}]]

set off_track {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $m4_first) % round($m4_pitch * $dbu)} {
      lappend off_track "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track]} {
  fail tracks "[llength $off_track] macro pins lie off the M4 tracks: [lrange $off_track 0 2]"
} else {
  pass tracks "every macro pin on an M4 track"
}

set expected {0,P {MY east} 0,M0 {R0 west} 0,M1 {MY east} 1,P {R180 east} 1,M0 {MX west} 1,M1 {R180 east}}
set eps 0.002
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach slot {0 1} {
    if {![dict exists $where $lane,$slot,P] || ![dict exists $where $lane,$slot,M0] || ![dict exists $where $lane,$slot,M1]} {
      fail macros "lane $lane slot $slot lacks one of P, M0 and M1"
      continue
    }
    lassign [dict get $where $lane,$slot,P]  px0 py0 px1 py1 porient pside
    lassign [dict get $where $lane,$slot,M0] ax0 ay0 ax1 ay1 aorient aside
    lassign [dict get $where $lane,$slot,M1] bx0 by0 bx1 by1 borient bside
    foreach kind {P M0 M1} {
      lassign [dict get $where $lane,$slot,$kind] x0 y0 x1 y1 orient side
      lassign [dict get $expected $slot,$kind] want_orient want_side
      if {$orient ne $want_orient || $side ne $want_side} {
        fail orientation "lane $lane slot $slot $kind is $orient with pins $side, expected $want_orient with pins $want_side"
      }
      if {$slot == 0 && abs($y1 - $core_y1) > $eps} {
        fail macros "lane $lane $kind top edge at $y1, not on the core top $core_y1"
      }
      if {$slot == 1 && ($y0 < $core_y0 - $eps || $y0 > $core_y0 + $m4_pitch)} {
        fail macros "lane $lane $kind bottom edge at $y0, not within an M4 pitch above the core bottom $core_y0"
      }
    }
    if {$ax0 - $px1 < 15.0} {
      fail channels "lane $lane slot $slot P to M0 channel is [format %.3f [expr {$ax0 - $px1}]] um"
    }
    if {abs($bx0 - $ax1) > $eps} {
      fail channels "lane $lane slot $slot M0 and M1 do not stand back to back"
    }
    set next [expr {$lane + 1 < $lanes && [dict exists $where [expr {$lane + 1}],$slot,P] ? \
      [lindex [dict get $where [expr {$lane + 1}],$slot,P] 0] : $core_x1}]
    if {$next - $bx1 < 15.0} {
      fail channels "lane $lane slot $slot channel east of M1 is [format %.3f [expr {$next - $bx1}]] um"
    }
    if {$lane == 0 && $px0 - $core_x0 < 15.0} {
      fail channels "west margin is [format %.3f [expr {$px0 - $core_x0}]] um"
    }

    # Back to back edges carry a hard placement blockage.
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [um [$box xMin]] <= $ax1 && [um [$box xMax]] >= $ax1
          && [um [$box yMin]] <= $ay0 + $eps && [um [$box yMax]] >= $ay1 - $eps} {
        set covered 1
      }
    }
    if {!$covered} {
      fail keepouts "lane $lane slot $slot: no hard placement blockage on the M0 and M1 edge"
    }
  }
  foreach kind {P M0 M1} {
    if {[dict exists $where $lane,0,$kind] && [dict exists $where $lane,1,$kind]
        && abs([lindex [dict get $where $lane,0,$kind] 0] - [lindex [dict get $where $lane,1,$kind] 0]) > $eps} {
      fail macros "lane $lane $kind is not mirrored about the spine"
    }
  }
}
set spine_low  [expr {$core_y0 + 84.0}]
set spine_high [expr {$core_y1 - 84.0}]
pass macros "[llength $macros] macros checked, spine [format %.2f [expr {$spine_high - $spine_low}]] um"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Global placement is not legal yet, so a cell counts as intruding when its
# centre lies inside a macro or a hard blockage.
set keepouts [lmap macro $macros {$macro getBBox}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $keepouts {
    if {[centre_inside $box $keep]} {
      lappend intruders "[$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
    }
  }
}
if {[llength $intruders] && [info exists ::env(GLOBAL)] && $::env(GLOBAL)} {
  puts "info keepouts: [llength $intruders] cells of the unlegalized global placement sit inside a macro or a hard blockage"
} elseif {[llength $intruders]} {
  fail keepouts "[llength $intruders] cells inside a macro or a hard blockage: [lrange $intruders 0 2]"
} else {
  pass keepouts "no cell inside a macro or a hard blockage"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The middle channel of each row, nearest to the core's centre line
set centre [expr {($core_x0 + $core_x1) / 2}]
set gaps {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {[dict exists $where $lane,0,P]} {
    lappend gaps [list [lindex [dict get $where $lane,0,P] 2] [lindex [dict get $where $lane,0,M0] 0]]
    set next [expr {$lane + 1 < $lanes ? [lindex [dict get $where [expr {$lane + 1}],0,P] 0] : $core_x1}]
    lappend gaps [list [lindex [dict get $where $lane,0,M1] 2] $next]
  }
}
set middle [lindex [lsort -real -index 0 [lmap gap [lrange $gaps 0 end-1] {
  list [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $centre)}] {*}$gap
}]] 0]
lassign $middle - channel_low channel_high

set sides {
  west  {s_tok_* scan_en scan_in*}
  east  {m_byt_* scan_out*}
  north {ring_*}
  south {clk rst_n}
}
set misplaced 0
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  incr count
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || ![llength [$bpin getBoxes]]} {
    fail pins "$name is not placed"
    incr misplaced
    continue
  }
  set box   [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set ok 1
  switch $side {
    west  { set ok [expr {$x0 == [um [$die xMin]] && $layer in {M4 M6} && $y0 >= $spine_low && $y1 <= $spine_high}] }
    east  { set ok [expr {$x1 == [um [$die xMax]] && $layer in {M4 M6} && $y0 >= $spine_low && $y1 <= $spine_high}] }
    north { set ok [expr {$y1 == [um [$die yMax]] && $layer eq "M5" && $x0 >= $channel_low && $x1 <= $channel_high}] }
    south { set ok [expr {$y0 == [um [$die yMin]] && $layer eq "M5" && $x0 >= $channel_low && $x1 <= $channel_high}] }
    default { set ok 0 }
  }
  if {!$ok} {
    fail pins "$name ($side) on $layer at ([format %.3f $x0], [format %.3f $y0])"
    incr misplaced
  }
}
if {!$misplaced} {
  pass pins "$count ports on their edges and layers"
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# Cells that a script creates after the grid, such as the scan port buffers,
# get their supply pins only from a later global_connect.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail supply "[llength $open_pins] supply pins on no supply net of their kind: [lrange $open_pins 0 3]"
} else {
  pass supply "every supply pin on VDD or VSS"
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
    fail supply "$name has no grid or no pin"
  } elseif {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail supply "$name grid: $message"
  } else {
    pass supply "$name grid connected from its pins"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set low  [config MIN_ROUTING_LAYER]
set high [config MAX_ROUTING_LAYER]
if {$low ne "M2" || $high ne "M7"} {
  fail layers "signal routing $low to $high, expected M2 to M7"
} else {
  pass layers "signal routing M2 to M7"
}

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
set m7      [$tech findLayer M7]
set tracks  [[$block findTrackGrid $m7] getGridX]
set half    [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  lappend reserved [lindex $tracks $index]
}

set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set open [llength [lmap x $reserved {expr {[dict exists $covered $x] ? [continue] : $x}}]]
if {$open} {
  fail m7 "$open of [llength $reserved] reserved M7 tracks have no full-height obstruction"
} else {
  pass m7 "[llength $reserved] reserved M7 tracks obstructed"
}

# Any M7 shape of the block, supply straps and via landings included
proc on_reserved {x0 x1} {
  set pitch [expr {3 * ([lindex $::tracks 1] - [lindex $::tracks 0])}]
  set first [lindex $::tracks 0]
  set index [expr {int(floor(double($x0 - $::half - $::spacing - $first) / $pitch))}]
  foreach k [list $index [expr {$index + 1}]] {
    set track [expr {$first + $k * $pitch}]
    if {$x0 < $track + $::half + $::spacing && $x1 > $track - $::half - $::spacing} {
      return $track
    }
  }
  return ""
}

set hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] via_x via_y
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m7} {
            lappend boxes [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        if {[on_reserved {*}$box] ne ""} {
          incr hits
        }
      }
    }
  }
}
if {$hits} {
  fail m7 "$hits M7 supply shapes lie on or beside a reserved track"
} else {
  pass m7 "no supply shape on a reserved M7 track"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set next ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

set plain 0
set scan  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
  }
}
if {$plain} {
  fail scan "$plain registers are not scan flops"
} else {
  pass scan "[llength $scan] scan flops, no plain register"
}

# The next scan input or scan_out port reached from a net through buffers
# and inverters, which repair may have put into a chain.
proc next_hop {net port} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return {}
}

set visited [dict create]
set chain_fails 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set reached 0
  while {$net ne "NULL" && $length <= [llength $scan]} {
    lassign [next_hop $net $port] kind found
    if {$kind eq "port"} {
      set reached 1
      break
    } elseif {$kind ne "flop"} {
      break
    }
    dict incr visited $found
    lappend clocks [clock_port $found]
    set last $found
    incr length
    set net [[$found findITerm QN] getNet]
  }
set want [expr {$chain == 15 ? "ring_clk" : "clk"}]
  set wrong [llength [lmap clock $clocks {expr {$clock eq $want ? [continue] : $clock}}]]
  if {!$reached || !$length} {
    fail scan "chain $chain does not run from scan_in to scan_out ($length flops found)"
    incr chain_fails
  } elseif {$wrong} {
    fail scan "chain $chain has $wrong flops not on $want"
    incr chain_fails
  } elseif {[string match *stage1* [$last getName]]} {
    fail scan "chain $chain ends on a synchronizer's first stage [$last getName]"
    incr chain_fails
  } else {
    puts "info scan: chain $chain on $want, $length flops"
  }
}
set missed [expr {[llength $scan] - [dict size $visited]}]
set repeated [llength [lmap count [dict values $visited] {expr {$count > 1 ? $count : [continue]}}]]
if {$missed || $repeated} {
  fail scan "$missed scan flops in no chain, $repeated in more than one"
} elseif {!$chain_fails} {
  pass scan "16 chains hold all [llength $scan] scan flops once"
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
set total 0
set slvt  0
foreach inst [$block getInsts] {
  if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor]} {
    incr total
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
if {$share > 28.0} {
  fail slvt [format "%.1f%% of %d instances are SLVT, over 28%%" $share $total]
} else {
  pass slvt [format "%.1f%% of %d instances are SLVT" $share $total]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$fails} {
  puts "check_floorplan: $fails failures"
  exit 1
}
puts "check_floorplan: all rules met"

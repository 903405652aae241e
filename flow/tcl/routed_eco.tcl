# ============================================================================
# routed_eco.tcl : netlist edits on a routed, filled database
# ============================================================================
# A caller opens the change with routed_eco::begin, edits the netlist, and
# closes it with routed_eco::finish, which legalizes the new and resized
# cells, routes again what the edits touched and writes the database.
#
# A new cell lands in a gap that fill held, and other nets were routed over
# the fill. Legalization therefore keeps new cells off the M1 and M2 shapes
# of other nets where it can, and every net that still has an M1 or M2 shape
# over a changed cell, or within the halo around it, loses its wires and is
# routed again inside its old guides. Wires on M3 and above stay, since the
# pins reach M2 first.
namespace eval routed_eco {
  variable halo         0.1
  variable reach        5.0
  variable layers       {M1 M2}
  variable frame_margin 10.0
  variable guide_band   10.0
  variable sweep        21
  variable schedule     {{1 1 2} {2 1 3} {4 1 10} {8 2 10} {16 4 50} {16 4 100} {32 8 100}}
  variable attempts     3
  variable delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  variable cells        {}
  variable pins         {}
  variable fill         {}
  variable footprints   {}
  variable walker       {}
}

# ----------------------------------------------------------------------------
# Netlist records
# ----------------------------------------------------------------------------
# Outline and pin shapes of a master, so that a threshold twin, which keeps
# both, counts as the same cell.
proc routed_eco::footprint {master} {
  variable footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set footprints $name [lsort $shapes]
  }
  return [dict get $footprints $name]
}

proc routed_eco::placement {inst} {
  return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

proc routed_eco::routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc routed_eco::net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------
# Boxes of a wire's shapes on the given layers. A via counts by the lower of
# its two metals.
proc routed_eco::wire_boxes {wire layers} {
  variable walker
  if {$walker eq ""} {
    set walker [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
  }
  lassign $walker iterator path item
  set boxes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $layers} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# Boxes of cells, widened by a margin in um, in bins of 5 um
proc routed_eco::cell_bins {insts margin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set size [expr {5 * $dbu}]
  set table [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $rect x0 y0 x1 y1
    for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
      for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
        dict lappend table "$x,$y" $rect
      }
    }
  }
  return [list $size $table]
}

proc routed_eco::overlaps {bins box} {
  lassign $bins size table
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
    for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
      if {![dict exists $table "$x,$y"]} {
        continue
      }
      foreach rect [dict get $table "$x,$y"] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x1 >= $rx0 && $x0 <= $rx1 && $y1 >= $ry0 && $y0 <= $ry1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Placement blockages over the M1 and M2 shapes near the cells, widened
# sideways by the halo, so that legalization picks gaps that no wire crosses
proc routed_eco::wire_blockages {insts} {
  variable halo
  variable reach
  variable layers
  set block [ord::get_db_block]
  set margin [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bins [cell_bins $insts $reach]
  set blockages {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![routable $net]} {
      continue
    }
    foreach box [wire_boxes $wire $layers] {
      if {[overlaps $bins $box]} {
        lassign $box x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] $y0 \
          [expr {$x1 + $margin}] $y1]
      }
    }
  }
  return $blockages
}

# ----------------------------------------------------------------------------
# Begin
# ----------------------------------------------------------------------------
proc routed_eco::begin {} {
  variable cells
  variable pins
  variable fill
  set block [ord::get_db_block]

  # Fill goes back with the masters it had, in every threshold flavour, since
  # the filler beside a cell must match its implant (DPL-0050).
  set fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    set name [$master getName]
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base
    foreach twin [expr {[info exists base] ? [list ${base}L ${base}R ${base}SL] : [list $name]}] {
      if {[[ord::get_db] findMaster $twin] ne "NULL" && $twin ni $fill} {
        lappend fill $twin
      }
    }
    unset -nocomplain base
  }
  remove_fillers

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [placement $inst]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[routable $net]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }

  # Layers and adjustment of the flow's global route, clock nets on M5 and
  # M6 as in grt_prepare.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M5-M6
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Hold repair with the HB delay cells alone, which the flow's dont-use list
# bars (*xp*). The buffers' dont-use marks are restored afterwards. Margin
# is in ps, and new cells and nets take the prefix. Returns the number of
# cells added.
proc routed_eco::hold_buffers {margin prefix} {
  variable delay_cells
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_dont_use
  set barred [lrange [split [string trim [utl::redirectStringEnd]] \n] 1 end]
  set buffers [get_lib_cells {*/BUF* */HB*}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin -verbose

  # repair_timing can leave a few endpoints (RSZ-0064). Each one whose
  # setup has 30 ps to give, about an HB1 at SS, gets a delay cell in front
  # of its pin, the smallest that meets hold while setup keeps 5 ps.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend endpoints [get_full_name $endpoint]
    }
  }
  set count 0
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 30} {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr count
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]
    foreach delay [lrange $delay_cells 1 end] {
      if {[get_property $pin slack_min] >= 0} {
        break
      }
      set previous [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$delay] 0]
      if {[get_property $pin slack_max] < 5} {
        replace_cell $cell [lindex [get_lib_cells */$previous] 0]
        break
      }
    }
    puts [format "ECO: %s %s before %s, hold %.1f ps, setup %.1f ps" [get_full_name $cell] \
      [get_property $cell ref_name] $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }

  unset_dont_use $buffers
  if {[llength $barred]} {
    set_dont_use [get_lib_cells [lmap name $barred {string cat */ [string trim $name]}]]
  }
  return [expr {[llength [$block getInsts]] - $before}]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router's own schedule sweeps every tile of the die in each of its
# first three iterations. On this block the cost of a tile lies in reading
# its fixed shapes, the M1 to M2 supply vias above all, so one sweep takes
# as long as in the full route (51 min on 8 threads in run R06) however few
# nets are open. The route therefore runs one step at a time: one sweep in
# the incremental mode, which routes only the nets without wires, in tiles
# three times the usual width, and then repair steps, which visit only the
# tiles that hold markers. For the route, the die area and the gcell grid
# shrink to the window around the nets to route, so that the sweep covers
# no more, and are restored after it.
#
# A pin that the route reaches on an untouched net can stop it with
# DRT-1231, when none of its access points lies in the tile. A net that a
# repair step rips up across the window's edge cannot be joined again and
# stops it with DRT-0255. Such a net loses its wires too, the window grows
# to take it in, and the route starts again from the database, which the
# router leaves as it was until its last step.

# Gcell-aligned box around the pins and guides of the nets to route,
# widened by the margin in um
proc routed_eco::window {names margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set margin [expr {round($margin * $dbu)}]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set x0 [expr {max(0, ([tcl::mathfunc::min {*}$xs] - $margin - $x_origin) / $x_step)}]
  set y0 [expr {max(0, ([tcl::mathfunc::min {*}$ys] - $margin - $y_origin) / $y_step)}]
  set x1 [expr {min($x_count, ([tcl::mathfunc::max {*}$xs] + $margin - $x_origin) / $x_step + 1)}]
  set y1 [expr {min($y_count, ([tcl::mathfunc::max {*}$ys] + $margin - $y_origin) / $y_step + 1)}]
  set left   [expr {$x0 == 0 ? [$die xMin] : $x_origin + $x0 * $x_step}]
  set bottom [expr {$y0 == 0 ? [$die yMin] : $y_origin + $y0 * $y_step}]
  set right  [expr {$x1 == $x_count ? [$die xMax] : $x_origin + $x1 * $x_step}]
  set top    [expr {$y1 == $y_count ? [$die yMax] : $y_origin + $y1 * $y_step}]
  return [list $left $bottom $right $top [expr {$x_origin + $x0 * $x_step}] [expr {$x1 - $x0}] $x_step \
    [expr {$y_origin + $y0 * $y_step}] [expr {$y1 - $y0}] $y_step]
}

# Die area and gcell grid, read or set
proc routed_eco::frame {{setting {}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$setting eq ""} {
    set die [$block getDieArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] {*}[$grid getGridPatternX 0] \
      {*}[$grid getGridPatternY 0]]
  }
  lassign $setting left bottom right top x_origin x_count x_step y_origin y_count y_step
  set die [odb::Rect]
  $die init $left $bottom $right $top
  $block setDieArea $die
  $grid resetGrid
  $grid addGridPatternX $x_origin $x_count $x_step
  $grid addGridPatternY $y_origin $y_count $y_step
}

# Guides of the nets that lie wholly outside the window and a band around
# it come off for the route and go back after it. With the die shrunk to the
# window, the router would otherwise pull every one of them onto the
# window's edge, and in a trial of two nets track assignment of the edge
# panels then ran for over half an hour on one thread. The band keeps the
# guides of the nets that the router may rip up at the window's edge, since
# without them it stops (DRT-0255).
proc routed_eco::hold_guides {names setting} {
  variable guide_band
  set band [expr {round($guide_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign $setting left bottom right top
  set left   [expr {$left - $band}]
  set bottom [expr {$bottom - $band}]
  set right  [expr {$right + $band}]
  set top    [expr {$top + $band}]
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || ![routable $net]} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set boxes {}
    set inside 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
        set inside 1
        break
      }
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {$inside} {
      continue
    }
    lappend held $net $boxes [wire_signature $net]
    $net clearGuides
  }
  return $held
}

proc routed_eco::restore_guides {held} {
  set changed 0
  foreach {net boxes signature} $held {
    foreach item $boxes {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper connected
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
    if {[wire_signature $net] ne $signature} {
      incr changed
    }
  }
  return $changed
}

# Shape count and extent of a net's wire
proc routed_eco::wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set boxes [wire_boxes $wire {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
  return [list [llength $boxes] [lindex [lsort -integer -index 0 $boxes] 0] [lindex [lsort -integer -index 2 $boxes] end]]
}

# Route the named nets
proc routed_eco::route {reports names} {
  variable attempts
  variable sweep
  variable schedule
  variable frame_margin
  set block [ord::get_db_block]
  set saved [frame]
  set options {}

  # The router reads the tapered pin ends of clock wires back with the full
  # double spacing of their non-default rule, and then marks hundreds of
  # them against the supply rails and neighbouring pins (726 of 925 markers
  # after the sweep in a trial), which the repair steps chase over the whole
  # window. The rules come off for the route and go back after it, so a
  # clock net that is routed again gets default spacing.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set setting [window $names $frame_margin]
    set held [hold_guides $names $setting]
    frame $setting
    puts [format "ECO: route window %.1f %.1f %.1f %.1f um" {*}[lmap value [lrange $setting 0 3] \
      {expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}}]]
    if {$attempt > 1} {
      # pin_access reads the design afresh, and the route keeps its access
      # points.
      pin_access
      set options -no_pin_access
    }
    utl::teeStringBegin
    set failed [catch {
      detailed_route -single_step_dr -output_drc $reports/5_4_repair_drc.rpt -verbose 1 {*}$options
      drt::step_dr $sweep 0 3 8 0 8 0.95 3 1
      puts "ECO: sweep ended with [detailed_route_num_drvs] violations"
      set step 0
      foreach costs $schedule {
        lassign $costs drc marker fixed
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
          if {[detailed_route_num_drvs] == 0} {
            break
          }
          drt::step_dr 7 $offset 8 [expr {8 * $drc}] [expr {32 * $marker}] [expr {8 * $fixed}] 0.95 0 0
          puts "ECO: repair step [incr step] ended with [detailed_route_num_drvs] violations"
        }
      }
      drt::step_end
    } message]
    set log [utl::teeStringEnd]
    frame $saved
    set changed [restore_guides $held]
    puts "ECO: guides of [expr {[llength $held] / 3}] nets outside the window held off the route"
    if {$changed} {
      error "ECO: the route changed the wires of $changed nets outside its window"
    }
    if {!$failed} {
      foreach {net rule} $rules {
        $net setNonDefaultRule $rule
      }
      return
    }
    if {![string match *DRT-1231* $message] && ![string match *DRT-0255* $message]} {
      error $message
    }
    set nets {}
    foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set name [string map {\\ {}} $name]
      set slash [string last / $name]
      if {$slash < 0} {
        set term [$block findBTerm $name]
      } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "ECO: DRT-1231 names $name, which has no net"
      }
      lappend nets [$term getNet]
    }
    foreach {- name} [regexp -all -inline {cannot find path of net (\S+) in worker} $log] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        error "ECO: DRT-0255 names net $name, which is not found"
      }
      lappend nets $net
    }
    set cleared 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
        incr cleared
      }
    }
    puts "ECO: route attempt $attempt stopped ([regexp -inline {DRT-[0-9]+} $message]), $cleared more nets lose their wires"
    if {$cleared == 0} {
      error "ECO: the route stopped again on nets without wires"
    }
  }
  error "ECO: detailed route stopped in $attempts attempts"
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
proc routed_eco::finish {output reports} {
  variable cells
  variable pins
  variable fill
  variable halo
  variable layers
  set block [ord::get_db_block]

  # Legalize only the new and resized cells
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
        || [lindex [dict get $cells $name] 0] ne [footprint [$inst getMaster]]} {
      lappend moving $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages [wire_blockages $moving]
  set failed [catch {detailed_placement} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$failed} {
    puts "ECO: legalization off the wires failed ($message), legalizing without them"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [placement $inst]} {
      lappend changed $inst
      dict set names $name 1
    }
  }
  puts "ECO: [llength $moving] cells legalized off [llength $blockages] wire shapes,\
    [llength $changed] cells new, resized or moved"

  # Nets whose pins changed or moved
  set reroute [dict create]
  foreach net [$block getNets] {
    if {![routable $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set reroute $name pins
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $names [[$iterm getInst] getName]]} {
        dict set reroute $name pins
        break
      }
    }
  }

  # Nets whose M1 or M2 shapes lie over a changed cell
  set bins [cell_bins $changed $halo]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![routable $net] || [dict exists $reroute [$net getName]]} {
      continue
    }
    foreach box [wire_boxes $wire $layers] {
      if {[overlaps $bins $box]} {
        dict set reroute [$net getName] crossing
        break
      }
    }
  }

  set counts [dict create pins 0 crossing 0]
  dict for {name cause} $reroute {
    dict incr counts $cause
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict get $counts pins] nets with changed pins and [dict get $counts crossing] nets\
    over changed cells to route again"

  # Route
  global_route -end_incremental
  set markers 0
  if {[dict size $reroute] > 0} {
    route $reports [dict keys $reroute]
    set markers [detailed_route_num_drvs]
    puts "ECO: detailed route ended with $markers violations"
  }

  # Fill and write
  filler_placement $fill
  global_connect
  check_placement -verbose
  if {$markers > 0} {
    write_db [file rootname $output]-failed.odb
    error "ECO: $markers routing violations left"
  }
  write_db $output
}

# ============================================================================
# vt_swap.tcl : hold and setup repair by threshold swap
# ============================================================================
# The RVT and SLVT twins of an LVT cell have the same pins and outline, so a
# swap leaves every wire valid and needs no routing. Hold takes RVT on logic
# and, when asked, on launching scan flops. Setup takes SLVT on logic only,
# and never at the smallest drive of a function, since the kit revision bans
# those cells and every SLVT flop. Clock tree cells keep LVT, except a leaf
# buffer that launches a hold miss which no swap on its path can mend, and a
# leaf buffer of the earliest registers that drive a macro whose clock leads
# them by less than the specification's 25 ps.
#
# An RVT cell drives more weakly, and in run R07 the swaps took 15 pins to
# 325.1 ps of slew at SS against the 320 ps limit. A swap is undone when
# the worst slew on a net that the cell drives ends above the guard of
# 300 ps and above its value before the swap.
namespace eval vt_swap {
  variable slew_guard 300.0
}

# Worst slew over the pins of the nets that a cell drives, by timer name
proc vt_swap::drive_slew {name} {
  set worst 0.0
  foreach output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

proc vt_swap::twin {master_name tag} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$tag]
  if {$cell eq ""} {
    return ""
  }
  if {$tag eq "SL" && [smallest_drive $base]} {
    return ""
  }
  return [lindex $cell 0]
}

# Drive strength from a name such as AO21x2, INVxp67 or BUFx12f
proc vt_swap::drive {base} {
  if {![regexp {^(.*?)x(p?)([0-9]+)(p[0-9]+)?[a-z]*$} $base -> function fraction whole part]} {
    return [list $base 0]
  }
  set value [expr {$fraction eq "p" ? double("0.$whole") : double($whole)}]
  if {$part ne ""} {
    set value [expr {$value + double("0.[string range $part 1 end]")}]
  }
  return [list $function $value]
}

proc vt_swap::smallest_drive {base} {
  variable smallest
  if {![info exists smallest]} {
    set smallest [dict create]
    foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
      regexp {^(.*)_ASAP7_75t_SL$} [get_name $cell] -> name
      lassign [drive $name] function value
      if {![dict exists $smallest $function] || $value < [dict get $smallest $function]} {
        dict set smallest $function $value
      }
    }
  }
  lassign [drive $base] function value
  return [expr {![dict exists $smallest $function] || $value <= [dict get $smallest $function]}]
}

proc vt_swap::swappable {inst flops} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$master isSequential] && (!$flops || ![string match SDF* [$master getName]])} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

# Worst slack through any pin of an instance, max for setup and min for hold
proc vt_swap::pin_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells along the worst path of each endpoint below the margin, from the
# endpoint back, while the other check keeps its own margin at the cell.
# Kind is hold or setup. Returns the number of swaps.
proc vt_swap::repair {kind margin guard flops} {
  variable slew_guard
  if {$kind eq "hold"} {
    set delay min
    set tag R
    set own slack_min
    set other slack_max
  } else {
    set delay max
    set tag SL
    set own slack_max
    set other slack_min
    set flops 0
  }
  set swaps 0
  set tried [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {![llength $paths]} {
      break
    }

    # Path objects go stale once a cell is replaced, so names are taken first.
    set work {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
      }
      set endpoint [get_property $path endpoint]
      lappend work [list [get_full_name $endpoint] [get_property $endpoint is_port] $cells]
    }

    set pass_swaps 0
    foreach item $work {
      lassign $item endpoint_name is_port cells
      set endpoint [expr {$is_port ? [get_ports $endpoint_name] : [get_pins $endpoint_name]}]

      # The capture flop's own threshold sets its hold and setup time, so it
      # stays.
      if {!$is_port} {
        set capture [get_full_name [get_cells -of_objects $endpoint]]
        set cells [lsearch -all -inline -exact -not $cells $capture]
      }
      foreach name [lreverse $cells] {
        if {[get_property $endpoint $own] >= $margin} {
          break
        }
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {$inst eq "NULL" || ![swappable $inst $flops]} {
          continue
        }
        set old [[$inst getMaster] getName]
        set new [twin $old $tag]
        if {$new eq ""} {
          continue
        }
        set before [get_property $endpoint $own]
        set other_before [pin_slack $inst $other]
        set slew_before [drive_slew $name]
        replace_cell [get_cells $name] $new
        set other_after [pin_slack $inst $other]
        set slew_after [drive_slew $name]
        if {[get_property $endpoint $own] < $before
            || ($other_after < $guard && $other_after < $other_before)
            || ($slew_after > $slew_guard && $slew_after > $slew_before)} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
          continue
        }
        incr swaps
        incr pass_swaps
      }
    }
    puts [format "Vt %s: pass %d, %d endpoints under %.1f ps, %d swaps" \
      $kind $pass [llength $paths] $margin $pass_swaps]
    if {$pass_swaps == 0} {
      break
    }
  }
  return $swaps
}

# Worst slack of one check over the whole block
proc vt_swap::worst {delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A hold path whose cells are all RVT already can still be mended by a later
# launch clock. The leaf buffer that clocks the launching flop takes its RVT
# twin, which has the same pins and outline, when that mends the endpoint,
# leaves the worst hold of the block no worse and keeps setup at the guard.
# It delays every register of that leaf a little, so each swap is checked
# over the whole block. Returns the number of swaps.
proc vt_swap::launch_leaves {margin guard} {
  set work {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    lappend work [list [get_full_name $end] [get_full_name [get_cells -of_objects $driver]]]
  }

  set swaps 0
  foreach item $work {
    lassign $item end_name buffer
    set endpoint [get_pins $end_name]
    set before [get_property $endpoint slack_min]
    if {$before >= $margin} {
      continue
    }
    set old [get_property [get_cells $buffer] ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} $old]} {
      continue
    }
    regsub {_L$} $old _R new
    set hold_before  [worst min]
    set setup_before [worst max]
    replace_cell [get_cells $buffer] [lindex [get_lib_cells */$new] 0]
    set after [get_property $endpoint slack_min]
    set hold_after  [worst min]
    set setup_after [worst max]
    if {$after <= $before || $hold_after < $hold_before || ($setup_after < $guard && $setup_after < $setup_before)} {
      replace_cell [get_cells $buffer] [lindex [get_lib_cells */$old] 0]
      puts [format "Vt leaf: %s kept at %s (endpoint %.1f ps, hold %.1f ps, setup %.1f ps)" \
        $buffer $old $after $hold_after $setup_after]
      continue
    }
    puts [format "Vt leaf: %s to %s for %s, hold %.1f to %.1f ps, worst setup %.1f ps" \
      $buffer $new $end_name $before $after $setup_after]
    incr swaps
  }
  return $swaps
}

# A macro clock must lead the registers that drive the macro's inputs by the
# lead target at FF (macro_drivers, from scripts/macro_drivers.tcl). For a
# macro short of it, the LVT leaf buffers of the registers inside the target
# take their RVT twins, which delays those registers' clocks. The swaps of a
# macro stand when its lead grows, the worst hold of the block is no worse
# and setup keeps the guard or its value before. Returns the number of swaps.
proc vt_swap::macro_leads {target guard} {
  set swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign [macro_drivers $name] clock regs
    set lead [expr {[lindex $regs 0 0] - $clock}]
    if {$lead >= $target} {
      continue
    }
    set leaves {}
    foreach item $regs {
      lassign $item arrival register
      if {$arrival - $clock >= $target} {
        break
      }
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $register/CLK]] -filter "direction == output"]
      set leaf [get_full_name [get_cells -of_objects $driver]]
      set old [get_property [get_cells $leaf] ref_name]
      if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_L$} $old] && [lsearch -exact -index 0 $leaves $leaf] < 0} {
        lappend leaves [list $leaf $old]
      }
    }
    if {$leaves eq ""} {
      puts [format "Vt macro: %s lead %.1f ps, no LVT leaf buffer to swap" [string map {\\ ""} $name] $lead]
      continue
    }
    set hold_before  [worst min]
    set setup_before [worst max]
    foreach item $leaves {
      lassign $item leaf old
      regsub {_L$} $old _R new
      replace_cell [get_cells $leaf] [lindex [get_lib_cells */$new] 0]
    }
    lassign [macro_drivers $name] clock regs
    set lead_after  [expr {[lindex $regs 0 0] - $clock}]
    set hold_after  [worst min]
    set setup_after [worst max]
    set names [lmap item $leaves {lindex $item 0}]
    if {$lead_after <= $lead || $hold_after < $hold_before || ($setup_after < $guard && $setup_after < $setup_before)} {
      foreach item $leaves {
        lassign $item leaf old
        replace_cell [get_cells $leaf] [lindex [get_lib_cells */$old] 0]
      }
      puts [format "Vt macro: %s kept at LVT (lead %.1f ps, hold %.1f ps, setup %.1f ps): %s" \
        [string map {\\ ""} $name] $lead_after $hold_after $setup_after $names]
      continue
    }
    puts [format "Vt macro: %s lead %.1f to %.1f ps, worst hold %.1f ps, worst setup %.1f ps, RVT leaves %s" \
      [string map {\\ ""} $name] $lead $lead_after $hold_after $setup_after $names]
    incr swaps [llength $leaves]
  }
  return $swaps
}

# The driver of a net over the slew limit takes its SLVT twin, which drives
# harder on the same pins and outline. The swap stands only when it brings
# the net under its limit and keeps hold at the cell above the guard, and a
# net that it cannot mend is left to sizing. Returns the number of swaps.
proc vt_swap::slew {guard} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $cell] || $limit < [dict get $drivers $cell]} {
        dict set drivers $cell $limit
      }
    }
  }

  set swaps 0
  dict for {name limit} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![swappable $inst 0]} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [twin $old SL]
    if {$new eq ""} {
      puts "Vt slew: $name ($old) has no allowed SLVT twin"
      continue
    }
    set slew_before [drive_slew $name]
    set hold_before [pin_slack $inst slack_min]
    replace_cell [get_cells $name] $new
    set slew_after [drive_slew $name]
    set hold_after [pin_slack $inst slack_min]
    if {$slew_after >= $limit || ($hold_after < $guard && $hold_after < $hold_before)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      puts [format "Vt slew: %s kept at %s (slew %.1f ps, hold %.1f ps)" $name $old $slew_after $hold_after]
      continue
    }
    puts [format "Vt slew: %s to %s, slew %.1f to %.1f ps" $name [get_name $new] $slew_before $slew_after]
    incr swaps
  }
  return $swaps
}

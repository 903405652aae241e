# ============================================================================
# eco.tcl : PDK revision ECO on the frozen routed block
# ============================================================================
# Run as: openroad -no_init -exit eco/eco.tcl with ODB, SDC, SPEF (the frozen
# block extracted on the revised rules), SLOW_LIBS, FAST_LIBS, KIT, DONT_USE,
# REPORTS, PLATFORM_DIR, PROJECT_DIR and OUTPUT in the environment.

source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl
source $::env(PROJECT_DIR)/flow/tcl/timing_report.tcl
source $::env(PROJECT_DIR)/flow/tcl/vt_swap.tcl
source $::env(PROJECT_DIR)/flow/tcl/routed_eco.tcl

# New and changed nets have no extracted parasitics. They are estimated on
# the revised layer RC until the final report extracts them.
source $::env(KIT)/setRC_revised.tcl

set block [ord::get_db_block]
timing_report $::env(REPORTS)/5_5_eco_before.rpt

# ----------------------------------------------------------------------------
# Cells of the revised kit
# ----------------------------------------------------------------------------
set banned [dict create]
set list [open $::env(KIT)/banned.txt]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    dict set banned [string trim $line] 1
  }
}
close $list
if {![dict size $banned]} {
  error "ECO: $::env(KIT)/banned.txt lists no cell"
}
set_dont_use $::env(DONT_USE)
dict for {name -} $banned {
  set lib_cells [get_lib_cells -quiet */$name]
  if {[llength $lib_cells]} {
    set_dont_use $lib_cells
  }
}

# The LVT twin, or else the RVT twin, has the pins and outline of the SLVT
# cell, so the swap leaves every wire as it is.
proc swap_banned {banned} {
  set swaps 0
  set stuck {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set old [$master getName]
    if {![dict exists $banned $old]} {
      continue
    }
    set new ""
    foreach tag {L R} {
      regsub {_ASAP7_75t_SL$} $old _ASAP7_75t_$tag twin
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL" && ![dict exists $banned $twin]
          && [routed_eco::footprint $twin_master] eq [routed_eco::footprint $master]} {
        set new $twin
        break
      }
    }
    if {$new eq ""} {
      lappend stuck "[$inst getName] ($old)"
      continue
    }
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    puts "Swap: [get_full_name $cell] $old -> $new"
    incr swaps
  }
  if {[llength $stuck]} {
    error "ECO: [llength $stuck] banned instances have no allowed twin: [lrange $stuck 0 9]"
  }
  return $swaps
}

puts "Swap: [swap_banned $banned] banned instances swapped"

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# As in the routed repair of the frozen block, and again without new wires
set swaps [vt_swap::repair hold 2 5 0]
incr swaps [vt_swap::repair hold 2 5 1]
puts "Repair: $swaps cells swapped to RVT"
set swaps [vt_swap::repair setup 5 2 0]
puts "Repair: $swaps cells swapped to SLVT"
set swaps [vt_swap::slew 5]
puts "Repair: $swaps slew drivers swapped to SLVT"
timing_report $::env(REPORTS)/5_5_eco_swaps.rpt

# ----------------------------------------------------------------------------
# Repair with new or resized cells
# ----------------------------------------------------------------------------
proc violations {} {
  set counts [dict create slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]]
  foreach {kind delay} {setup max hold min} {
    dict set counts $kind [llength [find_timing_paths -path_delay $delay -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  return $counts
}

# Tree cells by the clock nets that they drive
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  return $cells
}

# Banned cells left and the SLVT share, checked before the database is written
proc kit_check {banned} {
  set cells 0
  set slvt 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(L|SL|R)$} $master -> flavor]} {
      incr cells
      incr slvt [expr {$flavor eq "SL"}]
    }
    incr left [dict exists $banned $master]
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "ECO: %d banned instances, SLVT %d of %d cells (%.1f%%)" $left $slvt $cells $share]
  if {$left > 0 || $share > 28.0} {
    error "ECO: banned cells left or SLVT above 28%"
  }
}

set counts [violations]
puts "Repair: after the swaps $counts"
set tree [clock_cells]

if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
  routed_eco::begin

  if {[dict get $counts slew] + [dict get $counts cap] > 0} {
    repair_design -verbose
  }

  # Sizing only. Buffers and clones would add cells where a larger twin does.
  if {[llength [find_timing_paths -path_delay max -group_path_count 1 -slack_max 0]]} {
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -verbose
  }

  if {[llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]]} {
    routed_eco::hold_buffers 3 eco_hold
  }

  # Repair may not bring a banned cell back, nor change the tree.
  set returned [swap_banned $banned]
  if {$returned > 0} {
    puts "Swap: $returned banned instances from repair swapped back"
  }
  set changed {}
  dict for {name master} $tree {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "ECO: repair changed [llength $changed] clock tree cells: [lrange $changed 0 9]"
  }
  puts "Repair: after repair [violations]"
  timing_report $::env(REPORTS)/5_5_eco_repaired.rpt
  kit_check $banned

  routed_eco::finish $::env(OUTPUT) $::env(REPORTS)
} else {
  kit_check $banned
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
}


# ============================================================================
# clock_split.tcl : far sinks of leaf nets over the clock slew guard
# ============================================================================
# Run as: openroad -no_init -exit flow/tcl/clock_split.tcl with ODB, SDC,
# SPEF, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR, PROJECT_DIR, REPORTS, NETS (the
# report of scripts/clock_slew.tcl on the routed block), RCX_RULES, OUTPUT
# and SPEF_OUT in the environment.
#
# In run R22 one ring_clk leaf reached 61.2 ps of clock pin slew at TT on
# the routed block and 64.0 ps on the ECO block, against the 60 ps limit.
# Its BUFx12 stood among 20 of its 30 registers; the other 10 lay in a
# group 22 to 31 um east of it. The tree stage's estimate had put the leaf
# well under the limit, its buffer lay 7.7 um from the centre of its sinks
# (the tree stage centres a buffer from 10 um), and no other clock net of
# the block passed 45 ps at TT. A larger or faster buffer was not enough:
# with the leaf's routed wires, a BUFx16f gave 58.2 ps and the SLVT twin
# 59.8 ps, less than the 2.8 ps that the kit revision adds.
#
# So the routed repair starts with this step. Each leaf net that the TT
# report lists over the guard, a tree buffer driving registers alone, has
# its sinks split by distance from the buffer. Those farther than half the
# largest distance, and at least 10 um, are grouped within that same
# distance, and each group of 4 or more gets a BUFx12 of its own, placed
# beside the leaf buffer and driven from the net above it. The new pin then
# lies next to an old one on the upper net, so that its route can keep its
# shape, which the arrival check below holds it to. The edit is an
# ECO on the routed database (routed_eco.tcl), and the block is extracted
# again, so that the timing repair that follows reads the new wires.

source $::env(PROJECT_DIR)/flow/tcl/routed_session.tcl
source $::env(PROJECT_DIR)/flow/tcl/routed_eco.tcl
source $::env(PROJECT_DIR)/flow/tcl/sinks.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set near_floor    [expr {10 * $dbu}]
set group_floor   4

# ----------------------------------------------------------------------------
# Nets over the guard
# ----------------------------------------------------------------------------
# The report ends with "clock pins N, over L ps: P on K nets", and K rows
# must stand above it. A report that cannot be read stops the repair.
set report [open $::env(NETS) r]
set lines [split [string trim [read $report]] \n]
close $report
set summary [lindex $lines end]
if {![regexp {^clock pins [0-9]+, over [0-9.]+ ps: [0-9]+ on ([0-9]+) nets$} $summary -> count]} {
  error "clock_split: no summary line in $::env(NETS)"
}
set listed {}
foreach line [lrange $lines 2 end-1] {
  if {![regexp {^\s*([0-9.]+)\s+(\S+)\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)$} $line -> slew name]} {
    error "clock_split: unread line in $::env(NETS): $line"
  }
  lappend listed [list $name $slew]
}
if {[llength $listed] != $count} {
  error "clock_split: $::env(NETS) names $count nets but holds [llength $listed] rows"
}

# The tree stage balances some leaves with an inverter whose output is left
# open (clkload*). Such a dummy load stays on the leaf buffer, beside which it
# is placed, and does not stop the split. In run R29 one leaf of 69.4 ps
# carried one, and was left over the guard.
proc dummy_load {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The leaf buffer and its registers, or an empty list with the reason
proc leaf {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [$inst getMaster]
    if {[dummy_load $inst]} {
      continue
    }
    if {[$master isBlock] || ![$master isSequential]} {
      return [list "" "it drives [[$inst getMaster] getName] [$inst getName], not only registers"]
    }
    lappend sinks $iterm
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return [list "" "no tree buffer drives it"]
  }
  if {[[$driver findITerm A] getNet] eq "NULL"} {
    return [list "" "its buffer has no input net"]
  }
  return [list $driver $sinks]
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
if {![llength $listed]} {
  puts "Clock split: no clock net over the guard, the block goes on as it is"
  file copy -force $::env(ODB) $::env(OUTPUT)
  file copy -force $::env(SPEF) $::env(SPEF_OUT)
  exit
}

# Clock arrivals of every register
# A register below any other leaf must keep its clock arrival within 5 ps at
# SS and at FF on clk, and within the same share of the period on a slower
# clock (36 ps on ring_clk). In a trial on run R22's block, a first version
# of this step placed the new buffer at the centre of its sinks, 25 um from
# the leaf buffer, and the router took the whole upper net round by it: five
# sibling leaves of 150 registers then arrived 17 to 30 ps later. In run R29
# the upper ring_clk net, routed again with two new pins beside the leaf
# buffer, moved 221 registers of other leaves by 5 to 14 ps.
set shift_limit      5.0
set reference_period [get_property [get_clocks clk] period]

proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set periods [lmap clock [get_property $pin clocks] {get_property $clock period}]
    dict set arrivals [get_full_name $pin] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [tcl::mathfunc::min {*}$periods]]
  }
  return $arrivals
}

set before [clock_arrivals]
set split_pins {}

routed_eco::begin
set added 0
set left 0
foreach row $listed {
  lassign $row name slew
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock_split: no net $name in the database"
  }
  lassign [leaf $net] buffer sinks
  if {$buffer eq ""} {
    puts "Clock split: $name ($slew ps) left as it is: $sinks"
    incr left
    continue
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set reach 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
  }
  set limit [expr {max($near_floor, $reach / 2)}]
  set far {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    puts [format "Clock split: %s (%s ps) left as it is: no sink beyond %.1f um of its buffer" \
      $name $slew [expr {$limit / double($dbu)}]]
    incr left
    continue
  }
  set parent [[$buffer findITerm A] getNet]
  foreach iterm $sinks {
    lappend split_pins [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  foreach members [clusters $far $limit] {
    if {[llength $members] < $group_floor} {
      puts "Clock split: [llength $members] far sinks of $name stay on [$buffer getName]"
      continue
    }
    set new [odb::dbInst_create $block $master "clock_split_buffer_$added"]
    set output [odb::dbNet_create $block "clock_split_$added"]
    $output setSigType CLOCK
    [$new findITerm A] connect $parent
    [$new findITerm Y] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    $new setLocation $buffer_x $buffer_y
    $new setPlacementStatus PLACED
    puts [format "Clock split: %s (%s ps, %d sinks up to %.1f um from %s) gives %d sinks beyond %.1f um to %s on %s" \
      $name $slew [llength $sinks] [expr {$reach / double($dbu)}] [$buffer getName] [llength $members] \
      [expr {$limit / double($dbu)}] [$new getName] [$parent getName]]
    incr added
  }
}
puts "Clock split: $added leaf buffers added on [expr {[llength $listed] - $left}] nets, $left nets left as they were"
if {$added == 0} {
  file copy -force $::env(ODB) $::env(OUTPUT)
  file copy -force $::env(SPEF) $::env(SPEF_OUT)
  exit
}

routed_eco::finish $::env(OUTPUT) $::env(REPORTS)

# The timing repair reads the new wires from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)

# Arrival check
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUT)
}
set after [clock_arrivals]
set kept_share  0.0
set kept_shift  0.0
set kept_limit  $shift_limit
set kept_pin    ""
set split_shift {}
dict for {pin times} $before {
  if {![dict exists $after $pin]} {
    error "clock_split: no clock arrival at $pin after the split"
  }
  lassign $times late early period
  lassign [dict get $after $pin] new_late new_early
  set shift [expr {max(abs($new_late - $late), abs($new_early - $early))}]
  set limit [expr {$shift_limit * $period / $reference_period}]
  if {$pin in $split_pins} {
    lappend split_shift [expr {$new_late - $late}] [expr {$new_early - $early}]
  } elseif {$shift / $limit > $kept_share} {
    set kept_share [expr {$shift / $limit}]
    set kept_shift $shift
    set kept_limit $limit
    set kept_pin   $pin
  }
}
puts [format "Clock split: the registers of the split leaves change by %.1f to %.1f ps, the nearest to its limit of the other %d registers moves by %.1f ps of %.1f ps (%s)" \
  [tcl::mathfunc::min {*}$split_shift] [tcl::mathfunc::max {*}$split_shift] [expr {[dict size $before] - [llength $split_pins]}] \
  $kept_shift $kept_limit $kept_pin]
if {$kept_share > 1.0} {
  error "clock_split: $kept_pin moved by [format %.1f $kept_shift] ps, more than [format %.1f $kept_limit] ps"
}

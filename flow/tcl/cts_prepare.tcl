# ============================================================================
# cts_prepare.tcl : clock gates, macro clock pins, wire estimate
# ============================================================================
source $::env(PROJECT_DIR)/flow/tcl/plan.tcl
source $::env(PROJECT_DIR)/flow/tcl/sinks.tcl

set block [ord::get_db_block]
set dbu   [plan::dbu]

# Clock nets are routed on M5 and M6 only (grt_prepare.tcl), so the tree is
# estimated on the same pair: M5 for vertical and M6 for horizontal runs.
set_wire_rc -clock -layers {M5 M6}

# Tree buffers stay LVT. cts_finish.tcl frees SLVT again for repair.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Gate helpers
# ----------------------------------------------------------------------------
proc clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A copy of the gate on the same clock, enable and test enable, which takes
# the given sinks onto a gated net of its own
proc clone_gate {gate suffix sinks} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$suffix"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation {*}[sink_centre $sinks]
  $clone setPlacementStatus PLACED
  return $clone
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off here and
# hung on the register tree afterwards. Each macro keeps the name of its gated
# clock net, so it returns to the same clock gate.
set ::macro_clocks {}
foreach inst [plan::macros] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "cts: [$inst getName] has no clock"
  }
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "CTS: [llength $::macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Gate sizes
# ----------------------------------------------------------------------------
# Each clock gate drives the root of its own subtree. As the ICGx1 of the
# RTL, a stream gate drove 18 fF with 229 ps of slew and 119 ps of delay at
# SS in run R08. The gates take the strongest single-height clock gate,
# which has the same clock pin load.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sized 0
foreach gate [clock_gates] {
  if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $gate swapMaster $gate_master
    incr sized
  }
}
puts "CTS: $sized clock gates sized to ICGx5"

# ----------------------------------------------------------------------------
# Stream gates by unit
# ----------------------------------------------------------------------------
# A stream gate clocks four units that the placer puts in regions of their
# own: the counter store's word buffers in the macro channels, the range
# state in the spine, the sequencer with the token FIFO's head and entry
# gates at the spine's west side of the slice, and the carry resolver with
# its line buffers beside the packer at the east end, 73 to 201 um from the
# rest (run R17). Below one gate, the tree builder had to span those regions
# inside the gated tree, and the line buffers came out as its deepest
# branch, 552 ps at SS on average, to which it padded every other branch.
# Each unit but the sequencer gets a copy of the gate on the same enable, so
# that the long runs are made once in the upper tree, where they are shared.
proc stream_unit {name} {
  foreach unit {u_store u_range u_carry} {
    if {[string match *$unit* $name]} {
      return $unit
    }
  }
  return ""
}

set unit_clones 0
foreach gate [clock_gates] {
  if {![string match *u_stream_gate* [$gate getName]]} {
    continue
  }
  set units [dict create]
  foreach iterm [gate_sinks $gate] {
    dict lappend units [stream_unit [[$iterm getInst] getName]] $iterm
  }
  dict for {unit sinks} $units {
    if {$unit eq ""} {
      continue
    }
    clone_gate $gate [string range $unit 2 end] $sinks
    incr unit_clones
  }
  set line "CTS: [$gate getName] split into"
  dict for {unit sinks} $units {
    lassign [sink_centre $sinks] x y
    append line [format " %s %d at (%.0f, %.0f)" [expr {$unit eq "" ? "sequencer" : [string range $unit 2 end]}] \
      [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $line
}

# The macros belong with the counter store, which holds the registers that
# write them and sits beside them in the channels.
set ::macro_clocks [lmap entry $::macro_clocks {
  lassign $entry name domain
  expr {[$block findNet "${domain}_store"] ne "NULL" ? [list $name "${domain}_store"] : $entry}
}]

# ----------------------------------------------------------------------------
# Far sinks of a gate
# ----------------------------------------------------------------------------
# Sinks more than 60 um from the median of their gate's sinks take a copy of
# the gate at their centre, one for each group within 40 um. In run R17 a
# lane gate with two registers 180 um from the others gave the latest clock
# of the block, 563 ps at SS, through a long wire behind a repair buffer.
set far_limit     [expr {60 * $dbu}]
set cluster_limit [expr {40 * $dbu}]
set far_clones 0
foreach gate [clock_gates] {
  set sinks [gate_sinks $gate]
  if {[llength $sinks] < 2} {
    continue
  }
  set median_x [median [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set median_y [median [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set far {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $far_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == [llength $sinks]} {
    continue
  }
  set index 0
  foreach group [clusters $far $cluster_limit] {
    clone_gate $gate far$index $group
    incr index
    incr far_clones
  }
}
puts "CTS: $unit_clones gate copies for stream units, $far_clones for far sinks"

# ----------------------------------------------------------------------------
# Sinks on both sides of a macro
# ----------------------------------------------------------------------------
# The placer puts some FIFO entries of a stream on both sides of a counter
# store macro, 84 um tall. Their gate, at the centre of its sinks, then
# stood on the macro and was legalized to its edge, and the net from the
# gate to the leaf buffer on the far side went round the macro: on trial
# t10's global route, the gate of entry 12 of lane 1, stream 1 at
# (121, 70) reached its leaf buffer at (144, 73) by way of the die's south
# edge, about 160 um of M5 and M6, and its registers were the latest of
# the block, 328.4 ps at FF against a mean of 268 ps (run R20). The sinks
# of each gate are grouped so that no straight line between two sinks of a
# group crosses a macro, and every group but the largest takes a copy of
# the gate at its own centre.
proc crosses_box {x1 y1 x2 y2 box} {
  lassign $box lx ly hx hy
  set t0 0.0
  set t1 1.0
  set dx [expr {double($x2 - $x1)}]
  set dy [expr {double($y2 - $y1)}]
  foreach {p q} [list [expr {-$dx}] [expr {$x1 - $lx}] $dx [expr {$hx - $x1}] \
                      [expr {-$dy}] [expr {$y1 - $ly}] $dy [expr {$hy - $y1}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set t [expr {$q / $p}]
    if {$p < 0} {
      set t0 [expr {max($t0, $t)}]
    } else {
      set t1 [expr {min($t1, $t)}]
    }
    if {$t0 > $t1} {
      return 0
    }
  }
  return 1
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [plan::macros] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Groups of sinks that see each other past the macros
proc macro_sides {iterms boxes} {
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]
  set count  [llength $iterms]
  set group  [lrepeat $count -1]
  set groups {}
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $group $seed] >= 0} {
      continue
    }
    set id [llength $groups]
    lset group $seed $id
    set queue [list $seed]
    set members {}
    while {[llength $queue]} {
      set here [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend members [lindex $iterms $here]
      lassign [lindex $points $here] x1 y1
      for {set other 0} {$other < $count} {incr other} {
        if {[lindex $group $other] >= 0} {
          continue
        }
        lassign [lindex $points $other] x2 y2
        set blocked 0
        foreach box $boxes {
          if {[crosses_box $x1 $y1 $x2 $y2 $box]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          lset group $other $id
          lappend queue $other
        }
      }
    }
    lappend groups $members
  }
  return $groups
}

set boxes [macro_boxes]
set side_clones 0
set side_gates  0
foreach gate [clock_gates] {
  set sinks [gate_sinks $gate]
  if {[llength $sinks] < 2} {
    continue
  }
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [macro_sides $sinks $boxes]]
  if {[llength $groups] < 2} {
    continue
  }
  set line "CTS: [$gate getName] keeps [llength [lindex $groups 0]] sinks; across a macro"
  set index 0
  foreach members [lrange $groups 1 end] {
    set clone [clone_gate $gate side$index $members]
    lassign [$clone getLocation] x y
    append line [format " %d at (%.0f, %.0f)" [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
    incr side_clones
  }
  incr side_gates
  puts $line
}
puts "CTS: $side_gates gates with sinks on both sides of a macro, $side_clones copies"

# ----------------------------------------------------------------------------
# Gate placement
# ----------------------------------------------------------------------------
# Every gate moves to the centre of its sinks. The placer leaves a gate
# where its enable logic pulls it, and a stream gate of lane 0 stood 190 um
# from half of its sinks. The tree stage legalizes the moves.
set centred 0
foreach gate [clock_gates] {
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  $gate setLocation {*}[sink_centre $sinks]
  $gate setPlacementStatus PLACED
  incr centred
}
puts "CTS: $centred clock gates at the centre of their sinks"

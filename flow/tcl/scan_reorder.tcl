# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================
# Each chain keeps its flops, scan ports and port buffers. Within a chain the
# flops are taken leaf by leaf of the clock tree, so that neighbours share a
# clock net. The leaves run west to east in steps of 30 um, and within a step
# from the latest clock to the earliest, so that a shift from one leaf to the
# next launches no earlier than it captures and needs no hold delay. A chain
# still runs west to east in its band.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
proc scan_next {net port} {
  set queue [list $net]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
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

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters left with no load, and their nets, back to a flop
proc scan_sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set ::scan_step [expr {30 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

# Step of the leaf driver, early clock arrival of the leaf, leaf net, flop x
proc leaf_key {inst} {
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set driver [scan_driver $net]
  set x 0
  if {$driver ne ""} {
    set x [lindex [[$driver getInst] getLocation] 0]
  }
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  return [list [expr {$x / $::scan_step}] [format %.1f $arrival] [$net getName] [lindex [$inst getLocation] 0]]
}

# Arrivals compare within a leaf by the leaf's first flop, so that one leaf
# never splits.
proc by_leaf {a b} {
  lassign $a astep aarr anet ax
  lassign $b bstep barr bnet bx
  if {$astep != $bstep} {
    return [expr {$astep < $bstep ? -1 : 1}]
  }
  if {$anet ne $bnet} {
    set aarr [dict get $::leaf_arrival $anet]
    set barr [dict get $::leaf_arrival $bnet]
    if {$aarr != $barr} {
      return [expr {$aarr > $barr ? -1 : 1}]
    }
    return [string compare $anet $bnet]
  }
  return [expr {$ax - $bx}]
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
set chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_out\[$chain\]"
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    lassign [scan_next $net $port] kind found
    if {$kind ne "flop"} {
      break
    }
    lappend flops $found
    set net [[$found findITerm QN] getNet]
  }
  if {$kind ne "port"} {
    utl::error FLW 950 "scan reorder: chain $chain does not reach $port"
  }
  dict set chains $chain [lmap inst $flops {list {*}[leaf_key $inst] $inst}]
}

# Mean early clock arrival of each clock, chain 15 being the ring clock's
set means [dict create]
foreach group {core ring} {
  set sum 0.0
  set count 0
  dict for {chain keys} $chains {
    if {($chain == 15) == ($group eq "ring")} {
      foreach key $keys {
        set sum [expr {$sum + [lindex $key 1]}]
        incr count
      }
    }
  }
  dict set means $group [expr {$sum / $count}]
}

# The flop nearest the mean arrival among the keys of two outer steps, other
# than the one given. A short chain, such as the ring clock's, can have its
# two outer pairs of steps in common.
proc nearest_end {keys steps mean {other ""}} {
  set best ""
  set best_error 1e9
  foreach key $keys {
    lassign $key step_index arrival net x inst
    set name [$inst getName]
    if {$step_index ni $steps || $inst eq $other || [string match *stage1* $name] || [string match spare_c*_flop_* $name]} {
      continue
    }
    set error [expr {abs($arrival - $mean)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  return [list $best $best_error]
}

set moved 0
dict for {chain keys} $chains {
  set head [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]

  set ::leaf_arrival [dict create]
  foreach key $keys {
    lassign $key step_index arrival net
    if {![dict exists $::leaf_arrival $net]} {
      dict set ::leaf_arrival $net $arrival
    }
  }
  set sorted [lsort -command by_leaf $keys]
  set order [lmap entry $sorted {lindex $entry 4}]

  # The chain's end flops are port registers, so they are taken from the
  # flops of the two outer steps whose clock is nearest the mean, rather
  # than from the leaf order. Neither is a synchronizer's first stage or a
  # spare flop.
  set mean [dict get $means [expr {$chain == 15 ? "ring" : "core"}]]
  set steps [lsort -integer -unique [lmap key $sorted {lindex $key 0}]]
  lassign [nearest_end $sorted [lrange $steps 0 1] $mean] first first_error
  lassign [nearest_end $sorted [lrange $steps end-1 end] $mean $first] last last_error
  if {$last eq "" || $first eq "" || $first eq $last} {
    utl::error FLW 951 "scan reorder: chain $chain has no end flops"
  }
  set middle [lmap inst $order {expr {$inst eq $first || $inst eq $last ? [continue] : $inst}}]
  set order [concat [list $first] $middle [list $last]]
  puts [format "Scan reorder: chain %d ends %.1f and %.1f ps from the mean" $chain $first_error $last_error]

  # Rewire, then sweep the old links
  set old [lmap inst $order {[[$inst findITerm SI] getNet] getName}]
  lappend old [[$tail getNet] getName]
  set source $head
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      incr moved
    }
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $source
  foreach name [lsort -unique $old] {
    scan_sweep [$block findNet $name]
  }
  puts "Scan reorder: chain $chain, [llength $order] flops"
}
puts "Scan reorder: $moved scan inputs moved"

# ============================================================================
# scan_stitch.tcl : scan chains ordered by placed location
# ============================================================================
# Chains 0 to 14 take the clk flops in horizontal bands from south to north,
# chain 15 takes the ring_clk flops. Each chain runs west to east, from
# scan_in at the west edge to scan_out at the east edge. The spare cells are
# placed first, so that their flops are stitched too.

source $::env(PROJECT_DIR)/flow/tcl/spare_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set core_chains 15
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The port that a clock pin's net comes from, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_root [$inst findITerm CLK]]
  }
}

set core_flops {}
set ring_flops {}
dict for {inst root} $domain {
  switch $root {
    clk      { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { utl::error FLW 930 "scan stitch: [$inst getName] is clocked from '$root'" }
  }
}

# A synchronizer's first stage is the register stage1 of rce_sync or
# rce_reset_sync, whose D samples a foreign register or a reset port. It must
# not end a chain, or scan_out would become a second load of it.
proc first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

# A spare flop must not end a chain either. The wire to the scan_out buffer is
# long, and placement repair would upsize the flop, so that its cluster lost
# the planned mix.
proc spare_flop {inst} {
  return [string match spare_c*_flop_* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set chains {}
set sorted [lsort -command by_y $core_flops]
set total  [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lsort -command by_x [lrange $sorted $first $last]]
}
lappend chains [lsort -command by_x $ring_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A port on a net of its own. The RTL ties every scan_out low, so they may
# share the tie cell's net, which is removed once nothing reads it.
proc own_net {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {!$readers && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] "[string map {[ _ ] {}} [$bterm getName]]_port"]
  $bterm connect $net
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 931 "scan stitch: chain $chain has no flops"
  }

  # Keep a synchronizer's first stage and a spare flop off the end of the chain.
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![first_stage $inst] && ![spare_flop $inst]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "scan stitch: chain $chain holds only synchronizer first stages and spare flops"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  # Port buffers at both ends
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set in_net    [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set port_net  [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $in_port connect $port_net
  }
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $in_net
  place_near $in_buffer $in_port

  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm Y] connect [own_net $out_port]
  place_near $out_buffer $out_port

  # Chain
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }
  [$out_buffer findITerm A] connect $previous

  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  puts "Scan chain $chain on $clock: [llength $flops] flops"
}
close $report

# The port buffers above and the placer's repair buffers are newer than the
# grid, so their supply pins are still open.
global_connect

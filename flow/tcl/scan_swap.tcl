# ============================================================================
# scan_swap.tcl : plain flops to scan flops, enables on scan_en
# ============================================================================
# The flow's scan_replace fails on this kit, and swapMaster refuses a master
# with more pins, so each flop is rebuilt under its own name. SDFH has only
# QN, like the DFFHQN flop it replaces, so the function is unchanged. SI stays
# open until the chains are stitched after global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set missing {}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
    set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$scan eq "NULL"} {
      lappend missing [$inst getName]
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set instance [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $instance]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    dict incr swapped [$scan getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}

dict for {master count} $swapped {
  puts "Scan swap: $count x $master"
}
if {[llength $missing]} {
  utl::error FLW 920 "scan swap: [llength $missing] registers have no scan twin: [lrange $missing 0 9]"
}

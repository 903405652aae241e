# ============================================================================
# meco.tcl : late change LC-1 on spare cells, metal only
# ============================================================================
# Run as: openroad -no_init -exit eco/lc1/meco.tcl with ODB (a copy of the
# routed kit-revision block), EDITS, REPORTS, PROJECT_DIR and OUTPUT in the
# environment.

source $::env(PROJECT_DIR)/flow/tcl/routed_eco.tcl
source $::env(PROJECT_DIR)/flow/tcl/spare_nets.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
set edits {}
set handle [open $::env(EDITS)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line -> cell pin from to reason]} {
    error "MECO: line $number of $::env(EDITS) is not 'cell pin from to reason'"
  }
  lappend edits [list $number $cell $pin $from $to]
}
close $handle
puts "MECO: [llength $edits] connections in the list"

proc term {cell pin number} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "MECO: line $number: cell $cell is not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "MECO: line $number: $cell has no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Spares named by the list must be free
# ----------------------------------------------------------------------------
# A free gate has its inputs on tie nets and drives nothing. A spare flop is
# free when its D pin is tied, since its QN carries the scan chain.
set spares [dict create]
foreach edit $edits {
  set cell [lindex $edit 1]
  if {[string match spare_c* $cell]} {
    dict set spares $cell [lindex $edit 0]
  }
}
dict for {cell number} $spares {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "MECO: line $number: the spare $cell is missing"
  }
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || ($flop && $pin in {SE SI QN})} {
      continue
    }
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      error "MECO: line $number: the spare $cell is taken, its pin $pin is on [$net getName]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
      error "MECO: line $number: the spare $cell is taken, its pin $pin drives [$net getName]"
    }
  }
}
puts "MECO: [dict size $spares] spares named, all free"

# ----------------------------------------------------------------------------
# References
# ----------------------------------------------------------------------------
# Every pin: reference is read before the first edit, so the list describes
# the base netlist whatever order it is in.
proc reference {text number} {
  set block [ord::get_db_block]
  if {[regexp {^pin:(.+)/([^/]+)$} $text -> cell pin]} {
    set net [[term $cell $pin $number] getNet]
    if {$net eq "NULL"} {
      error "MECO: line $number: $cell/$pin has no net"
    }
    return $net
  }
  if {[regexp {^port:(.+)$} $text -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "MECO: line $number: port $name is not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
      $bterm connect $net
    }
    return $net
  }
  if {[regexp {^buffered:(.+)$} $text -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "MECO: line $number: port $name is not found or has no net"
    }
    set outputs {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend outputs [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {[llength $outputs] != 1} {
      error "MECO: line $number: port $name has [llength $outputs] input buffers, not one"
    }
    return [lindex $outputs 0]
  }
  if {[regexp {^new:(\w+)$} $text -> name]} {
    return new:$name
  }
  if {[regexp {^clock:\w+$} $text]} {
    return $text
  }
  if {$text in {tie open}} {
    return $text
  }
  error "MECO: line $number: '$text' is not pin:, port:, buffered:, new:, clock:, tie or open"
}

# The clock port that a clock pin comes from through buffers and inverters,
# or "" behind a clock gate or any other cell
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set resolved {}
foreach edit $edits {
  lassign $edit number cell pin from to
  set iterm [term $cell $pin $number]
  set from_net [reference $from $number]
  set to_net [reference $to $number]
  set now [$iterm getNet]
  if {[string match clock:* $from_net]} {
    set port [clock_port $iterm]
    if {$to_net ne $from_net || "clock:$port" ne $from_net} {
      error "MECO: line $number: $cell/$pin is clocked from '$port' through buffers alone, not from $from"
    }
    puts "MECO: line $number: $cell/$pin is on $from"
    continue
  }
  switch -- $from_net {
    tie {
      if {![tie_net $now]} {
        error "MECO: line $number: $cell/$pin is expected on a tie net"
      }
    }
    open {
      if {$now ne "NULL" && [loads $now] > 0} {
        error "MECO: line $number: $cell/$pin is expected to drive nothing"
      }
    }
    default {
      if {[string match new:* $from_net] || $now ne $from_net} {
        error "MECO: line $number: $cell/$pin is on [expr {$now eq "NULL" ? "no net" : [$now getName]}],\
          not on the net of $from"
      }
    }
  }
  lappend resolved [list $number $iterm $now $to_net]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[routed_eco::routable $net]} {
    dict set pins [$net getName] [routed_eco::net_pins $net]
  }
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

set held {}
foreach edit $resolved {
  lassign $edit number iterm now to_net
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  if {$now ne "NULL" && [$now isDoNotTouch]} {
    $now setDoNotTouch 0
    lappend held $now
  }
  if {[string match new:* $to_net]} {
    set name [string range $to_net 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    set to_net $net
  }
  if {$now ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $to_net
  puts "MECO: line $number: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [$to_net getName]"
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# A metal-only change keeps every cell, master, place and orientation.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]
      || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [dict size $cells] != [llength [$block getInsts]]} {
  error "MECO: $moved cells changed, or the cell count changed"
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
# A net whose pins changed loses its wires and is routed again. Nothing moved,
# so no other wire needs to.
set reroute {}
foreach net [$block getNets] {
  if {![routed_eco::routable $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [routed_eco::net_pins $net]} {
    lappend reroute $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "MECO: [llength $reroute] nets to route: [join $reroute {, }]"

global_route -end_incremental
routed_eco::route $::env(REPORTS) $reroute
set markers [detailed_route_num_drvs]
puts "MECO: detailed route ended with $markers violations"
if {$markers > 0} {
  write_db [file rootname $::env(OUTPUT)]-failed.odb
  error "MECO: $markers routing violations left"
}

set report [open $::env(REPORTS)/meco_nets.txt w]
foreach name $reroute {
  puts $report $name
}
close $report
write_db $::env(OUTPUT)

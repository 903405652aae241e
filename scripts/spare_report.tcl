# ============================================================================
# spare_report.tcl : spare cells by master, region and reach
# ============================================================================
# Run as: openroad -no_init -exit scripts/spare_report.tcl with ODB set to a
# placed or routed database and PROJECT_DIR to the checkout. BANNED may name
# the kit revision's banned-cell list. BREAK names a fault to put into the
# loaded copy first (slvt, open, reach, clock, supply); the check must then
# fail.

read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/tcl/plan.tcl
source $::env(PROJECT_DIR)/flow/tcl/spare_nets.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set fails 0

proc fail {rule text} {
  incr ::fails
  puts "FAIL $rule: $text"
}

proc pass {rule text} {
  puts "pass $rule: $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [plan::um [expr {([$box xMin] + [$box xMax]) / 2}]] [plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Spares by cluster
# ----------------------------------------------------------------------------
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
    dict lappend spares [scan $cluster %d] $inst
  }
}

set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
switch $break {
  "" {}
  slvt {
    set inst [$block findInst spare_c00_inv_0]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster INVx2_ASAP7_75t_SL]
    puts "BREAK slvt: spare_c00_inv_0 is now INVx2_ASAP7_75t_SL"
  }
  open {
    set iterm [[$block findInst spare_c03_nand2_0] findITerm A]
    [$iterm getNet] setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    puts "BREAK open: spare_c03_nand2_0/A left open"
  }
  reach {
    lassign [plan::core] x0 y0 x1 y1
    foreach cluster [dict keys $spares] {
      if {[lindex [lindex [plan::spare_sites] $cluster] 0] ne "spine"} {
        foreach inst [dict get $spares $cluster] {
          $inst setLocation [expr {round($x0 * [plan::dbu])}] [expr {round(102.0 * [plan::dbu])}]
        }
      }
    }
    puts "BREAK reach: every cluster outside the spine moved to the spine's west end"
  }
  clock {
    [[$block findInst spare_c01_flop_0] findITerm CLK] disconnect
    puts "BREAK clock: spare_c01_flop_0/CLK left open"
  }
  supply {
    [$block findInst spare_c05_nor2_1] setDoNotTouch 0
    [[$block findInst spare_c05_nor2_1] findITerm VDD] disconnect
    puts "BREAK supply: spare_c05_nor2_1/VDD left open"
  }
  default {
    utl::error FLW 950 "spare report: unknown fault '$break'"
  }
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
set sites [plan::spare_sites]
# The mix counts by function and drive. The threshold has a rule of its own,
# since repair may take a spare flop to RVT.
proc function {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "" name
  return $name
}

set planned [dict create]
foreach {kind name count} $plan::spare_mix {
  dict incr planned [function $name] $count
}

set missing {}
for {set cluster 0} {$cluster < [llength $sites]} {incr cluster} {
  set found [dict create]
  if {[dict exists $spares $cluster]} {
    foreach inst [dict get $spares $cluster] {
      dict incr found [function [[$inst getMaster] getName]]
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $planned]} {
    lappend missing $cluster
  }
}
if {[llength $missing]} {
  fail plan "clusters [join $missing {, }] differ from the planned mix"
} else {
  pass plan "[llength $sites] clusters, each with the planned mix"
}

# ----------------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------------
set banned {}
if {[info exists ::env(BANNED)]} {
  set handle [open $::env(BANNED)]
  foreach line [split [read $handle] "\n"] {
    if {[string index $line 0] ne "#" && [llength $line]} {
      lappend banned [lindex $line 0]
    }
  }
  close $handle
}

set wrong {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_[LR]$} $name] || $name in $banned} {
      lappend wrong "[$inst getName] ($name)"
    }
  }
}
if {[llength $wrong]} {
  fail threshold "[llength $wrong] spares are not LVT or RVT, or are banned: [lrange $wrong 0 4]"
} else {
  pass threshold "every spare is LVT or RVT[expr {[llength $banned] ? ", none banned" : ""}]"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The port that a net comes from through buffers, or ""
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A free gate has every input on a tie net and drives nothing. A gate with an
# input on another net, or a load, is taken by an ECO and listed as used. A
# flop must stay on its chain and on a clock net whatever its D pin carries.
set open_pins {}
set unpowered {}
set untouched {}
set used {}
set flop_faults {}
dict for {cluster insts} $spares {
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set taken 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
          lappend unpowered "[$inst getName]/$pin"
        }
        continue
      }
      if {[string match SDF* $master]} {
        switch $pin {
          SE  { if {[source_port $net] ne "scan_en"} { lappend flop_faults "[$inst getName]/SE" } }
          SI  { if {$net eq "NULL"} { lappend flop_faults "[$inst getName]/SI" } }
          QN  { if {[loads $net] == 0} { lappend flop_faults "[$inst getName]/QN" } }
          CLK {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
              lappend flop_faults "[$inst getName]/CLK"
            }
          }
          D   { if {![tie_net $net]} { set taken 1 } }
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend open_pins "[$inst getName]/$pin"
        } elseif {![tie_net $net]} {
          set taken 1
        }
      } elseif {[$iterm isOutputSignal] && ![string match TIE* $master] && [loads $net] > 0} {
        set taken 1
      }
    }
    if {[string match TIE* $master]} {
      # A TIELO that ties free spares is still free for ECO loads.
    } elseif {!$taken && ![$inst isDoNotTouch] && ![string match SDF* $master]} {
      lappend untouched [$inst getName]
    }
    if {$taken} {
      lappend used $inst
    }
  }
}

if {[llength $unpowered]} {
  fail supply "[llength $unpowered] spare supply pins are not on a supply net: [lrange $unpowered 0 4]"
} else {
  pass supply "every spare supply pin is on its supply net"
}
if {[llength $open_pins]} {
  fail tied "[llength $open_pins] spare inputs are open: [lrange $open_pins 0 4]"
} else {
  pass tied "every spare gate input is tied or taken by an ECO"
}
if {[llength $flop_faults]} {
  fail flops "[llength $flop_faults] spare flop pins are off their chain, scan enable or clock: [lrange $flop_faults 0 4]"
} else {
  pass flops "every spare flop is on scan_en, a scan chain and a clock net"
}
if {[llength $untouched]} {
  fail hold "[llength $untouched] free spare gates are not held against repair: [lrange $untouched 0 4]"
} else {
  pass hold "every free spare gate is held against repair"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Each cluster's centre is the mean of its cells' centres.
set centres {}
dict for {cluster insts} $spares {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set worst 0.0
set worst_cell ""
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_c* [$inst getName]]
      || [regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]} {
    continue
  }
  incr logic
  lassign [centre $inst] x y
  set nearest 1e9
  foreach entry $centres {
    lassign $entry cluster cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell "[$inst getName] at ([format %.1f $x], [format %.1f $y])"
  }
}
set reach [format %.1f $worst]
if {$worst > $plan::spare_reach} {
  fail reach "a logic cell lies $reach um from the nearest cluster, over $plan::spare_reach: $worst_cell"
} else {
  pass reach "every one of $logic logic cells lies within $reach um of a cluster (limit $plan::spare_reach), the farthest $worst_cell"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set by_region [dict create]
set area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]} {
    continue
  }
  set size [expr {[plan::um [$master getWidth]] * [plan::um [$master getHeight]]}]
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    set area [expr {$area + $size}]
    set region [lindex [lindex [lindex $sites [scan $cluster %d]] 0] 0]
    dict incr by_region "[$master getName] $region"
  } else {
    set logic_area [expr {$logic_area + $size}]
  }
}

puts ""
puts [format "%-22s %6s %6s %8s %6s" master spine west channel total]
foreach {kind name count} $plan::spare_mix {
  set counts {}
  foreach region {spine west channel} {
    lappend counts [expr {[dict exists $by_region "$name $region"] ? [dict get $by_region "$name $region"] : 0}]
  }
  puts [format "%-22s %6d %6d %8d %6d" $name {*}$counts [tcl::mathop::+ {*}$counts]]
}
puts ""
puts [format "Spare area %.1f um2, %.2f%% of the %.1f um2 of other standard cells" $area [expr {100 * $area / $logic_area}] $logic_area]

puts ""
puts "Spares taken by an ECO: [llength $used]"
foreach inst $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [centre $inst] x y
  puts [format "  %-22s %-22s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] $x $y [join $pins " "]]
}

puts ""
if {$fails} {
  puts "FAIL spare cells: $fails rules failed"
  exit 1
}
puts "PASS spare cells: [dict size $spares] clusters, reach $reach um"

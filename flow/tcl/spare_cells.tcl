# ============================================================================
# spare_cells.tcl : spare-cell clusters for metal-only changes
# ============================================================================
# Runs after global placement and before the chains are stitched, so the
# spare flops join the scan chains like any other flop. Gate inputs and flop
# D pins are tied low by the cluster's own TIELO cells, and outputs stay open.

source $::env(PROJECT_DIR)/flow/tcl/plan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set sites [plan::spare_sites]

# ----------------------------------------------------------------------------
# Clock of the registers around a site
# ----------------------------------------------------------------------------
# Every spare flop takes the clock net of the nearest free-running register,
# whose clock net is a clock port's, so that a taken flop needs no enable.
# On a stream's gated clock, a flop whose D is tied low holds its start
# value while the gate is shut, and the equivalence check cannot decide its
# next state. An ECO in gated logic takes a free-running flop and holds it
# with a spare AOI22 as a multiplexer.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [llength [$clock getBTerms]]} {
      lassign [$inst getLocation] x y
      lappend registers [list [plan::um $x] [plan::um $y] $clock]
    }
  }
}

proc nearest_clock {registers x y} {
  set best ""
  set best_distance 1e9
  foreach register $registers {
    lassign $register rx ry clock
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A cluster is laid out in three rows of cells from its site; detailed
# placement then legalizes it among the logic.
set dbu       [plan::dbu]
set row_pitch 0.27
set enable    [[$block findBTerm scan_en] getNet]
set report    [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-8s %-22s %8s %8s  %s" cluster region x_um y_um clock]

set held {}
set cluster 0
foreach site $sites {
  lassign $site region site_x site_y
  set prefix [format "spare_c%02d" $cluster]
  set tie_nets {}
  foreach index {0 1} {
    lappend tie_nets [odb::dbNet_create $block "${prefix}_tie$index"]
  }
  set tied 0
  set clock [nearest_clock $registers $site_x $site_y]
  set slot 0
  set offset {0.0 0.0 0.0}

  foreach {kind name count} $plan::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 940 "spare cells: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      set row [expr {$slot % 3}]
      set x [expr {$site_x + [lindex $offset $row]}]
      set y [expr {$site_y + ($row - 1) * $row_pitch}]
      lset offset $row [expr {[lindex $offset $row] + [plan::um [$master getWidth]] + 0.054}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr slot

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tielo" && $pin eq "L"} {
          $iterm connect [lindex $tie_nets $index]
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $enable
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$kind eq "flop" && $pin eq "SI"} {
          continue
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets [expr {$tied % 2}]]
          incr tied
        }
      }

      if {$kind ne "flop"} {
        lappend held $inst
      }
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts $report [format "%-8s %-22s %8.2f %8.2f  %s" $prefix $region $site_x $site_y [$clock getName]]
  incr cluster
}
close $report
puts "Spare cells: $cluster clusters placed"

# Supplies first, since global_connect skips a cell that may not be touched.
# The tree builder stops on such a flop, so only the gates and ties are held
# against repair.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

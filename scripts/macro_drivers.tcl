# ============================================================================
# macro_drivers.tcl : a macro's clock arrival and its driving registers
# ============================================================================
# Sourced by routed_timing.tcl and macro_lead_probe.tcl in a routed session.
#
# Returns the macro's clock arrival, its driving registers as {arrival name}
# pairs sorted by clock arrival, and the worst hold at its inputs. The
# registers are found by the timer's fan-in of the macro's inputs; early
# arrivals come from the fast corner.
proc macro_drivers {name} {
  set clock [get_property [get_pins $name/clk] arrival_min_rise]
  set inputs [lmap pin [get_pins $name/*] {
    expr {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk" ? $pin : [continue]}}]
  set regs {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {$db_inst eq "NULL"} {
      continue
    }
    set master [$db_inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend regs [list [get_property [get_pins [get_full_name $cell]/CLK] arrival_min_rise] [get_full_name $cell]]
    }
  }
  set hold [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  return [list $clock [lsort -real -index 0 $regs] $hold]
}

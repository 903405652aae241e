# ============================================================================
# check_constraints.tcl : one mode's SDC read on a placed database
# ============================================================================
# LIBS, ODB, SDC and OUT come from the environment. The timer's complaints
# (unconstrained endpoints, unclocked registers, loops) are written to OUT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode the gated registers would look unclocked. Hold the scan flops'
# SE pins instead of the port, which the sign-off timer treats alike.
if {[info exists ::rce_mode] && $::rce_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set_case_analysis 1 [get_pins "[$inst getName]/SE"]
    }
  }
}

set out [open $::env(OUT) w]
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set kind [lindex $error 0]
  foreach object [lrange $error 1 end] {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }

    # A path that only a set_max_delay bounds still has a slack.
    if {[string match *unconstrained* $kind]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin ne "" && [get_property $pin slack_max] < 1e29} {
        continue
      }
    }
    puts $out "$kind\t$name"
  }
}
close $out

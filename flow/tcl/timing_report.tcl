# ============================================================================
# timing_report.tcl : slack, worst paths and threshold mix by corner
# ============================================================================

proc timing_report {file} {
  set out [open $file w]

  # Summary
  foreach corner {slow fast} {
    set line [format "%-5s worst setup %8.1f ps  tns %10.1f ps  worst hold %8.1f ps  tns %10.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $out $line
    puts "Timing $line"
  }

  # Unconstrained endpoints. The flow leaves scan_en free and untimed, so the
  # scan enables are counted apart, and a path that only a set_max_delay
  # bounds still has a slack.
  set enables 0
  set others {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach object [lrange $error 1 end] {
      # After the tree the timer hands back some endpoints as plain names.
      if {[regexp {^_[0-9a-f]+_p_} $object]} {
        set name [get_full_name $object]
      } else {
        set name $object
      }
      set found [lindex [concat [get_pins -quiet $name] [get_ports -quiet $name]] 0]
      if {[string match */SE $name]} {
        incr enables
      } elseif {$found eq "" || [get_property $found slack_max] > 1e29} {
        lappend others $name
      }
    }
  }
  set line "unconstrained endpoints [llength $others] and $enables scan enables: [lrange $others 0 9]"
  puts $out $line
  puts "Timing $line"

  # Threshold mix
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  puts $out [format "instances %d  LVT %d  SLVT %d (%.1f%%)  RVT %d" $total [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}] [dict get $counts R]]
  close $out

  # Worst paths
  foreach {corner side} {slow max fast min} {
    set name [file rootname $file]_${corner}_$side.rpt
    report_checks -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $name
    report_checks -path_delay $side -corner $corner -group_path_count 200 -endpoint_path_count 1 \
      -format end >> $name
  }
}

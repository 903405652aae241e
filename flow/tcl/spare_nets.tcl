# ============================================================================
# spare_nets.tcl : tie nets and loads of spare cells
# ============================================================================

# Whether a tie cell drives the net
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Input pins and ports on the net
proc loads {net} {
  set count 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr count [$iterm isInputSignal]
    }
    incr count [llength [$net getBTerms]]
  }
  return $count
}

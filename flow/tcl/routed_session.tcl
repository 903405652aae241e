# ============================================================================
# routed_session.tcl : both corners of a routed database
# ============================================================================
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One reading of the SPEF serves only the first corner. Without SPEF the
# placement gives estimated parasitics.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

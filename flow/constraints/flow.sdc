# ============================================================================
# flow.sdc : implementation constraints, functional with scan_en free
# ============================================================================
set ::rce_mode func

# scan_en is left free so that repair sees the shift paths as well as the
# functional ones. The sign-off modes hold it by case analysis.
source flow/constraints/clocks.tcl
source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl

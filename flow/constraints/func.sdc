# ============================================================================
# func.sdc : functional mode of LEINE-RCE
# ============================================================================
set ::rce_mode func

source flow/constraints/clocks.tcl

# Functional mode runs with scan shifting off.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl

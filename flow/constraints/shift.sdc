# ============================================================================
# shift.sdc : scan shift mode of LEINE-RCE
# ============================================================================
set ::rce_mode shift

source flow/constraints/clocks.tcl

# Shift mode holds scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/ports.tcl
source flow/constraints/crossings.tcl

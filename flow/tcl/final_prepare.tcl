# ============================================================================
# final_prepare.tcl : M8 and M9 resistance for the final drop analysis
# ============================================================================
# The kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

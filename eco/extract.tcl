# ============================================================================
# extract.tcl : routed block parasitics on the revised extraction rules
# ============================================================================
# Run as: openroad -no_init -exit eco/extract.tcl with ODB, RCX_RULES and
# SPEF in the environment.
read_db $::env(ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# ============================================================================
# synth_memories.tcl : map register arrays before synthesis
# ============================================================================

# Arrays are mapped to flops before synthesis, because memory_dff would fold a
# read pointer into its read port and leave an unnamed copy of it (or a
# register of a table's output) that has no partner in the RTL. SYNTH_ARGS
# cannot carry -nordff, since hierarchical synthesis runs its first coarse
# pass without them.
yosys proc
yosys memory -nordff

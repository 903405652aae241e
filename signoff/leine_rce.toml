# ============================================================================
# leine_rce.toml : sign-off configuration of the flat block
# ============================================================================
include = "signoff/leine_rce.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/leine_rce/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/leine_rce/base/6_final.odb"
gds   = "build/flow/results/asap7/leine_rce/base/6_final.gds"

# Counter macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# Scan ports in functional mode, at the budgets of their edges
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Scan is inserted in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"


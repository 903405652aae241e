# ============================================================================
# leine_rce_meco.toml : sign-off of late change LC-1 by metal-only ECO
# ============================================================================
# The block is the kit-revision ECO block with spare cells connected to give
# the version 0x0101 intake. Its base layers, clock tree, ports and pins are
# those of the ECO block. Entries below the corners repeat those of the
# frozen block's configuration, because an included file cannot be
# overridden.
include  = "signoff/leine_rce.limits.toml"
design   = "eco/lc1/design.json"
patience = 4

[vars]
lc1  = "build/lc1/flow/results/asap7/leine_rce/base"
eco  = "build/flow/results/asap7/leine_rce/eco"
meco = "build/flow/results/asap7/leine_rce/meco"
kit  = "build/eco/kit"

# Equivalence proves the change against the resynthesised 0x0101 RTL.
[files]
synth = "$lc1/1_2_yosys.v"
odb   = "$meco/6_final.odb"
gds   = "$meco/6_final.gds"

# A metal-only change: the cells, their places and the clock tree are those
# of the ECO block.
[frozen]
start = "$eco/6_final.odb"
keep  = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# Revised extraction rules at every corner
[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns_revised.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns_revised.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns_revised.rules"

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

# Reset ports. In shift mode every scan flop takes SI, so neither port reaches
# a register there and shift needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous core reset, sampled by its own two-flop chain on clk and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1"]
modes  = ["func"]
reason = "asynchronous ring reset, sampled by its own two-flop chain on ring_clk and used as a synchronous reset"

# Handshake synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.command_request", "u_ring_node.u_core.command_acknowledge"]
to     = ["u_ring_node.u_core.u_sync_command.stage1", "u_ring_node.u_sync_command_ack.stage1"]
reason = "four-phase command handshake, request to clk and acknowledge to ring_clk through rce_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core.status_request", "u_ring_node.status_acknowledge"]
to     = ["u_ring_node.u_sync_status.stage1", "u_ring_node.u_core.u_sync_status_ack.stage1"]
reason = "four-phase status handshake, request to ring_clk and acknowledge to clk through rce_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_core.reset_notice", "u_ring_node.notice_echo"]
to     = ["u_ring_node.u_sync_notice.stage1", "u_ring_node.u_core.u_sync_echo.stage1"]
reason = "core reset notice to ring_clk and its echo back to clk, both level signals through rce_sync"

# Held handshake words
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command_enable_write", "u_ring_node.command_enable", "u_ring_node.command_clear",
          "u_ring_node.command_flush", "u_ring_node.command_error", "u_ring_node.sent_count"]
reason = "command word, loaded only while command_request is low and held until the acknowledge falls, taken on clk once u_sync_command shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_core.word_*"]
reason = "status word, sampled only while the status handshake is idle and held until the acknowledge falls, taken on ring_clk once u_sync_status shows the request"

# Reserved token bits
[[allow]]
what   = "unread_input"
names  = ["s_tok_tdata[21]", "s_tok_tdata[22]", "s_tok_tdata[23]", "s_tok_tdata[24]", "s_tok_tdata[25]",
          "s_tok_tdata[26]", "s_tok_tdata[27]", "s_tok_tdata[28]", "s_tok_tdata[29]", "s_tok_tdata[30]",
          "s_tok_tdata[31]", "s_tok_tdata[32]", "s_tok_tdata[33]", "s_tok_tdata[34]", "s_tok_tdata[35]",
          "s_tok_tdata[36]", "s_tok_tdata[37]", "s_tok_tdata[38]", "s_tok_tdata[39]", "s_tok_tdata[40]",
          "s_tok_tdata[41]", "s_tok_tdata[42]", "s_tok_tdata[43]", "s_tok_tdata[44]", "s_tok_tdata[45]",
          "s_tok_tdata[46]", "s_tok_tdata[47]", "s_tok_tdata[48]", "s_tok_tdata[49]", "s_tok_tdata[50]",
          "s_tok_tdata[51]", "s_tok_tdata[52]", "s_tok_tdata[53]", "s_tok_tdata[54]", "s_tok_tdata[55]",
          "s_tok_tdata[56]", "s_tok_tdata[57]", "s_tok_tdata[58]", "s_tok_tdata[59]", "s_tok_tdata[60]",
          "s_tok_tdata[61]", "s_tok_tdata[62]"]
reason = "token bits 62 to 21 are reserved and ignored by the intake"

# ============================================================================
# congestion.tcl : global routing overflow of the placed block
# ============================================================================
# Routes the placed database in a throw-away session with the flow's layers
# and the kit's adjustment, and reports the overflow per layer.

read_db $::env(ODB)

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)

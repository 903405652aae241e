# ============================================================================
# back_end.mk : ORFS settings from the clock tree to the layout
# ============================================================================
# The stages up to placement read config.mk alone, so that a change here
# leaves their results standing.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_SDC = $(FLOW_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/tcl/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/tcl/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Repair after the tree and at global route
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/tcl/grt_finish.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/tcl/final_prepare.tcl

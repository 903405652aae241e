# ============================================================================
# config.mk : ORFS settings of the LEINE-RCE block
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON  ?= $(PROJECT_DIR)/design.json

export PROJECT_DIR
export DESIGN_NAME     = leine_rce
export DESIGN_NICKNAME = leine_rce
export PLATFORM        = asap7

export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/scripts/stage_stamp.py rtl $(DESIGN_JSON))
export SDC_FILE       = $(FLOW_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT gives flops and tree buffers, SLVT is for repair only. RVT is loaded
# only for the port driver that the SDC names, and DONT_USE_CELLS in the top
# Makefile keeps it out of mapping and repair.
export ASAP7_USE_VT = LVT SLVT RVT

MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIB)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SYNTH_REPEATABLE_BUILD  = 1
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/tcl/synth_memories.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core size is derived from the synthesized area by PRE_FLOORPLAN_TCL.
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT      = 1.6
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/tcl/floorplan_size.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/tcl/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/tcl/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/tcl/macros.tcl
export PDN_TCL               = $(FLOW_DIR)/tcl/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/tcl/pdn_finish.tcl

# Rows stop 0.5 um from a macro, so a 16 um channel keeps 15 um rows that
# still receive taps.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells fill only a fifth of the free core. At 0.55 the spine's 10 um
# tiles reached 79% and detailed routing took three hours, so the placer
# spreads them into the channels and the spine's ends.
export PLACE_DENSITY         = 0.42
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tcl/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/tcl/place_repair.tcl

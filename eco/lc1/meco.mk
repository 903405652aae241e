# ============================================================================
# meco.mk : metal-only ECO of late change LC-1 and its sign-off
# ============================================================================
# The ECO connects spare cells of the routed kit-revision block by the edit
# list. Its result is a flow variant of its own, whose final report extracts
# it on the revised rules and layer RC and whose GDS the flow writes.
MECO         := $(BUILD)/results/asap7/leine_rce/meco
MECO_REPORTS := $(BUILD)/reports/asap7/leine_rce/meco
MECO_EDITS   := eco/lc1/edits.txt
MECO_INPUTS   = $(COMMON_INPUTS) $(STAMPS)/eco.sha $(KIT_VIEWS) $(MECO_EDITS) eco/lc1/meco.tcl eco/lc1/meco.mk flow/tcl/spare_nets.tcl \
	flow/back_end.mk flow/tcl/routed_eco.tcl flow/tcl/final_prepare.tcl

.PHONY: meco meco-signoff meco-signoff-run meco-worst-paths meco-routed-timing meco-own-checks handoff-meco \
	meco-changes scan-meco floorplan-meco spare-meco banned-meco

meco: private DESIGN_CONFIG = flow/back_end.mk
meco: eco
	@$(STAMP) check $(STAMPS)/meco.sha --output $(MECO)/6_final.gds --value "$(DONT_USE) $(NUM_CORES) $(TOOLS)" \
	  $(MECO_INPUTS) || { \
	  rm -f $(STAMPS)/meco.sha && rm -rf $(MECO) $(MECO_REPORTS) && mkdir -p $(MECO) $(MECO_REPORTS) && \
	  cp $(ECO)/6_final.odb $(MECO)/5_6_eco.odb && cp $(ECO)/6_1_fill.sdc $(MECO)/6_1_fill.sdc && \
	  ODB=$(MECO)/5_6_eco.odb EDITS=$(MECO_EDITS) REPORTS=$(MECO_REPORTS) PROJECT_DIR=$(CURDIR) \
	    OUTPUT=$(MECO)/6_1_fill.odb $(OPENROAD) eco/lc1/meco.tcl 2>&1 | tee $(MECO_REPORTS)/5_6_meco.log && \
	  $(ORFS) FLOW_VARIANT=meco DONT_USE_CELLS="$(DONT_USE)" RCX_RULES=$(ECO_RCX) LAYER_PARASITICS_FILE=$(ECO_RC) \
	    do-6_report do-gds && \
	  $(STAMP) write $(STAMPS)/meco.sha --value "$(DONT_USE) $(NUM_CORES) $(TOOLS)" $(MECO_INPUTS); }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The resynthesised 0x0101 netlist is the reference of the equivalence check.
MECO_SIGNOFF     := signoff/leine_rce_meco.toml
MECO_SIGNOFF_OUT ?= build/signoff/leine_rce_meco
HANDOFF_MECO     := $(HANDOFF)/leine_rce_meco

meco-signoff: meco
	python3 scripts/ci_steps.py meco-signoff-run meco-worst-paths meco-routed-timing meco-own-checks handoff-meco \
	  meco-changes

meco-signoff-run: meco lc1-synth
	@mkdir -p $(dir $(MECO_SIGNOFF_OUT))
	signoff run $(MECO_SIGNOFF) --out $(MECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(MECO_SIGNOFF_OUT).log

meco-worst-paths:
	python3 scripts/worst_paths.py $(MECO_SIGNOFF_OUT)/timing > $(MECO_SIGNOFF_OUT)_worst_paths.txt
	grep "^==" $(MECO_SIGNOFF_OUT)_worst_paths.txt

meco-routed-timing: meco
	ODB=$(MECO)/6_final.odb SDC=$(MECO)/6_1_fill.sdc SPEF=$(MECO)/6_final.spef \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_BASE=$(MECO_REPORTS)/6_routed \
	  $(OPENROAD) scripts/routed_timing.tcl 2>&1 | tee $(MECO_REPORTS)/6_routed_timing.log | grep "^Timing\|^Clocks"

meco-own-checks: meco
	python3 scripts/ci_steps.py banned-meco scan-meco floorplan-meco spare-meco

banned-meco: $(KIT)/banned.txt meco
	$(BANNED_CHECK) --netlist $(MECO)/6_final.v 2>&1 | tee $(BUILD_ECO)/banned_check_meco.log

scan-meco: meco
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=meco SCAN_ODB=$(MECO)/6_final.odb

floorplan-meco: private FINAL_ODB = $(MECO)/6_final.odb
floorplan-meco: meco
	@mkdir -p $(OWN_CHECKS)
	$(FLOORPLAN_CHECK_FINAL) 2>&1 | tee $(OWN_CHECKS)/check_floorplan_meco.log

spare-meco: meco
	$(MAKE) --no-print-directory spare-report SPARE_STAGE=meco SPARE_ODB=$(MECO)/6_final.odb

handoff-meco: meco
	$(call handoff_views,$(MECO),$(HANDOFF_MECO))

# Spares taken, cells changed and wire by layer against the kit-revision block
meco-changes: meco
	BEFORE=$(ECO)/6_final.odb AFTER=$(MECO)/6_final.odb NETS=$(MECO_REPORTS)/meco_nets.txt OUT=runs/meco_changes.txt \
	  $(OPENROAD) eco/lc1/meco_changes.tcl

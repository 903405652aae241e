# ============================================================================
# eco.mk : PDK revision views, ECO stage and its sign-off
# ============================================================================
# The kit views and the banned-cell check depend on no flow stage.

BUILD_ECO := build/eco
KIT       := $(BUILD_ECO)/kit
KIT_VIEWS := $(KIT)/banned.txt $(KIT)/setRC_revised.tcl $(KIT)/rcx_patterns_revised.rules
KIT_INPUTS = eco/kit_revision.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/*_SLVT_*.lib*)
KIT_REVISION = python3 eco/kit_revision.py

.PHONY: kit-revision kit-revision-fault banned-check banned-check-fault eco eco-changes frozen-revised-signoff \
	eco-signoff

# ----------------------------------------------------------------------------
# Revised views
# ----------------------------------------------------------------------------
# The old views are removed first, so that a failed run leaves none behind.
kit-revision: $(KIT_VIEWS)

$(KIT_VIEWS) &: $(KIT_INPUTS)
	rm -f $(KIT_VIEWS)
	mkdir -p $(KIT)
	$(KIT_REVISION) --platform $(PLATFORM_DIR) --out $(KIT) 2>&1 | tee $(BUILD_ECO)/kit_revision.log

# Each damaged platform copy must stop the script with its own message.
# Liberty is linked, not copied, since both faults stop the script before it.
KIT_FAULT  := $(BUILD_ECO)/kit-fault
KIT_FAULTS := setrc:"expected one capacitance entry for M5" rules:"Metal 6 has no capacitance rows"

kit-revision-fault:
	rm -rf $(KIT_FAULT)
	mkdir -p $(KIT_FAULT)/setrc $(KIT_FAULT)/rules
	grep -v -- '-layer M5 ' $(PLATFORM_DIR)/setRC.tcl > $(KIT_FAULT)/setrc/setRC.tcl
	cp $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_FAULT)/setrc/
	cp $(PLATFORM_DIR)/setRC.tcl $(KIT_FAULT)/rules/
	awk '/^Metal /{skip = ($$2 == 6)} /^END DensityModel/{skip = 0} !skip' $(PLATFORM_DIR)/rcx_patterns.rules \
	  > $(KIT_FAULT)/rules/rcx_patterns.rules
	ln -s $(PLATFORM_DIR)/lib $(KIT_FAULT)/setrc/lib
	ln -s $(PLATFORM_DIR)/lib $(KIT_FAULT)/rules/lib
	@for pair in $(KIT_FAULTS); do \
	  fault=$${pair%%:*}; message=$${pair#*:}; log=$(KIT_FAULT)/$$fault.log; \
	  if $(KIT_REVISION) --platform $(KIT_FAULT)/$$fault --out $(KIT_FAULT)/$$fault-out > $$log 2>&1; then \
	    echo "fault $$fault: the script passed"; exit 1; \
	  fi; \
	  grep -q "FAIL.*$$message" $$log || { echo "fault $$fault: no failure naming '$$message'"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 'FAIL' $$log)"; \
	done

# ----------------------------------------------------------------------------
# Banned cells in a netlist
# ----------------------------------------------------------------------------
NETLIST ?= $(BUILD)/results/asap7/leine_rce/eco/6_final.v
BANNED_CHECK = python3 scripts/check_banned.py --banned $(KIT)/banned.txt

banned-check: $(KIT)/banned.txt
	$(BANNED_CHECK) --netlist $(NETLIST) 2>&1 | tee $(BUILD_ECO)/banned_check.log

# One instance takes its banned SLVT twin, so the copy must show exactly one
# banned instance more than the netlist itself, and name it.
BANNED_FAULT := $(BUILD_ECO)/banned-fault

banned-check-fault: $(KIT)/banned.txt
	rm -rf $(BANNED_FAULT)
	mkdir -p $(BANNED_FAULT)
	awk 'FNR == NR { if ($$0 !~ /^#/) banned[$$1] = 1; next } \
	  !done && $$1 ~ /_ASAP7_75t_(L|R)$$/ { twin = $$1; sub(/_ASAP7_75t_(L|R)$$/, "_ASAP7_75t_SL", twin); \
	    if (twin in banned) { print $$2 > "$(BANNED_FAULT)/instance.txt"; sub($$1, twin); done = 1 } } \
	  { print }' $(KIT)/banned.txt $(NETLIST) > $(BANNED_FAULT)/netlist.v
	@test -s $(BANNED_FAULT)/instance.txt || { echo "banned-check-fault: no cell with a banned twin in $(NETLIST)"; exit 1; }
	@$(BANNED_CHECK) --netlist $(NETLIST) > $(BANNED_FAULT)/original.log 2>&1; \
	  grep -Eq '^(PASS|FAIL) banned cells: [0-9]+ of' $(BANNED_FAULT)/original.log || { \
	    echo "banned-check-fault: the check did not run on $(NETLIST)"; cat $(BANNED_FAULT)/original.log; exit 1; }; \
	  before=$$(sed -nE 's/^(PASS|FAIL) banned cells: ([0-9]+) of.*/\2/p' $(BANNED_FAULT)/original.log); \
	  if $(BANNED_CHECK) --netlist $(BANNED_FAULT)/netlist.v > $(BANNED_FAULT)/fault.log 2>&1; then \
	    echo "banned-check-fault: the check passed a netlist with a banned cell"; exit 1; fi; \
	  after=$$(sed -nE 's/^FAIL banned cells: ([0-9]+) of.*/\1/p' $(BANNED_FAULT)/fault.log); \
	  test "$$after" = "$$((before + 1))" || { echo "banned-check-fault: $$before banned before, '$$after' after"; exit 1; }; \
	  grep -qF -- "$$(cat $(BANNED_FAULT)/instance.txt)" $(BANNED_FAULT)/fault.log || { \
	    echo "banned-check-fault: the renamed instance is not listed"; exit 1; }; \
	  echo "banned-check-fault: $$(cat $(BANNED_FAULT)/instance.txt) found; $$(tail -n 1 $(BANNED_FAULT)/fault.log)"

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The ECO edits a copy of the repaired block, which is first extracted on the
# revised rules. Its result is a flow variant of its own, whose final report
# extracts it on the revised rules and layer RC and whose GDS the flow writes.
ECO         := $(BUILD)/results/asap7/leine_rce/eco
ECO_REPORTS := $(BUILD)/reports/asap7/leine_rce/eco
ECO_INPUTS  := $(COMMON_INPUTS) $(STAMPS)/repair.sha $(KIT_VIEWS) eco/eco.mk eco/eco.tcl eco/extract.tcl \
	flow/back_end.mk flow/tcl/routed_eco.tcl flow/tcl/vt_swap.tcl flow/tcl/routed_session.tcl \
	flow/tcl/timing_report.tcl flow/tcl/final_prepare.tcl
ECO_RCX     := $(abspath $(KIT)/rcx_patterns_revised.rules)
ECO_RC      := $(abspath $(KIT)/setRC_revised.tcl)

eco: private DESIGN_CONFIG = flow/back_end.mk
eco: repair kit-revision
	@$(STAMP) check $(STAMPS)/eco.sha --output $(ECO)/6_final.gds --value "$(DONT_USE) $(NUM_CORES) $(TOOLS)" \
	  $(ECO_INPUTS) || { \
	  rm -f $(STAMPS)/eco.sha && rm -rf $(ECO) $(ECO_REPORTS) && mkdir -p $(ECO) $(ECO_REPORTS) && \
	  cp $(REPAIR)/6_final.odb $(ECO)/5_5_frozen.odb && cp $(REPAIR)/6_1_fill.sdc $(ECO)/6_1_fill.sdc && \
	  ODB=$(ECO)/5_5_frozen.odb RCX_RULES=$(ECO_RCX) SPEF=$(ECO)/5_5_frozen.spef \
	    $(OPENROAD) eco/extract.tcl 2>&1 | tee $(ECO_REPORTS)/5_5_extract.log && \
	  ODB=$(ECO)/5_5_frozen.odb SDC=$(ECO)/6_1_fill.sdc SPEF=$(ECO)/5_5_frozen.spef \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" KIT=$(KIT) DONT_USE="$(DONT_USE)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) REPORTS=$(ECO_REPORTS) OUTPUT=$(ECO)/6_1_fill.odb \
	    $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_REPORTS)/5_5_eco.log && \
	  $(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(DONT_USE)" RCX_RULES=$(ECO_RCX) LAYER_PARASITICS_FILE=$(ECO_RC) \
	    do-6_report do-gds && \
	  $(STAMP) write $(STAMPS)/eco.sha --value "$(DONT_USE) $(NUM_CORES) $(TOOLS)" $(ECO_INPUTS); }

# Swapped, resized, added and removed instances against the frozen block
eco-changes: eco
	python3 eco/eco_changes.py --frozen $(REPAIR)/6_final.v --eco $(ECO)/6_final.v --out runs/eco_changes.txt

# ----------------------------------------------------------------------------
# Sign-off on the revised kit
# ----------------------------------------------------------------------------
# The frozen block on the original PDK is the run of signoff-run. The frozen
# block on the revised PDK takes the ECO configuration with the repaired
# block in place of the ECO block, for its timing alone. That run gives the
# figures before the ECO, and its verdict is expected to fail, so the step
# fails only when the command gives no verdict or no report.
ECO_SIGNOFF := signoff/leine_rce_eco.toml
FROZEN_REVISED := build/signoff/frozen-revised

frozen-revised-signoff: repair kit-revision
	@mkdir -p build/signoff
	signoff run $(ECO_SIGNOFF) -D eco=$(REPAIR) --only timing --out $(FROZEN_REVISED) 2>&1 | tee $(FROZEN_REVISED).log; \
	  tail -n 1 $(FROZEN_REVISED).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL) ' && test -s $(FROZEN_REVISED)/report.json

# The own scripts run whatever the verdict of the sign-off command.
ECO_SIGNOFF_OUT ?= build/signoff/leine_rce_eco

eco-signoff: eco
	python3 scripts/ci_steps.py eco-signoff-run eco-routed-timing eco-own-checks

.PHONY: eco-signoff-run eco-routed-timing eco-own-checks eco-slack

eco-signoff-run: eco
	@mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_SIGNOFF_OUT).log

eco-routed-timing: eco
	ODB=$(ECO)/6_final.odb SDC=$(ECO)/6_1_fill.sdc SPEF=$(ECO)/6_final.spef \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_BASE=$(ECO_REPORTS)/6_routed \
	  $(OPENROAD) scripts/routed_timing.tcl 2>&1 | tee $(ECO_REPORTS)/6_routed_timing.log | grep "^Timing\|^Clocks"

eco-own-checks: eco
	python3 scripts/ci_steps.py banned-check scan-eco floorplan-eco spare-eco

# Worst slack of the three cases: the frozen block on the original PDK, the
# frozen block on the revised PDK, and the ECO block
eco-slack:
	python3 eco/slack_table.py "frozen, original PDK=$(SIGNOFF_OUT)" "frozen, revised PDK=$(FROZEN_REVISED)" \
	  "ECO block, revised PDK=$(ECO_SIGNOFF_OUT)" --out runs/eco_slack.txt

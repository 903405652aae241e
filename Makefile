# ============================================================================
# Makefile : LEINE-RCE build targets
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DEFAULT_GOAL := all

.PHONY: all
all: flow

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------
# Each stage reruns only when the hash of its inputs changes, so results
# survive a fresh checkout. The thread count is pinned so that runs repeat.
NUM_CORES  ?= 8
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/flow
RESULTS    := $(BUILD)/results/asap7/leine_rce/base
REPORTS    := $(BUILD)/reports/asap7/leine_rce/base
STAMPS     := $(BUILD)/stamps
STAMP      := python3 scripts/stage_stamp.py
OPENROAD   := openroad -no_init -threads $(NUM_CORES) -exit

DESIGN_JSON ?= design.json
RTL := $(shell $(STAMP) rtl $(DESIGN_JSON))

# The platform sets DONT_USE_CELLS itself, so it is passed on the command line.
# DFFHQx4 has no scan twin, and synthesis maps to LVT only. Once the flops are
# swapped, repair may size the SDFH scan flops, though never to SLVT, which
# the kit revision bans for flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R *_ASAP7_75t_SL
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_SL ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Stages from the clock tree on read back_end.mk, which includes config.mk.
DESIGN_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(DESIGN_CONFIG) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

COMMON_INPUTS    := $(DESIGN_JSON) flow/config.mk flow/constraints scripts/stage_stamp.py
SYNTH_INPUTS     := $(COMMON_INPUTS) $(RTL) scripts/cell_count.py flow/tcl/synth_memories.tcl
FLOORPLAN_INPUTS := $(COMMON_INPUTS) $(STAMPS)/synth.sha flow/tcl/plan.tcl flow/tcl/floorplan_size.tcl \
	flow/tcl/pins.tcl flow/tcl/scan_swap.tcl flow/tcl/macros.tcl flow/tcl/pdn.tcl flow/tcl/pdn_finish.tcl
GPLACE_INPUTS    := $(COMMON_INPUTS) $(STAMPS)/floorplan.sha flow/tcl/spare_cells.tcl flow/tcl/scan_stitch.tcl \
	flow/tcl/plan.tcl
PLACE_INPUTS     := $(COMMON_INPUTS) $(STAMPS)/gplace.sha flow/tcl/place_repair.tcl flow/tcl/timing_report.tcl
CTS_INPUTS       := $(COMMON_INPUTS) $(STAMPS)/place.sha flow/back_end.mk flow/tcl/plan.tcl flow/tcl/cts_prepare.tcl flow/tcl/sinks.tcl \
	flow/tcl/cts_finish.tcl flow/tcl/scan_reorder.tcl flow/tcl/clock_report.tcl flow/tcl/timing_report.tcl
GRT_INPUTS       := $(COMMON_INPUTS) $(STAMPS)/cts.sha flow/back_end.mk flow/tcl/grt_prepare.tcl flow/tcl/grt_finish.tcl flow/tcl/clock_report.tcl \
	flow/tcl/timing_report.tcl
ROUTE_INPUTS     := $(COMMON_INPUTS) $(STAMPS)/grt.sha flow/back_end.mk
FINAL_INPUTS     := $(COMMON_INPUTS) $(STAMPS)/route.sha flow/back_end.mk flow/tcl/final_prepare.tcl

.PHONY: flow synth floorplan gplace place cts grt route final repair ci-flow flow-checks check-fail-demo placed-image \
	layout-image clock-image routed-timing congestion clean-flow

flow: place placed-image congestion

# The tools' versions and a stage's own settings count among its inputs.
TOOLS = $(shell yosys -V; openroad -version)

# Run one stage unless its stamp matches: $(call stage,NAME,INPUTS,OUTPUT,DONT_USE,ORFS TARGETS)
define stage
mkdir -p "$$(readlink -m $(BUILD))"; \
$(STAMP) check $(STAMPS)/$(1).sha --output $(3) --value "$(4) $(5) $(NUM_CORES) $(TOOLS)" $(2) || { \
  rm -f $(STAMPS)/$(1).sha && \
  $(ORFS) DONT_USE_CELLS="$(4)" $(5) && \
  $(STAMP) write $(STAMPS)/$(1).sha --value "$(4) $(5) $(NUM_CORES) $(TOOLS)" $(2); }
endef

synth:
	@$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,$(SYNTH_DONT_USE),clean_synth do-yosys-canonicalize do-yosys do-1_synth)
	@python3 scripts/cell_count.py $(REPORTS)/synth_stat.txt > $(REPORTS)/synth_cells.txt

floorplan: synth
	@$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,$(DONT_USE),clean_floorplan do-floorplan)

gplace: floorplan
	@$(call stage,gplace,$(GPLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,$(DONT_USE),clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gplace
	@$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,$(DONT_USE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: private DESIGN_CONFIG = flow/back_end.mk
cts: place
	@$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,$(DONT_USE),clean_cts do-cts)

grt: private DESIGN_CONFIG = flow/back_end.mk
grt: cts
	@$(call stage,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,$(DONT_USE),do-5_1_grt)

# Detailed routing is most of the run and has the machine to itself, so it
# takes 12 threads, pinned like every other stage's count.
route: private DESIGN_CONFIG = flow/back_end.mk
route: private NUM_CORES = 12
route: grt
	@$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,$(DONT_USE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: private DESIGN_CONFIG = flow/back_end.mk
final: route
	@$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,$(DONT_USE),do-final do-gds)

# Hold repair on the routed block, an ECO on the routed database. Its result
# is a flow variant of its own, whose final report and GDS the flow writes.
REPAIR         := $(BUILD)/results/asap7/leine_rce/repair
REPAIR_REPORTS := $(BUILD)/reports/asap7/leine_rce/repair
REPAIR_INPUTS  := $(COMMON_INPUTS) $(STAMPS)/final.sha flow/back_end.mk flow/tcl/route_repair.tcl flow/tcl/vt_swap.tcl \
	flow/tcl/routed_eco.tcl flow/tcl/routed_session.tcl flow/tcl/timing_report.tcl flow/tcl/final_prepare.tcl \
	scripts/macro_drivers.tcl flow/tcl/clock_split.tcl flow/tcl/sinks.tcl scripts/clock_slew.tcl
PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# Clock pin slew at TT above which a routed leaf net has its far sinks split
# off (flow/tcl/clock_split.tcl). The kit revision added 2.8 ps to the worst
# leaf in run R22 and 2.3 ps in run R24, so a leaf under 55 ps stays under the
# 60 ps limit on the revised kit. At 50 ps, run R24 split a leaf of 50.3 ps,
# whose 18 far sinks, 25 um from the new buffer beside the leaf buffer, then
# read 57.7 ps, and 60.1 ps on the revised kit. Every clock net must be under
# the guard after the split, or the stage stops.
CLOCK_SLEW_GUARD := 55

repair: private DESIGN_CONFIG = flow/back_end.mk
repair: final
	@$(STAMP) check $(STAMPS)/repair.sha --output $(REPAIR)/6_final.gds --value "$(DONT_USE) $(CLOCK_SLEW_GUARD) $(NUM_CORES) $(TOOLS)" \
	  $(REPAIR_INPUTS) || { \
	  rm -f $(STAMPS)/repair.sha && rm -rf $(REPAIR) $(REPAIR_REPORTS) && mkdir -p $(REPAIR) $(REPAIR_REPORTS)/clock_split && \
	  ODB=$(RESULTS)/6_final.odb SDC=$(RESULTS)/6_final.sdc SPEF=$(RESULTS)/6_final.spef LIMIT=$(CLOCK_SLEW_GUARD) \
	    OUT=$(REPAIR_REPORTS)/5_4_clock_slew_tt.rpt PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	    $(OPENROAD) scripts/clock_slew.tcl 2>&1 | tee $(REPAIR_REPORTS)/5_4_clock_slew.log && \
	  ODB=$(RESULTS)/6_final.odb SDC=$(RESULTS)/6_final.sdc SPEF=$(RESULTS)/6_final.spef \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" NETS=$(REPAIR_REPORTS)/5_4_clock_slew_tt.rpt \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUTPUT=$(REPAIR)/5_4_clock.odb SPEF_OUT=$(REPAIR)/5_4_clock.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) REPORTS=$(REPAIR_REPORTS)/clock_split \
	    $(OPENROAD) flow/tcl/clock_split.tcl 2>&1 | tee $(REPAIR_REPORTS)/5_4_clock_split.log && \
	  ODB=$(REPAIR)/5_4_clock.odb SDC=$(RESULTS)/6_final.sdc SPEF=$(REPAIR)/5_4_clock.spef LIMIT=$(CLOCK_SLEW_GUARD) \
	    OUT=$(REPAIR_REPORTS)/5_4_clock_slew_split.rpt PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	    $(OPENROAD) scripts/clock_slew.tcl 2>&1 | tee $(REPAIR_REPORTS)/5_4_clock_slew_split.log && \
	  { grep -q "over $(CLOCK_SLEW_GUARD) ps: 0 on 0 nets" $(REPAIR_REPORTS)/5_4_clock_slew_split.rpt || { \
	    echo "repair: clock nets over $(CLOCK_SLEW_GUARD) ps at TT after the split"; exit 1; }; } && \
	  ODB=$(REPAIR)/5_4_clock.odb SDC=$(RESULTS)/6_final.sdc SPEF=$(REPAIR)/5_4_clock.spef \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) REPORTS=$(REPAIR_REPORTS) OUTPUT=$(REPAIR)/6_1_fill.odb \
	    $(OPENROAD) flow/tcl/route_repair.tcl 2>&1 | tee $(REPAIR_REPORTS)/5_4_repair.log && \
	  cp $(RESULTS)/6_final.sdc $(REPAIR)/6_1_fill.sdc && \
	  $(ORFS) FLOW_VARIANT=repair DONT_USE_CELLS="$(DONT_USE)" do-6_report do-gds && \
	  $(STAMP) write $(STAMPS)/repair.sha --value "$(DONT_USE) $(CLOCK_SLEW_GUARD) $(NUM_CORES) $(TOOLS)" $(REPAIR_INPUTS); }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECKS    := $(BUILD)/checks
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
SLOW_LIBS  = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
FLOORPLAN_CHECK = ODB=$(CHECK_ODB) GLOBAL=$(if $(findstring 3_3_place_gp,$(CHECK_ODB)),1,0) SYNTH_CELLS=$(REPORTS)/synth_cells.txt FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

FINAL_ODB = $(REPAIR)/6_final.odb
FLOORPLAN_CHECK_FINAL = ODB=$(FINAL_ODB) GLOBAL=0 SYNTH_CELLS=$(REPORTS)/synth_cells.txt FLOW_CONFIG=flow/config.mk \
	$(OPENROAD) scripts/check_floorplan.tcl

flow-checks:
	@mkdir -p $(CHECKS)
	python3 scripts/check_constraints.py --odb $(CHECK_ODB) --libs "$(SLOW_LIBS)" --threads $(NUM_CORES) \
	  --folder $(CHECKS) flow/constraints/func.sdc flow/constraints/shift.sdc
	$(FLOORPLAN_CHECK) 2>&1 | tee $(CHECKS)/check_floorplan.log

# signoff exits 1 on FAIL, and only PASS or PARTIAL may end its report.
ci-flow: gplace
	$(MAKE) --no-print-directory flow-checks
	signoff run signoff/leine_rce.toml --early $(CHECK_ODB) --out $(BUILD)/signoff-early 2>&1 | tee $(CHECKS)/signoff_early.log
	@tail -n 1 $(CHECKS)/signoff_early.log | grep -Eq '^SIGNOFF (PASS|PARTIAL)' || { echo "ci-flow: signoff --early gave no PASS or PARTIAL"; exit 1; }

# Each fault put into a copy of the placed design must make its own rule fail.
FAULTS := macro:channels track:tracks orient:orientation pin:pins layer:layers blockage:keepouts m7:m7 \
	strap:m7 chain:scan slvt:slvt supply:supply util:outline ratio:outline

check-fail-demo:
	@mkdir -p $(CHECKS)
	@for pair in $(FAULTS); do \
	  fault=$${pair%%:*}; rule=$${pair#*:}; log=$(CHECKS)/fault_$$fault.log; \
	  if BREAK=$$fault $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	    echo "fault $$fault: the check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault $$fault: no failure of rule $$rule"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$rule:" $$log)"; \
	done
	@printf 'source flow/constraints/func.sdc\nset_false_path -to [get_ports m_byt_tdata_typo]\n' > $(CHECKS)/typo.sdc
	@printf 'set ::rce_mode func\nsource flow/constraints/clocks.tcl\n' > $(CHECKS)/bare.sdc
	@for pair in "typo:not found" "bare:constrained in no mode"; do \
	  fault=$${pair%%:*}; rule=$${pair#*:}; log=$(CHECKS)/fault_$$fault.log; \
	  if python3 scripts/check_constraints.py --odb $(CHECK_ODB) --libs "$(SLOW_LIBS)" --threads $(NUM_CORES) \
	    --folder $(CHECKS)/$$fault $(CHECKS)/$$fault.sdc > $$log 2>&1; then \
	    echo "fault $$fault: the check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL.*$$rule" $$log || { echo "fault $$fault: no failure naming '$$rule'"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL.*$$rule" $$log)"; \
	done

LEFS = $(shell $(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')

placed-image: place
	rm -f $(REPORTS)/placed.png
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def' | $(OPENROAD) > /dev/null
	DEF=$(RESULTS)/3_place.def IMAGE=$(REPORTS)/placed.png LEFS="$(LEFS)" \
	  klayout -b -r scripts/placed_image.py 2>&1 | grep -v "No mapping" || true
	@test -s $(REPORTS)/placed.png && echo "placed image: $(REPORTS)/placed.png"

FAST_LIBS = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

# Timing of the routed block on its extracted parasitics, every corner
routed-timing: repair
	ODB=$(REPAIR)/6_final.odb SDC=$(REPAIR)/6_1_fill.sdc SPEF=$(REPAIR)/6_final.spef \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_BASE=$(REPAIR_REPORTS)/6_routed \
	  $(OPENROAD) scripts/routed_timing.tcl 2>&1 | tee $(REPAIR_REPORTS)/6_routed_timing.log | grep "^Timing\|^Clocks"
	python3 scripts/clock_layers.py $(REPAIR)/6_final.def | tee $(REPAIR_REPORTS)/6_clock_layers.rpt

# A probe, not a repair: the leaf buffers whose RVT twins would give every
# macro clock its lead over the driving registers, tried in one session on
# the repaired block, with the worst hold and setup before and after.
macro-lead-probe: repair
	ODB=$(REPAIR)/6_final.odb SDC=$(REPAIR)/6_1_fill.sdc SPEF=$(REPAIR)/6_final.spef \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/macro_lead_probe.tcl 2>&1 | tee $(REPAIR_REPORTS)/6_macro_lead_probe.log | grep "^Probe"

# Hold slack lost from the global-route estimate to the routed parasitics, by
# clock skew at global route. The global route is run again for its estimate.
DRIFT := $(BUILD)/drift
DRIFT_RUN = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) \
	$(OPENROAD) scripts/hold_drift.tcl

.PHONY: hold-drift

hold-drift: final
	mkdir -p $(DRIFT)
	ODB=$(RESULTS)/5_1_grt.odb SDC=$(RESULTS)/5_1_grt.sdc OUT=$(DRIFT)/grt.txt $(DRIFT_RUN) > $(DRIFT)/grt.log 2>&1
	ODB=$(RESULTS)/6_final.odb SDC=$(RESULTS)/6_final.sdc SPEF=$(RESULTS)/6_final.spef OUT=$(DRIFT)/routed.txt \
	  $(DRIFT_RUN) > $(DRIFT)/routed.log 2>&1
	python3 scripts/hold_drift.py $(DRIFT)/grt.txt $(DRIFT)/routed.txt | tee $(DRIFT)/hold_drift.txt

# Each endpoint that misses hold on the repaired block, traced through the
# clock tree and global-route estimates
.PHONY: hold-trace

hold-trace: hold-drift repair
	ESTIMATE=placement ODB=$(RESULTS)/4_cts.odb SDC=$(RESULTS)/4_cts.sdc OUT=$(DRIFT)/cts.txt $(DRIFT_RUN) > $(DRIFT)/cts.log 2>&1
	ODB=$(REPAIR)/6_final.odb SDC=$(REPAIR)/6_1_fill.sdc SPEF=$(REPAIR)/6_final.spef OUT=$(DRIFT)/repaired.txt \
	  $(DRIFT_RUN) > $(DRIFT)/repaired.log 2>&1
	python3 scripts/hold_drift.py --cts $(DRIFT)/cts.txt $(DRIFT)/grt.txt $(DRIFT)/repaired.txt | tee $(DRIFT)/hold_trace.txt

# Clock pin slew at TT by clock net, a report for finding the nets behind a
# clock slew miss: SLEW_STAGE=4_cts from placement, or the repaired block
# with its SPEF (the default)
SLEW_STAGE ?= repair
SLEW_LIMIT ?= 45
SLEW_ARGS = $(if $(filter repair,$(SLEW_STAGE)),ODB=$(REPAIR)/6_final.odb SDC=$(REPAIR)/6_1_fill.sdc SPEF=$(REPAIR)/6_final.spef \
	OUT=$(REPAIR_REPORTS)/clock_slew_tt.rpt,ODB=$(RESULTS)/$(SLEW_STAGE).odb SDC=flow/constraints/flow.sdc OUT=$(REPORTS)/$(SLEW_STAGE)_clock_slew_tt.rpt)

.PHONY: clock-slew

clock-slew:
	$(SLEW_ARGS) LIMIT=$(SLEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) $(OPENROAD) scripts/clock_slew.tcl

# Picture of any stage's database, for example IMAGE_STAGE=4_cts
IMAGE_STAGE ?= 3_place

layout-image:
	rm -f $(REPORTS)/$(IMAGE_STAGE).png
	echo 'read_db $(RESULTS)/$(IMAGE_STAGE).odb; write_def $(RESULTS)/$(IMAGE_STAGE).def' | $(OPENROAD) > /dev/null
	DEF=$(RESULTS)/$(IMAGE_STAGE).def IMAGE=$(REPORTS)/$(IMAGE_STAGE).png LEFS="$(LEFS)" \
	  ROUTING=$(if $(filter 5_% 6_%,$(IMAGE_STAGE)),1,0) klayout -b -r scripts/placed_image.py 2>&1 | grep -v "No mapping" || true
	@test -s $(REPORTS)/$(IMAGE_STAGE).png && echo "layout image: $(REPORTS)/$(IMAGE_STAGE).png"

# Picture of the routed clock tree: clock nets, tree buffers and clock gates
CLOCK_IMAGE_ODB ?= $(REPAIR)/6_final.odb
CLOCK_IMAGE     ?= $(REPAIR_REPORTS)/clock_tree.png

clock-image:
	rm -f $(CLOCK_IMAGE)
	ODB=$(CLOCK_IMAGE_ODB) IMAGE=$(CLOCK_IMAGE) PROJECT_DIR=$(CURDIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/clock_image.tcl

# Picture of the spare clusters on the placed block
spare-image: place
	rm -f $(REPORTS)/spares.png
	ODB=$(RESULTS)/3_place.odb IMAGE=$(REPORTS)/spares.png DRAW=spare_image_draw.tcl PROJECT_DIR=$(CURDIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/clock_image.tcl

congestion: place
	ODB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/3_congestion.rpt \
	  $(OPENROAD) scripts/congestion.tcl 2>&1 | tee $(REPORTS)/3_congestion.log | grep -A14 "Final congestion report"

clean-flow:
	rm -rf "$$(readlink -m $(BUILD))"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Model, function sign-off and continuous integration
# ----------------------------------------------------------------------------
.PHONY: cases model-test function-signoff ci

cases:
	python3 model/gen_cases.py

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

function-signoff:
	signoff run signoff/leine_rce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

ci:
	python3 scripts/ci_steps.py model-test function-signoff gate-idle long-chunk carry-unit ci-flow

# ----------------------------------------------------------------------------
# Tests beyond the bench runs
# ----------------------------------------------------------------------------
include tests/tests.mk

# ----------------------------------------------------------------------------
# PDK revision ECO
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Late change LC-1: version 0x0101 RTL and its metal-only ECO
# ----------------------------------------------------------------------------
include eco/lc1/lc1.mk
include eco/lc1/meco.mk

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------
# Each -fault target damages a copy of its input and passes only if the
# check then fails on the damaged part.
OWN_CHECKS ?= build/own-checks
SCAN_STAGE ?= 3_place
SCAN_ODB   ?= $(RESULTS)/$(SCAN_STAGE).odb
SCAN_SIM    = python3 scripts/scan_shift_sim.py --odb $(SCAN_ODB) --chains $(REPORTS)/scan_chains.txt

.PHONY: fourstate fourstate-fault lc1-fourstate lc1-fourstate-fault scan-sim scan-sim-fault

fourstate:
	python3 scripts/fourstate_sim.py --out $(OWN_CHECKS)/fourstate

fourstate-fault:
	python3 scripts/fourstate_sim.py --fault tvalid_reset --out $(OWN_CHECKS)/fourstate-tvalid_reset

lc1-fourstate: lc1-rtl
	python3 scripts/fourstate_sim.py --design eco/lc1/design.json --out $(OWN_CHECKS)/fourstate-lc1

lc1-fourstate-fault: lc1-rtl
	python3 scripts/fourstate_sim.py --design eco/lc1/design.json --fault tvalid_reset \
	  --out $(OWN_CHECKS)/fourstate-lc1-tvalid_reset

scan-sim:
	$(SCAN_SIM) --out $(OWN_CHECKS)/scan-$(SCAN_STAGE)

scan-sim-fault:
	$(SCAN_SIM) --fault swap --out $(OWN_CHECKS)/scan-$(SCAN_STAGE)-swap

# Spare cells by master and region, and their reach over the logic. Each
# fault must make its own rule fail.
SPARE_STAGE  ?= 3_place
SPARE_ODB    ?= $(RESULTS)/$(SPARE_STAGE).odb
SPARE_REPORT  = ODB=$(SPARE_ODB) PROJECT_DIR=$(CURDIR) $(if $(wildcard $(KIT)/banned.txt),BANNED=$(KIT)/banned.txt) \
	$(OPENROAD) scripts/spare_report.tcl
SPARE_FAULTS := slvt:threshold open:tied reach:reach clock:flops supply:supply

.PHONY: spare-report spare-report-fault spare-final spare-eco spare-image

spare-report:
	@mkdir -p $(OWN_CHECKS)
	$(SPARE_REPORT) 2>&1 | tee $(OWN_CHECKS)/spare_report_$(SPARE_STAGE).log

spare-report-fault:
	@mkdir -p $(OWN_CHECKS)
	@for pair in $(SPARE_FAULTS); do \
	  fault=$${pair%%:*}; rule=$${pair#*:}; log=$(OWN_CHECKS)/spare_fault_$$fault.log; \
	  if BREAK=$$fault $(SPARE_REPORT) > $$log 2>&1; then \
	    echo "fault $$fault: the check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault $$fault: no failure of rule $$rule"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$rule:" $$log)"; \
	done

spare-final: repair
	$(MAKE) --no-print-directory spare-report SPARE_STAGE=6_final SPARE_ODB=$(REPAIR)/6_final.odb

spare-eco: eco
	$(MAKE) --no-print-directory spare-report SPARE_STAGE=eco SPARE_ODB=$(ECO)/6_final.odb

# Floorplan, threshold mix and scan rules on the routed block
floorplan-final: repair
	@mkdir -p $(OWN_CHECKS)
	$(FLOORPLAN_CHECK_FINAL) 2>&1 | tee $(OWN_CHECKS)/check_floorplan_final.log

# Outline, macros and threshold mix of the ECO block
floorplan-eco: private FINAL_ODB = $(ECO)/6_final.odb
floorplan-eco: eco
	@mkdir -p $(OWN_CHECKS)
	$(FLOORPLAN_CHECK_FINAL) 2>&1 | tee $(OWN_CHECKS)/check_floorplan_eco.log

scan-final: repair
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=6_final SCAN_ODB=$(REPAIR)/6_final.odb

scan-eco: eco
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=eco SCAN_ODB=$(ECO)/6_final.odb

# ----------------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------------
# The command runs every check of the configuration, and the own scripts run
# whatever its verdict, so one pass gives every open item.
SIGNOFF_OUT ?= build/signoff/leine_rce

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-run worst-paths eco-worst-paths own-checks floorplan-final scan-final floorplan-eco scan-eco

# The frozen block first, then the PDK revision ECO made from it, then the
# metal-only ECO of late change LC-1 on that. Every step runs whatever the
# verdict of the steps before it.
signoff: repair
	python3 scripts/ci_steps.py signoff-run worst-paths routed-timing clock-image own-checks handoff-frozen \
	  frozen-revised-signoff eco-signoff-run eco-worst-paths eco-routed-timing eco-own-checks handoff-eco eco-changes eco-slack \
	  meco-signoff-run meco-worst-paths meco-routed-timing meco-own-checks lc1-fourstate handoff-meco meco-changes

signoff-run: repair
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/leine_rce.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log

# The worst setup path at SS and hold path at FF of each mode, from the
# sign-off run's own path reports
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing > $(SIGNOFF_OUT)_worst_paths.txt
	grep "^==" $(SIGNOFF_OUT)_worst_paths.txt

eco-worst-paths:
	python3 scripts/worst_paths.py $(ECO_SIGNOFF_OUT)/timing > $(ECO_SIGNOFF_OUT)_worst_paths.txt
	grep "^==" $(ECO_SIGNOFF_OUT)_worst_paths.txt

own-checks: repair
	python3 scripts/ci_steps.py fourstate scan-final floorplan-final spare-final

# ============================================================================
# handoff.mk : hand-off views of the frozen and the ECO block
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each corner's model is written in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output delays. The PDK
# has one extraction rule set, so one SPEF serves both corners. The views are
# read from a folder of routed results and written to a folder of their own.
HANDOFF            := build/handoff
HANDOFF_FROZEN     := $(HANDOFF)/leine_rce
HANDOFF_ECO        := $(HANDOFF)/leine_rce_eco
HANDOFF_ECO_SOURCE ?= $(BUILD)/results/asap7/leine_rce/eco

HANDOFF_VIEW   = PROJECT_DIR=$(CURDIR) $(OPENROAD) flow/tcl/handoff_view.tcl
ABSTRACT_CHECK = $(OPENROAD) scripts/check_abstract.tcl

# $(call abstract_check,SOURCE,OUT)
abstract_check = ODB=$(1)/6_final.odb LEF=$(2)/leine_rce.lef $(ABSTRACT_CHECK) 2>&1 | tee $(2)/abstract_check.log

# The integration SDC must define both clocks, source no file and name no
# path of this machine: $(call sdc_alone,FILE)
SDC_LOCAL = (^|[[:space:];{[])source[[:space:]]|/opt/|/work/|/var/cache/
sdc_alone = test -s $(1) && grep -q '^create_clock -name clk ' $(1) && grep -q '^create_clock -name ring_clk ' $(1) \
	&& ! grep -nE '$(SDC_LOCAL)' $(1)

# $(call handoff_views,SOURCE,OUT)
define handoff_views
mkdir -p $(2)
CORNER=slow LIBS="$(SLOW_LIBS)" ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef VIEW_DIR=$(2) \
  $(HANDOFF_VIEW) 2>&1 | tee $(2)/handoff_slow.log
CORNER=fast LIBS="$(FAST_LIBS)" ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef VIEW_DIR=$(2) \
  $(HANDOFF_VIEW) 2>&1 | tee $(2)/handoff_fast.log
$(call abstract_check,$(1),$(2))
for mode in func shift; do \
  printf 'foreach lib {%s} {read_liberty $$lib}\nread_db %s\nset ::clock_tree_built 1\nread_sdc flow/constraints/%s.sdc\nwrite_sdc %s\n' \
    "$(SLOW_LIBS)" $(1)/6_final.odb $$mode $(2)/leine_rce_$$mode.sdc | $(OPENROAD) > $(2)/sdc_$$mode.log || exit 1; \
  $(call sdc_alone,$(2)/leine_rce_$$mode.sdc) || { echo "handoff: FAIL leine_rce_$$mode.sdc does not stand alone"; exit 1; }; \
  echo "handoff: PASS leine_rce_$$mode.sdc stands alone"; \
done
cp $(1)/6_final.gds $(2)/leine_rce.gds
cp $(1)/6_final.spef $(2)/leine_rce.spef
cp $(1)/6_final.odb $(2)/leine_rce.odb
endef

.PHONY: handoff handoff-frozen handoff-eco handoff-fault abstract-check abstract-check-eco abstract-check-fault

handoff: handoff-frozen handoff-eco

handoff-frozen: repair
	$(call handoff_views,$(REPAIR),$(HANDOFF_FROZEN))

handoff-eco: eco
	$(call handoff_views,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO))

# The clock-to-output check must fail on a model whose arcs are 5 ps long,
# and the SDC check on an SDC that sources a file.
handoff-fault: repair
	mkdir -p $(HANDOFF_FROZEN)/fault
	if FAULT=arc CORNER=slow LIBS="$(SLOW_LIBS)" ODB=$(REPAIR)/6_final.odb SPEF=$(REPAIR)/6_final.spef \
	  VIEW_DIR=$(HANDOFF_FROZEN)/fault $(HANDOFF_VIEW) > $(HANDOFF_FROZEN)/fault/handoff.log 2>&1; then \
	  echo "handoff-fault: the check passed a damaged model"; exit 1; fi
	grep -m1 "Handoff slow: FAIL" $(HANDOFF_FROZEN)/fault/handoff.log
	printf 'create_clock -name clk -period 1111 [get_ports clk]\ncreate_clock -name ring_clk -period 8000 [get_ports ring_clk]\nsource /opt/signoff/sdc.tcl\n' \
	  > $(HANDOFF_FROZEN)/fault/sourcing.sdc
	if $(call sdc_alone,$(HANDOFF_FROZEN)/fault/sourcing.sdc); then \
	  echo "handoff-fault: the SDC check passed an SDC that sources a file"; exit 1; fi

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------
# The abstracts as last written, against their routed databases. Nothing is
# rebuilt, and a missing abstract fails.
abstract-check:
	$(call abstract_check,$(REPAIR),$(HANDOFF_FROZEN))

abstract-check-eco:
	$(call abstract_check,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO))

# Each damage to a copy of the frozen abstract must fail its own rule: an
# obstruction on one reserved track, M7 blocked whole as with
# -bloat_occupied_layers, and M7 left bare.
ABSTRACT_FAULTS := obs:free bloat:free bare:covered

abstract-check-fault:
	@mkdir -p $(HANDOFF_FROZEN)/fault
	@for pair in $(ABSTRACT_FAULTS); do \
	  fault=$${pair%%:*}; rule=$${pair#*:}; log=$(HANDOFF_FROZEN)/fault/abstract_$$fault.log; \
	  if FAULT=$$fault FAULT_LEF=$(HANDOFF_FROZEN)/fault/leine_rce_$$fault.lef ODB=$(REPAIR)/6_final.odb \
	    LEF=$(HANDOFF_FROZEN)/leine_rce.lef $(ABSTRACT_CHECK) > $$log 2>&1; then \
	    echo "fault $$fault: the check passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault $$fault: no failure of rule $$rule"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 "^FAIL $$rule:" $$log)"; \
	done

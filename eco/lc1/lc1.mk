# ============================================================================
# lc1.mk : version 0x0101 RTL copy and synthesis
# ============================================================================
# The frozen RTL is never edited. Version 0x0101 is a copy of it with
# eco/lc1/rtl.patch applied, remade when the content of rtl/ or the patch
# changes.
LC1_BUILD  := build/lc1
LC1_RTL    := $(LC1_BUILD)/rtl
LC1_PATCH  := eco/lc1/rtl.patch
LC1_STAMPS := $(LC1_BUILD)/stamps
LC1_COPIES  = $(patsubst rtl/%,$(LC1_RTL)/%,$(wildcard rtl/*.sv))
LC1_INPUTS  = rtl $(LC1_PATCH) eco/lc1/lc1.mk

.PHONY: lc1-rtl lc1-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# Patch must apply without fuzz. A failed apply removes the copy, so that no
# half-patched RTL is left for synthesis.
lc1-rtl:
	@mkdir -p "$$(readlink -m $(LC1_BUILD))"; \
	$(STAMP) check $(LC1_STAMPS)/rtl.sha $(addprefix --output ,$(LC1_COPIES)) $(LC1_INPUTS) || { \
	  rm -f $(LC1_STAMPS)/rtl.sha && rm -rf $(LC1_RTL) && mkdir -p $(LC1_RTL) && \
	  cp rtl/*.sv $(LC1_RTL)/ && \
	  { patch -d $(LC1_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      < $(LC1_PATCH) || { rm -rf $(LC1_RTL); echo "lc1-rtl: $(LC1_PATCH) does not apply to rtl/"; exit 1; }; } && \
	  $(STAMP) write $(LC1_STAMPS)/rtl.sha $(LC1_INPUTS); }

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
lc1-synth: lc1-rtl
	$(MAKE) --no-print-directory synth BUILD=$(LC1_BUILD)/flow DESIGN_JSON=eco/lc1/design.json

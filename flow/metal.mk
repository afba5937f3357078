# Metal revision (dcmp_m1): the ECO revision's RTL with the patch in eco/dcmp_m1.patch applied on top,
# in a copy under $(M1_BUILD). Its layout is a metal-only stage on the ECO revision's final database.

M1_BUILD ?= build/$(TOP)_m1
M1_PATCH := eco/dcmp_m1.patch
M1_DESIGN_JSON ?= design_m1.json
M1_RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(M1_DESIGN_JSON))

.PHONY: m1-rtl m1-synth

# ---------------------------------------------------------------------------
# RTL: both patches, in order, on a copy of rtl/

$(M1_BUILD)/rtl.key: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCH) $(M1_PATCH) $(sort $(wildcard rtl/*.sv))

$(M1_BUILD)/rtl/patched: $(M1_BUILD)/rtl.key
	rm -rf $(M1_BUILD)/rtl
	mkdir -p $(M1_BUILD)/rtl
	cp rtl/*.sv $(M1_BUILD)/rtl/
	patch -s -p2 -d $(M1_BUILD)/rtl -i $(abspath $(ECO_PATCH))
	patch -s -p2 -d $(M1_BUILD)/rtl -i $(abspath $(M1_PATCH))
	touch $@

m1-rtl: $(M1_BUILD)/rtl/patched

# ---------------------------------------------------------------------------
# Synthesis of the metal revision's RTL, with the base's script and settings

$(M1_BUILD)/synth.key: FORCE $(M1_BUILD)/rtl/patched
	@$(PYTHON) flow/stamp.py $@ $(M1_DESIGN_JSON) $(M1_RTL_FILES) tools/synth.tcl $(SDC_FILES) \
	  -- "LANES=$(LANES)" "SYNTH_LIBERTY=$(SYNTH_LIBERTY)" "MACRO_LIBERTY=$(MACRO_LIBERTY)"

$(M1_BUILD)/1_synth.v: $(M1_BUILD)/synth.key
	printf '%s\n' $(M1_RTL_FILES) > $(M1_BUILD)/rtl_files.f
	$(call synth_command,$(M1_BUILD)) > $(M1_BUILD)/1_synth.log 2>&1 || { tail -20 $(M1_BUILD)/1_synth.log; exit 1; }
	$(PYTHON) flow/cell_summary.py $@ --top $(TOP) --macros "$(MACROS)" --slvt-limit $(SLVT_LIMIT_PCT) \
	  | tee $(M1_BUILD)/synth_summary.txt

m1-synth: $(M1_BUILD)/1_synth.v

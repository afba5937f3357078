# Metal revision (dcmp_m1): the ECO revision's RTL with the patch in eco/dcmp_m1.patch applied on top,
# in a copy under $(M1_BUILD). Its layout is a metal-only stage on the ECO revision's final database.

M1_BUILD ?= build/$(TOP)_m1
M1_PATCH := eco/dcmp_m1.patch
M1_DESIGN_JSON ?= design_m1.json
M1_RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(M1_DESIGN_JSON))
M1_SIGNOFF_CONFIG ?= signoff/dcmp_m1.toml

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

# CI's early run of the level, on its synthesized netlist
early-m1: $(M1_BUILD)/1_synth.v
	signoff run $(M1_SIGNOFF_CONFIG) --early $< --out build/signoff/dcmp_m1.early

# ---------------------------------------------------------------------------
# Trial of the metal change, which sizes the spare pool: the metal RTL synthesized onto the pool's
# kinds alone, its changed cones against the ECO revision's final netlist, and the cells that each
# site of the change needs (flow/pool_demand.py). TRIAL_LAYOUT names the ECO layout to compare with.

M1_TRIAL ?= $(M1_BUILD)/trial
TRIAL_LAYOUT ?= $(ECO_BUILD)/6_final.v
SPARE_KINDS = $(foreach kind,$(filter-out 0 1 2 3 4 5 6 7 8 9,$(SPARE_CLUSTER)) TIEHIx1 TIELOx1,$(if $(filter SDFH%,$(kind)),,$(kind)_ASAP7_75t_$(SPARE_VT)))

.PHONY: m1-trial

$(M1_TRIAL)/1_synth.v: $(M1_BUILD)/synth.key flow/pool_demand.py flow/settings.mk
	mkdir -p $(M1_TRIAL)
	printf '%s\n' $(M1_RTL_FILES) > $(M1_TRIAL)/rtl_files.f
	SYNTH_EXTRA_DONT_USE="$$($(PYTHON) flow/pool_demand.py --dont-use $(SYNTH_LIBERTY) --kinds "$(SPARE_KINDS)")" \
	  $(call synth_command,$(M1_TRIAL)) > $(M1_TRIAL)/1_synth.log 2>&1 || { tail -20 $(M1_TRIAL)/1_synth.log; exit 1; }

m1-trial: $(M1_TRIAL)/1_synth.v $(ECO_BUILD)/1_synth.v
	test -f $(TRIAL_LAYOUT) || { echo "missing file $(TRIAL_LAYOUT)"; exit 1; }
	PYTHONHASHSEED=$(ECO_HASH_SEED) $(PYTHON) flow/eco_patch.py --base-synth $(ECO_BUILD)/1_synth.v --new-synth $(M1_TRIAL)/1_synth.v \
	  --layout $(TRIAL_LAYOUT) --top $(TOP) --liberty $(SYNTH_LIBERTY) $(MACRO_LIBERTY) \
	  --width $(ECO_VECTORS) --search-seconds $(ECO_SEARCH_SECONDS) --jobs $(THREADS) --exact-rounds $(ECO_EXACT_ROUNDS) \
	  --patch $(M1_TRIAL)/patch.txt --report $(M1_TRIAL)/cones.txt --netlist $(M1_TRIAL)/patched.v > $(M1_TRIAL)/patch.log 2>&1 \
	  || { grep -v '^point' $(M1_TRIAL)/patch.log | tail -20; exit 1; }
	$(PYTHON) flow/pool_demand.py $(M1_TRIAL)/patch.txt $(M1_TRIAL)/cones.txt | tee $(M1_TRIAL)/demand.txt

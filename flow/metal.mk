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

$(M1_TRIAL)/patch.txt: $(M1_TRIAL)/1_synth.v $(ECO_BUILD)/1_synth.v $(TRIAL_LAYOUT) flow/eco_patch.py flow/eco_netlist.py flow/eco_sat.py
	$(PYTHON) -c 'import pycosat' 2> /dev/null || $(PYTHON) -m pip install -q -r requirements.txt
	PYTHONHASHSEED=$(ECO_HASH_SEED) $(PYTHON) flow/eco_patch.py --base-synth $(ECO_BUILD)/1_synth.v --new-synth $(M1_TRIAL)/1_synth.v \
	  --layout $(TRIAL_LAYOUT) --top $(TOP) --liberty $(SYNTH_LIBERTY) $(MACRO_LIBERTY) \
	  --width $(ECO_VECTORS) --search-seconds $(ECO_SEARCH_SECONDS) --jobs $(THREADS) --exact-rounds $(ECO_EXACT_ROUNDS) \
	  --patch $@.part --report $(M1_TRIAL)/cones.txt --netlist $(M1_TRIAL)/patched.v > $(M1_TRIAL)/patch.log 2>&1 \
	  || { grep -v '^point' $(M1_TRIAL)/patch.log | tail -20; exit 1; }
	mv $@.part $@

m1-trial: $(M1_TRIAL)/patch.txt
	$(PYTHON) flow/pool_demand.py $(M1_TRIAL)/patch.txt $(M1_TRIAL)/cones.txt | tee $(M1_TRIAL)/demand.txt

# ---------------------------------------------------------------------------
# Metal stage on the ECO revision's final layout of release 1.6. The trial's patch, in the pool's
# kinds, is mapped onto the spares (flow/spare_map.py) and applied to the database; the changed nets
# are routed in a scratch session with every other net held, and their wiring is spliced into the
# patched DEF. The start must equal the release's recorded checksums.

METAL_RELEASE_CHECKSUMS ?= runs/release_1_6_checksums.txt
export METAL_START ?= $(ECO_BUILD)/6_final
export SPARE_PREFIX ?= spare_
export METAL_ROUTE_CALLS ?= 4

# Spares that the patch must not use. On the ECO layout of releases 1.3 to 1.5 the B1 and B2 pins
# of spare_apb_g0_ao22_1 lay between held M2 wires with room for one way in, and two changed nets on
# them left three end-of-line violations after four router calls (runs/metal_revision.rst). It stays
# barred on later layouts, which were not tried with it, and the APB pool has 50 more AO22 spares.
METAL_AVOID_SPARES ?= spare_apb_g0_ao22_1

# Wire in um that a patch cell drives at most; longer nets get spare buffers. The CONTROL net,
# about 250 um from one INVx1 to four table ports and the read mux, reached a slew of 0.56 ns
# at SS against the limit of 0.32 (runs/metal_revision.rst).
METAL_BUFFER_SPAN ?= 60
METAL_BUFFER ?= BUFx2_ASAP7_75t_$(SPARE_VT)
metal_settings = $(final_settings) TAP_CELL=$(TAP_CELL) METAL_PATCH_FILE=$(M1_BUILD)/metal_patch.txt METAL_ROUTE_CALLS=$(METAL_ROUTE_CALLS)

.PHONY: m1 m1-gds m1-start

$(M1_BUILD)/start_check.txt: $(METAL_START).def $(METAL_START).v $(METAL_START).gds $(METAL_RELEASE_CHECKSUMS)
	mkdir -p $(M1_BUILD)
	$(PYTHON) scripts/same_build.py --build $(ECO_BUILD) --checksums $(METAL_RELEASE_CHECKSUMS) > $@.part \
	  || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

m1-start: $(M1_BUILD)/start_check.txt

$(M1_BUILD)/metal_patch.key: FORCE
	@mkdir -p $(M1_BUILD)
	@$(PYTHON) flow/stamp.py $@ $(METAL_START).odb -- $(metal_settings) "METAL_AVOID_SPARES=$(METAL_AVOID_SPARES)" "SPARE_PREFIX=$(SPARE_PREFIX)" \
	  "METAL_BUFFER_SPAN=$(METAL_BUFFER_SPAN)" "METAL_BUFFER=$(METAL_BUFFER)"

$(M1_BUILD)/metal_patch.txt: $(M1_TRIAL)/patch.txt $(M1_BUILD)/start_check.txt $(M1_BUILD)/metal_patch.key flow/spare_map.py
	$(PYTHON) flow/spare_map.py $(M1_TRIAL)/patch.txt $(METAL_START).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --spares $(SPARE_PREFIX) --avoid "$(METAL_AVOID_SPARES)" \
	  --buffer $(METAL_BUFFER) --buffer-span $(METAL_BUFFER_SPAN) --output $@ --report $(M1_BUILD)/metal_map.txt

$(M1_BUILD)/metal_patched.def: $(M1_BUILD)/metal_patch.txt flow/metal_patch.tcl
	BUILD=$(M1_BUILD) $(metal_settings) $(call layout_command,flow/metal_patch.tcl,$(M1_BUILD)/metal_patch.log) > /dev/null 2>&1 \
	  || { tail -30 $(M1_BUILD)/metal_patch.log; exit 1; }
	tail -1 $(M1_BUILD)/metal_patch.log

$(M1_BUILD)/metal_routed.def: $(M1_BUILD)/metal_patched.def flow/metal_route.tcl
	BUILD=$(M1_BUILD) $(metal_settings) $(call layout_command,flow/metal_route.tcl,$(M1_BUILD)/metal_route.log) > /dev/null 2>&1 \
	  || { tail -30 $(M1_BUILD)/metal_route.log; exit 1; }
	grep -E '^held:|^route call' $(M1_BUILD)/metal_route.log

# The hand-off reads this key for the constraints that the level was timed with.
$(M1_BUILD)/final.key: FORCE
	@mkdir -p $(M1_BUILD)
	@$(PYTHON) flow/stamp.py $@ $(SDC_FILES) flow/backend.tcl flow/macro_derate.tcl flow/metal_final.tcl -- $(metal_settings)

$(M1_BUILD)/6_final.def: $(M1_BUILD)/metal_routed.def $(M1_BUILD)/final.key flow/def_splice.py
	$(PYTHON) flow/def_splice.py $(M1_BUILD)/metal_patched.def $< $(M1_BUILD)/metal_changed.txt $@
	cp $(ECO_BUILD)/scan_chains.txt $(M1_BUILD)/scan_chains.txt
	awk '$$2 ~ /^SDFH/ {print $$1, $$3}' $(M1_BUILD)/metal_spares.txt > $(M1_BUILD)/register_names.txt
	BUILD=$(M1_BUILD) $(metal_settings) $(call layout_command,flow/metal_final.tcl,$(M1_BUILD)/6_final.log) > /dev/null 2>&1 \
	  || { rm -f $@; tail -30 $(M1_BUILD)/6_final.log; exit 1; }
	cat $(M1_BUILD)/6_final_summary.txt

m1: $(M1_BUILD)/6_final.def

$(M1_BUILD)/6_final.gds: $(M1_BUILD)/6_final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd in_def=$< -rd out_gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(M1_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(M1_BUILD)/6_final_gds.log; exit 1; }
	tail -3 $(M1_BUILD)/6_final_gds.log

m1-gds: $(M1_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Equivalence of the metal revision's final netlist with its synthesized RTL, as the ECO's is run.
# The proof's copy of the netlist gives each spare flop that the patch used its register's name.

.PHONY: equiv-m1 equiv-m1-bad

equiv-m1: $(M1_BUILD)/6_final.def
	$(MAKE) --no-print-directory equiv EQUIV_DIR=build/equiv_m1 EQUIV_NETLIST=$(M1_BUILD)/6_final.v \
	  DESIGN_JSON=$(M1_DESIGN_JSON) SYNTH_HINTS_DIR=$(M1_BUILD)/synth_hints EQUIV_RENAME_FILE=$(M1_BUILD)/register_names.txt

equiv-m1-bad: $(M1_BUILD)/6_final.def
	$(MAKE) --no-print-directory equiv-bad EQUIV_DIR=build/equiv_m1 EQUIV_NETLIST=$(M1_BUILD)/6_final.v \
	  DESIGN_JSON=$(M1_DESIGN_JSON) SYNTH_HINTS_DIR=$(M1_BUILD)/synth_hints EQUIV_RENAME_FILE=$(M1_BUILD)/register_names.txt

# ---------------------------------------------------------------------------
# The project's own checks on the metal revision, with its wiring held to the start

M1_CHECKS ?= build/checks_m1
m1_check_args = CHECK_BUILD=$(M1_BUILD) CHECKS=$(M1_CHECKS) DESIGN_JSON=$(M1_DESIGN_JSON) CHECK_STAGE=final \
  CHECK_POOL=0 CHECK_HELD=1 HELD_START=$(METAL_START).def HELD_CHANGED=$(M1_BUILD)/metal_changed.txt

.PHONY: m1-checks m1-checks-bad

m1-checks:
	$(MAKE) --no-print-directory -k checks $(m1_check_args)

m1-checks-bad:
	$(MAKE) --no-print-directory -k checks-bad $(m1_check_args)

# ---------------------------------------------------------------------------
# Sign-off's path groups of the metal revision, with the CONTROL flop's own, beside no flow stage

.PHONY: m1-path-groups
m1-path-groups:
	$(MAKE) --no-print-directory path-groups-signoff SIGNOFF_OUT=build/signoff/dcmp_m1 GROUP_OUT=$(M1_BUILD) GROUP_STAGES= \
	  GROUP_CONTROL=$$(awk '$$2 ~ /^SDFH/ {print $$1}' $(M1_BUILD)/metal_spares.txt)

# The documents' picture of the pool on the metal revision, the spares that it used in green
.PHONY: m1-pool-image
m1-pool-image:
	$(spare_pool) --def $(M1_BUILD)/6_final.def --used $(M1_BUILD)/metal_spares.txt \
	  --picture doc/images/dcmp_m1_spares.png

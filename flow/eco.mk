# ECO revision (dcmp_eco): the patched RTL (make eco-rtl) is synthesized as the base is, and its
# changed cones are copied into the base's routed database. Every output goes to $(ECO_BUILD); the base's
# final layout in $(BASE_BUILD) is read only, and must be built first (make gds).

ECO_BUILD ?= build/$(TOP)_eco
BASE_BUILD ?= build/$(TOP)
ECO_DESIGN_JSON ?= design_eco.json
ECO_RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(ECO_DESIGN_JSON))
ECO_SIGNOFF_CONFIG ?= signoff/dcmp_eco.toml

# Cone comparison: random vectors a net, the time given to the search for the nets where the
# change enters, and the searches started again with the exact comparison's counterexamples.
# Random vectors alone let rare differences through: 2,048 left 526 changed endpoints unseen, and
# sign-off's proof found 1,119 registers wrong; 16,384 still left 401 (runs/eco.rst). Every patch
# is now compared exactly, endpoint by endpoint, and each difference found comes back as a vector.
ECO_VECTORS ?= 4096
ECO_SEARCH_SECONDS ?= 1200
ECO_EXACT_ROUNDS ?= 8

# Python's string hash seed for the patch step: sets of net names iterate in hash order, which
# picks among points of equal cost. Three runs without it gave three patches of the same size and
# the same removed gates; two runs with it gave the same patch (runs/eco.rst).
ECO_HASH_SEED ?= 0

# The patch reads a critical net of the base (setup slack at SS under this, in ps) through a buffer
# of its own, never directly. On the 1.0 layout the patch loaded the table ports' active flops,
# whose paths into the pointer registers then lost 67 to 98 ps (runs/eco_loop.rst). The base's
# paths into the pointer registers lie between 75 and 133 ps in the flow's view.
ECO_CRITICAL_SLACK ?= 150

# Patch that the layout stage applies
export ECO_PATCH_FILE ?= $(ECO_BUILD)/eco_patch.txt

# Legaliser's reach in um, for cells that found no free site of their own
export ECO_PLACE_DISPLACEMENT ?= 10

# Rounds of repair and route, the first on the base's parasitics
export ECO_REPAIR_ROUNDS ?= 4

# Setup margin in ps of the repair near the change. With none, a table half's clock-gate enable
# rebuilt by the patch from cells of the smallest drive kept 20 ps in the flow (runs/eco_loop.rst).
export ECO_SETUP_MARGIN ?= 30

# Cells added and moved, at most
export ECO_CELL_LIMIT ?= 400

export BASE_BUILD

.PHONY: eco-synth eco-patch eco eco-gds

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's script and settings

$(ECO_BUILD)/synth.key: FORCE $(ECO_BUILD)/rtl/patched
	@$(PYTHON) flow/stamp.py $@ $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) \
	  -- "LANES=$(LANES)" "SYNTH_LIBERTY=$(SYNTH_LIBERTY)" "MACRO_LIBERTY=$(MACRO_LIBERTY)"

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.key
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_BUILD)/rtl_files.f
	$(call synth_command,$(ECO_BUILD)) > $(ECO_BUILD)/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/1_synth.log; exit 1; }
	$(PYTHON) flow/cell_summary.py $@ --top $(TOP) --macros "$(MACROS)" --slvt-limit $(SLVT_LIMIT_PCT) \
	  | tee $(ECO_BUILD)/synth_summary.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# ---------------------------------------------------------------------------
# Cone comparison and the patch of the database

$(ECO_BUILD)/patch.key: FORCE $(ECO_BUILD)/1_synth.v $(BASE_BUILD)/6_final_net_slack.tsv
	@$(PYTHON) flow/stamp.py $@ $(BASE_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(BASE_BUILD)/6_final.v \
	  $(BASE_BUILD)/6_final_net_slack.tsv flow/eco_patch.py flow/eco_netlist.py flow/eco_sat.py requirements.txt \
	  -- "ECO_VECTORS=$(ECO_VECTORS)" "ECO_SEARCH_SECONDS=$(ECO_SEARCH_SECONDS)" "ECO_EXACT_ROUNDS=$(ECO_EXACT_ROUNDS)" "THREADS=$(THREADS)" \
	  "ECO_HASH_SEED=$(ECO_HASH_SEED)" "ECO_CRITICAL_SLACK=$(ECO_CRITICAL_SLACK)"

$(ECO_BUILD)/eco_patch.txt: $(ECO_BUILD)/patch.key
	$(PYTHON) -c 'import pycosat' 2> /dev/null || $(PYTHON) -m pip install -q -r requirements.txt
	PYTHONHASHSEED=$(ECO_HASH_SEED) $(PYTHON) flow/eco_patch.py --base-synth $(BASE_BUILD)/1_synth.v --new-synth $(ECO_BUILD)/1_synth.v \
	  --layout $(BASE_BUILD)/6_final.v --top $(TOP) --liberty $(SYNTH_LIBERTY) $(MACRO_LIBERTY) \
	  --width $(ECO_VECTORS) --search-seconds $(ECO_SEARCH_SECONDS) --jobs $(THREADS) \
	  --exact-rounds $(ECO_EXACT_ROUNDS) --net-slack $(BASE_BUILD)/6_final_net_slack.tsv --critical-slack $(ECO_CRITICAL_SLACK) \
	  --patch $@ --report $(ECO_BUILD)/eco_cones.txt \
  --netlist $(ECO_BUILD)/eco_patched.v

eco-patch: $(ECO_BUILD)/eco_patch.txt

# ---------------------------------------------------------------------------
# The patch on the routed database: placement, clock and scan joins, repair, routing, fill

eco_settings = $(final_settings) TAP_CELL=$(TAP_CELL) \
  ECO_PLACE_DISPLACEMENT=$(ECO_PLACE_DISPLACEMENT) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SCAN_BALANCE_PCT=$(SCAN_BALANCE_PCT) \
  "ECO_SETUP_REPAIR_ARGS=$(ECO_SETUP_REPAIR_ARGS)" "ECO_HOLD_REPAIR_ARGS=$(ECO_HOLD_REPAIR_ARGS)"

$(ECO_BUILD)/eco.key: FORCE $(ECO_PATCH_FILE)
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCH_FILE) $(BASE_BUILD)/6_final.odb \
	  $(BASE_BUILD)/6_final_slow.spef $(BASE_BUILD)/6_final_fast.spef flow/backend.tcl flow/macro_derate.tcl flow/eco.tcl \
	  flow/settings.mk $(SDC_FILES) -- $(eco_settings)

$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/eco.key
	BUILD=$(ECO_BUILD) $(call layout_command,flow/eco.tcl,$(ECO_BUILD)/6_final.log) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_BUILD)/6_final.log; exit 1; }
	cat $(ECO_BUILD)/eco_counts.txt $(ECO_BUILD)/6_final_summary.txt

eco: $(ECO_BUILD)/6_final.def

# The sign-off configuration's frozen except list names every start cell that the stage removed
# or moved; this writes it from the stage's log (commit the result), and make signoff checks it.
.PHONY: eco-except
eco-except: $(ECO_BUILD)/6_final.def
	$(PYTHON) flow/frozen_except.py $(ECO_BUILD)/eco_joins.txt $(ECO_SIGNOFF_CONFIG) --write

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd in_def=$< -rd out_gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/6_final_gds.log; exit 1; }
	tail -3 $(ECO_BUILD)/6_final_gds.log

eco-gds: $(ECO_BUILD)/6_final.gds

# ---------------------------------------------------------------------------
# Equivalence of the ECO's final netlist with the patched RTL, as the base's proof is run

.PHONY: equiv-eco equiv-eco-bad equiv-eco-patch

equiv-eco: $(ECO_BUILD)/6_final.def
	$(MAKE) --no-print-directory equiv EQUIV_DIR=build/equiv_eco EQUIV_NETLIST=$(ECO_BUILD)/6_final.v \
	  DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_HINTS_DIR=$(ECO_BUILD)/synth_hints

# The same job on a copy of the netlist with one gate changed, which must be found unequal
equiv-eco-bad: $(ECO_BUILD)/6_final.def
	$(MAKE) --no-print-directory equiv-bad EQUIV_DIR=build/equiv_eco EQUIV_NETLIST=$(ECO_BUILD)/6_final.v \
	  DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_HINTS_DIR=$(ECO_BUILD)/synth_hints

# The same proof on the patched base netlist, before placement and routing
equiv-eco-patch: $(ECO_BUILD)/eco_patch.txt
	$(MAKE) --no-print-directory equiv EQUIV_DIR=build/equiv_eco_patch EQUIV_NETLIST=$(ECO_BUILD)/eco_patched.v \
	  DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_HINTS_DIR=$(ECO_BUILD)/synth_hints

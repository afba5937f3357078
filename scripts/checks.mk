# The project's own checks of what sign-off does not measure: scan shift, reset X propagation,
# utilization, SLVT share, the clock tree and the speed grade's slot. Outputs go to build/checks.

include tools/checks_tools.mk

CHECKS ?= build/checks
CHECK_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= $(wildcard sim/macros/*.sv)
CELL_RTL_MODELS ?= $(wildcard sim/cells/*.sv)
CHECK_FAST_LIBERTY ?= $(or $(FAST_LIBERTY),$(subst _SS_,_FF_,$(SLOW_LIBERTY)))
CLOCK_STATIC_INPUTS ?= test_mode scan_en rst_n apb_presetn
XPROP_DESIGN_JSON ?= $(DESIGN_JSON)
XPROP_BAD_REGISTER ?= irq

# Build folder of the level that the checks read. It is set apart from BUILD, so that the checks
# of the ECO and metal revisions define no second recipe for the flow's targets in their folders.
CHECK_BUILD ?= $(BUILD)

# Layout stage that the checks read: final once routing has finished, else the placed layout.
# The checks take no flow target as a prerequisite, so they never start the flow; a missing
# input fails them.
CHECK_STAGE ?= $(if $(wildcard $(CHECK_BUILD)/6_final.def),final,place)
ifeq ($(CHECK_STAGE),final)
  CHECK_NETLIST ?= $(CHECK_BUILD)/6_final.v
  CHECK_DEF ?= $(CHECK_BUILD)/6_final.def
  CLOCK_DEF ?= $(CHECK_BUILD)/6_final.def
  CLOCK_SPEF_SLOW ?= $(CHECK_BUILD)/6_final_slow.spef
  CLOCK_SPEF_FAST ?= $(CHECK_BUILD)/6_final_fast.spef
  UTILIZATION_FLAGS ?=
  CLOCK_FLAGS ?= --require-spef
else
  CHECK_NETLIST ?= $(CHECKS)/3_place.v
  CHECK_DEF ?= $(CHECK_BUILD)/3_place.def
  CLOCK_DEF ?= $(firstword $(wildcard $(CHECK_BUILD)/5_route.def) $(CHECK_BUILD)/4_cts.def)
  CLOCK_SPEF_SLOW ?= $(wildcard $(CHECK_BUILD)/5_route.spef)
  CLOCK_SPEF_FAST ?= $(CLOCK_SPEF_SLOW)
  UTILIZATION_FLAGS ?= --report-only
  CLOCK_FLAGS ?=
endif
SCAN_REPORT ?= $(CHECK_BUILD)/scan_chains.txt

# The clk chains and the one apb_pclk chain
SCAN_CHAINS ?= 16

scan_shift = $(PYTHON) scripts/scan_shift.py --top $(TOP) --lefs "$(CHECK_LEFS)" --cell-models $(CELL_MODELS) \
  --models $(MACRO_MODELS) --chains $(SCAN_REPORT) --chain-count $(SCAN_CHAINS) --core-chains $(SCAN_CHAINS_CORE)
# Scan shift simulation: $(1) netlist, $(2) work folder
scan_shift_run = $(scan_shift) --netlist $(1) --work $(2) -- $(call scan_sim_command,$(2)/files.f,$(2)/chains.hex) +macro_rules_off
xprop_reset = $(PYTHON) scripts/xprop_reset.py --models $(CELL_RTL_MODELS) $(MACRO_MODELS) \
  --bench tests/xprop/xprop_reset_tb.sv --lanes $(LANES)
clock_tree_judge = $(PYTHON) scripts/clock_tree.py --tables $(CHECKS)/clock/slow.txt $(CHECKS)/clock/fast.txt \
  --period clk=$(CORE_PERIOD_PS) apb_pclk=$(APB_PERIOD_PS) --lanes $(LANES) $(CLOCK_FLAGS)
CORE_PERIOD_PS ?= $(or $(CORE_PERIOD),1250)
APB_PERIOD_PS ?= 10000

# Expects a check to fail on a bad input: $(1) command, $(2) log, $(3) what was broken
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "$(3): the check passed, but must fail"; exit 1; \
  else grep -h "FAIL" $(2); echo "$(3): refused, as it must be"; fi

.PHONY: check-spare_pool check-spare_pool-bad
.PHONY: checks checks-bad check-scan_shift check-scan_shift-bad check-xprop_reset check-xprop_reset-bad \
  check-utilization check-utilization-bad check-slvt_share check-slvt_share-bad check-clock_tree check-clock_tree-bad \
  check-same_slot check-same_slot-bad

# The pool is checked on the base layers. The metal revision has used some of it, and is held to
# its start wiring instead (CHECK_HELD).
CHECK_POOL ?= $(SPARE_POOL)
CHECK_HELD ?= 0

checks: check-scan_shift check-xprop_reset check-utilization check-slvt_share check-clock_tree \
  $(if $(filter 1,$(CHECK_POOL)),check-spare_pool) $(if $(filter 1,$(CHECK_HELD)),check-held_wiring)

checks-bad: check-scan_shift-bad check-xprop_reset-bad check-utilization-bad check-slvt_share-bad check-clock_tree-bad \
  $(if $(filter 1,$(CHECK_POOL)),check-spare_pool-bad) $(if $(filter 1,$(CHECK_HELD)),check-held_wiring-bad)

# ---------------------------------------------------------------------------
# Placed netlist, written from the placed DEF with every cell in it

define placed_netlist_script
foreach lef [concat $$::env(TECH_LEF) $$::env(CHECK_LEFS)] { read_lef $$lef }
read_def $$::env(CHECK_DEF)
write_verilog $$::env(CHECK_NETLIST)
endef
export placed_netlist_script

$(CHECKS)/3_place.v: FORCE
	@mkdir -p $(CHECKS)
	test -f $(CHECK_DEF) || { echo "missing file $(CHECK_DEF)"; exit 1; }
	printenv placed_netlist_script > $(CHECKS)/placed_netlist.tcl
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(CHECKS)/placed_netlist.tcl \
	  > $(CHECKS)/placed_netlist.log 2>&1 || { tail -20 $(CHECKS)/placed_netlist.log; exit 1; }

# ---------------------------------------------------------------------------
# Scan shift through every chain

check-scan_shift: $(if $(filter place,$(CHECK_STAGE)),$(CHECKS)/3_place.v)
	$(call scan_shift_run,$(CHECK_NETLIST),$(CHECKS)/scan)

# Copies of the netlist with one scan input left open, and with two scan inputs of different chains swapped.
check-scan_shift-bad: $(if $(filter place,$(CHECK_STAGE)),$(CHECKS)/3_place.v)
	$(scan_shift) --netlist $(CHECK_NETLIST) --make-bad cut --out $(CHECKS)/bad/scan_cut.v
	$(scan_shift) --netlist $(CHECK_NETLIST) --make-bad swap --out $(CHECKS)/bad/scan_swap.v
	$(call expect_failure,$(call scan_shift_run,$(CHECKS)/bad/scan_cut.v,$(CHECKS)/bad/scan_cut),$(CHECKS)/bad/scan_cut.log,scan_shift with a cut chain)
	$(call expect_failure,$(call scan_shift_run,$(CHECKS)/bad/scan_swap.v,$(CHECKS)/bad/scan_swap),$(CHECKS)/bad/scan_swap.log,scan_shift with swapped chains)

# ---------------------------------------------------------------------------
# Four-state reset of the RTL

check-xprop_reset:
	$(xprop_reset) --design-json $(XPROP_DESIGN_JSON) --work $(CHECKS)/xprop -- $(call xprop_sim_command,$(CHECKS)/xprop/files.f)

# A copy of the RTL with the reset of one output register (XPROP_BAD_REGISTER) taken out.
check-xprop_reset-bad:
	$(xprop_reset) --design-json $(XPROP_DESIGN_JSON) --make-bad $(XPROP_BAD_REGISTER) --out $(CHECKS)/bad/xprop_rtl
	$(call expect_failure,$(xprop_reset) --design-json $(CHECKS)/bad/xprop_rtl/design.json --work $(CHECKS)/bad/xprop \
	  -- $(call xprop_sim_command,$(CHECKS)/bad/xprop/files.f),$(CHECKS)/bad/xprop.log,xprop_reset without the reset of $(XPROP_BAD_REGISTER))

# ---------------------------------------------------------------------------
# Utilization of the L's free area and the empty notch

check-utilization:
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) --lefs "$(CHECK_LEFS)" --lanes $(LANES) \
	  --target-pct $(CELL_UTILIZATION_PCT) $(UTILIZATION_FLAGS)

# A copy of the layout with one logic cell moved into the notch.
check-utilization-bad:
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) --lefs "$(CHECK_LEFS)" --make-bad $(CHECKS)/bad/notch_cell.def
	$(call expect_failure,$(PYTHON) scripts/utilization.py --def $(CHECKS)/bad/notch_cell.def --lefs "$(CHECK_LEFS)" --lanes $(LANES) \
	  --target-pct $(CELL_UTILIZATION_PCT) $(UTILIZATION_FLAGS),$(CHECKS)/bad/notch_cell.log,utilization with a cell in the notch)

# ---------------------------------------------------------------------------
# SLVT share of the standard cells

check-slvt_share: $(if $(filter place,$(CHECK_STAGE)),$(CHECKS)/3_place.v)
	$(PYTHON) scripts/slvt_share.py --netlist $(CHECK_NETLIST) --top $(TOP) --lefs "$(CHECK_LEFS)" --limit-pct $(SLVT_LIMIT_PCT)

# A copy of the netlist with every RVT cell swapped for its SLVT twin.
check-slvt_share-bad: $(if $(filter place,$(CHECK_STAGE)),$(CHECKS)/3_place.v)
	$(PYTHON) scripts/slvt_share.py --netlist $(CHECK_NETLIST) --lefs "$(CHECK_LEFS)" --make-bad $(CHECKS)/bad/slvt.v
	$(call expect_failure,$(PYTHON) scripts/slvt_share.py --netlist $(CHECKS)/bad/slvt.v --top $(TOP) --lefs "$(CHECK_LEFS)" \
	  --limit-pct $(SLVT_LIMIT_PCT),$(CHECKS)/bad/slvt.log,slvt_share with every RVT cell made SLVT)

# ---------------------------------------------------------------------------
# Clock tree at the slow and fast corners, one corner a session

clock_spef = $(if $(filter slow,$*),$(CLOCK_SPEF_SLOW),$(CLOCK_SPEF_FAST))

$(CHECKS)/clock/%.txt: FORCE
	@mkdir -p $(CHECKS)/clock
	test -f $(CLOCK_DEF) || { echo "missing file $(CLOCK_DEF)"; exit 1; }
	$(if $(filter final,$(CHECK_STAGE)),test -f $(clock_spef) || { echo "missing file $(clock_spef)"; exit 1; })
	rm -f $@
	CLOCK_CORNER=$* CLOCK_TABLE=$@ CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF="$(clock_spef)" CLOCK_SDC=$(SDC_FUNC) \
	  CLOCK_LIBERTY="$(if $(filter slow,$*),$(SLOW_LIBERTY),$(CHECK_FAST_LIBERTY))" \
	  CLOCK_STATIC_INPUTS="$(CLOCK_STATIC_INPUTS)" CLOCK_WIRE_LAYER=$(CTS_WIRE_LAYER) \
	  $(call clock_tree_command,scripts/clock_tree.tcl,$(CHECKS)/clock/$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(CHECKS)/clock/$*.log; exit 1; }

check-clock_tree: $(CHECKS)/clock/slow.txt $(CHECKS)/clock/fast.txt
	$(clock_tree_judge) --sdc $(wildcard constraints/*.sdc)

# A copy of the constraints with a clock-path slew limit, which the script cannot yet measure.
check-clock_tree-bad: $(CHECKS)/clock/slow.txt $(CHECKS)/clock/fast.txt
	$(clock_tree_judge) --sdc $(wildcard constraints/*.sdc) --make-bad $(CHECKS)/bad/sdc
	$(call expect_failure,$(clock_tree_judge) --sdc $(addprefix $(CHECKS)/bad/sdc/,$(notdir $(wildcard constraints/*.sdc))),$(CHECKS)/bad/clock_tree.log,clock_tree with a clock-path slew limit)

# ---------------------------------------------------------------------------
# Spare-cell pool: kinds, area, pitch, the spares within reach of each site of the metal change,
# and the spare flops' clock, D input and chains; with a picture of the layout, the pool marked

spare_pool = $(PYTHON) scripts/spare_pool.py --lefs "$(CHECK_LEFS)" --lanes $(LANES) --cluster "$(SPARE_CLUSTER)" \
  --pitch $(SPARE_PITCH) --table-port "$(SPARE_TABLE_PORT)" --apb "$(SPARE_APB)" --apb-anchor "$(SPARE_APB_ANCHOR)" \
  --reach $(SPARE_REACH)

check-spare_pool:
	@mkdir -p $(CHECKS)
	$(spare_pool) --def $(CHECK_DEF) --picture $(CHECKS)/spare_pool.png | tee $(CHECKS)/spare_pool.txt

# The documents' picture of the pool, from the base's final layout
.PHONY: pool-image
pool-image:
	$(spare_pool) --def $(CHECK_BUILD)/6_final.def --picture doc/images/dcmp_spare_pool.png > /dev/null

# A copy of the layout in which the APB block's spare groups lost their spare names. A level with
# no dense groups (SPARE_APB empty, as in the three-lane derivative) loses one uniform cluster instead.
SPARE_BAD_EDIT ?= $(if $(strip $(SPARE_APB)),s/spare_apb_g\([0-9]*\)_/renamed_apb_g\1_/g,s/spare_u05_/renamed_u05_/g)
SPARE_BAD_WHAT ?= $(if $(strip $(SPARE_APB)),the APB block's spares,uniform cluster u05)

check-spare_pool-bad:
	@mkdir -p $(CHECKS)/bad
	sed '$(SPARE_BAD_EDIT)' $(CHECK_DEF) > $(CHECKS)/bad/spare_pool.def
	$(call expect_failure,$(spare_pool) --def $(CHECKS)/bad/spare_pool.def,$(CHECKS)/bad/spare_pool.log,spare_pool without $(SPARE_BAD_WHAT))

# ---------------------------------------------------------------------------
# Wiring of a metal change: every net outside HELD_CHANGED keeps its connections and its wiring
# from the start layout HELD_START

HELD_START ?=
HELD_CHANGED ?=
held_wiring = $(PYTHON) scripts/held_wiring.py --start $(HELD_START) $(if $(HELD_CHANGED),--changed $(HELD_CHANGED))

.PHONY: check-held_wiring check-held_wiring-bad
check-held_wiring:
	@test -n "$(HELD_START)" || { echo "FAIL held_wiring: HELD_START is not set"; exit 1; }
	$(held_wiring) --def $(CHECK_DEF)

# A copy of the layout with one segment of a clock net moved by one track
check-held_wiring-bad:
	@test -n "$(HELD_START)" || { echo "FAIL held_wiring: HELD_START is not set"; exit 1; }
	$(PYTHON) scripts/held_wiring.py --start $(HELD_START) --def $(CHECK_DEF) --make-bad $(CHECKS)/bad/held_wiring.def
	$(call expect_failure,$(held_wiring) --def $(CHECKS)/bad/held_wiring.def,$(CHECKS)/bad/held_wiring.log,held_wiring with a clock wire moved)

# ---------------------------------------------------------------------------
# Same slot as the base revision: outline, macros, supply wiring and scan plan, with the base's
# spare cells set aside (the speed grade has none)

SLOT_BASE_DEF ?= build/dcmp/6_final.def
SLOT_BASE_BUILD ?= build/dcmp
same_slot = $(PYTHON) scripts/same_slot.py --lefs "$(CHECK_LEFS)" --pool spare_
same_slot_base = --base-def $(SLOT_BASE_DEF) --base-chains $(SLOT_BASE_BUILD)/scan_chains.txt

check-same_slot:
	$(same_slot) $(same_slot_base) --def $(CHECK_DEF) --chains $(SCAN_REPORT)

# A copy of the base layout with one macro moved one site, another mirrored and one VDD stripe
# moved one site, held to the base itself. Exactly those three items must fail, and the pool item,
# since the copy carries the base's spare cells.
check-same_slot-bad:
	$(same_slot) --def $(SLOT_BASE_DEF) --make-bad $(CHECKS)/bad/slot.def
	$(call expect_failure,$(same_slot) $(same_slot_base) --def $(CHECKS)/bad/slot.def --chains $(SLOT_BASE_BUILD)/scan_chains.txt,$(CHECKS)/bad/same_slot.log,same_slot with two macros and a VDD stripe moved)
	log=$(CHECKS)/bad/same_slot.log; \
	  test "$$(grep -c '^FAIL ' $$log) $$(grep -c '^FAIL macro ' $$log) $$(grep -c '^FAIL supply VDD:' $$log) $$(grep -c '^FAIL pool ' $$log)" = "4 2 1 1" \
	  || { echo "same_slot: the bad copy must fail on the two macros, VDD and the pool alone"; exit 1; }

# ---------------------------------------------------------------------------
# Final files of each level against those of an earlier run (SAME_BUILD_REFERENCE, a build folder
# holding the levels' folders) or against a release record's checksums (SAME_BUILD_CHECKSUMS), to
# show that a level rebuilds unchanged. make checksums prints the lines of such a record.

SAME_BUILD_LEVELS ?= dcmp dcmp_eco

.PHONY: same-build checksums
same-build:
	@test -n "$(SAME_BUILD_REFERENCE)$(SAME_BUILD_CHECKSUMS)" \
	  || { echo "FAIL same-build: neither SAME_BUILD_REFERENCE nor SAME_BUILD_CHECKSUMS is set"; exit 1; }
	@status=0; for level in $(SAME_BUILD_LEVELS); do \
	  $(PYTHON) scripts/same_build.py --build build/$$level \
	    $(if $(SAME_BUILD_CHECKSUMS),--checksums $(SAME_BUILD_CHECKSUMS),--reference $(SAME_BUILD_REFERENCE)/$$level) || status=1; \
	done; exit $$status

checksums:
	@for level in $(SAME_BUILD_LEVELS); do $(PYTHON) scripts/same_build.py --build build/$$level --write || exit 1; done

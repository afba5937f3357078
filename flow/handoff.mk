# Hand-off views of each level from its final layout, their checks, and the pin order.

# Levels, and the stage whose layout is handed off
HANDOFF_LEVELS ?= dcmp dcmp_eco dcmp_900 dcmp_m1 dcmp_l3
HANDOFF_STAGE ?= 6_final
HANDOFF_CORNERS := slow typical fast

# Typical corner: the kit's TT cells, and the macros' typical views as at the other corners
typical_libraries = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz
TYPICAL_LIBERTY ?= $(call typical_libraries,LVT) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  $(call typical_libraries,RVT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  $(call typical_libraries,SLVT) $(MACRO_LIBERTY)
view_liberty = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(if $(filter typical,$(1)),$(TYPICAL_LIBERTY),$(FAST_LIBERTY)))

# The layout files of one level
HANDOFF_LEVEL ?= $(or $(LEVEL),$(TOP))
LAYOUT_DIR = build/$(HANDOFF_LEVEL)
LAYOUT_ODB = $(LAYOUT_DIR)/$(HANDOFF_STAGE).odb
LAYOUT_DEF = $(LAYOUT_DIR)/$(HANDOFF_STAGE).def
LAYOUT_GDS = $(LAYOUT_DIR)/$(HANDOFF_STAGE).gds
HANDOFF_DIR = $(LAYOUT_DIR)/handoff

handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)
handoff_files = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef $(handoff_views) \
  $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
handoff_session = HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_ODB=$(LAYOUT_ODB)

# The KLayout reader takes relative LEF paths from the DEF's folder, so the notch check gets full ones.
NOTCH_LEFS = $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

.PHONY: handoff handoff-level handoff-inputs handoff-check handoff-bad pin-order ci-pins ci-pins-bad

# ---------------------------------------------------------------------------
# Every level whose layout exists, or the one that LEVEL names. Each level's make gets LEVEL too,
# so that the speed grade reads its own settings (functional constraints and clock period).

handoff_present = $(foreach level,$(HANDOFF_LEVELS),$(if $(wildcard build/$(level)/$(HANDOFF_STAGE).odb),$(level)))
handoff_wanted = $(or $(LEVEL),$(handoff_present))

handoff:
	@test -n "$(handoff_wanted)" || { echo "FAIL handoff: none of $(HANDOFF_LEVELS) has build/LEVEL/$(HANDOFF_STAGE).odb"; exit 1; }
	@$(if $(LEVEL),,$(foreach level,$(filter-out $(handoff_wanted),$(HANDOFF_LEVELS)),echo "handoff: $(level) skipped, build/$(level)/$(HANDOFF_STAGE).odb does not exist";))
	@for level in $(handoff_wanted); do \
	  echo "== handoff $$level"; \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level HANDOFF_LEVEL=$$level || exit 1; \
	done

handoff-level: handoff-inputs $(handoff_files)
	$(MAKE) --no-print-directory handoff-check HANDOFF_LEVEL=$(HANDOFF_LEVEL)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(handoff_files)) > MANIFEST.sha256
	@echo "handoff $(HANDOFF_LEVEL): $(words $(handoff_files)) files in $(HANDOFF_DIR)"

# The layout's last stage key must name the functional constraints that this make reads.
# A level's make without its LEVEL would otherwise write the speed grade's views at 800 MHz.
LAYOUT_KEY = $(firstword $(wildcard $(LAYOUT_DIR)/eco.key $(LAYOUT_DIR)/final.key))

handoff-inputs:
	@for file in $(LAYOUT_ODB) $(LAYOUT_DEF) $(LAYOUT_GDS); do \
	  test -f $$file || { echo "FAIL handoff: level $(HANDOFF_LEVEL) has no $$file"; exit 1; }; \
	done
	@test -n "$(LAYOUT_KEY)" || { echo "FAIL handoff: level $(HANDOFF_LEVEL) has no eco.key or final.key"; exit 1; }
	@awk -v sdc=$(SDC_FUNC) '$$2 == sdc {found = 1} END {exit !found}' $(LAYOUT_KEY) \
	  || { echo "FAIL handoff: $(LAYOUT_KEY) does not name $(SDC_FUNC), so the layout was closed with other constraints"; exit 1; }

# ---------------------------------------------------------------------------
# Parasitics and timing view of each corner, one session a corner

$(HANDOFF_DIR)/views.key: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stamp.py $@ $(LAYOUT_ODB) flow/handoff_common.tcl flow/handoff_views.tcl $(SDC_FILES) \
	  -- "SLOW_LIBERTY=$(SLOW_LIBERTY)" "TYPICAL_LIBERTY=$(TYPICAL_LIBERTY)" "FAST_LIBERTY=$(FAST_LIBERTY)" \
	  "RCX_RULES=$(RCX_RULES)"

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/views.key
	$(handoff_session) VIEW_CORNER=$* VIEW_LIBERTY="$(call view_liberty,$*)" RCX_RULES=$(RCX_RULES) \
	  $(call layout_command,flow/handoff_views.tcl,$(HANDOFF_DIR)/$*.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }
	awk '/group clk$$/ {found = 1} found && /MET|VIOLATED/ {print "$*: " $$0; found = 0}' $(HANDOFF_DIR)/$(TOP)_$*.txt

# ---------------------------------------------------------------------------
# Abstract, netlist and the constraints of both modes, at the slow corner

$(HANDOFF_DIR)/layout.key: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stamp.py $@ $(LAYOUT_ODB) $(LAYOUT_DEF) flow/handoff_common.tcl flow/handoff_layout.tcl \
	  $(SDC_FILES) -- "SLOW_LIBERTY=$(SLOW_LIBERTY)" "FILL_CELLS=$(FILL_CELLS)" "TAP_CELL=$(TAP_CELL)"

$(HANDOFF_DIR)/$(TOP)_box.lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc &: \
    $(HANDOFF_DIR)/layout.key $(HANDOFF_DIR)/$(TOP)_slow.spef
	$(handoff_session) VIEW_LIBERTY="$(SLOW_LIBERTY)" VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef \
	  $(call layout_command,flow/handoff_layout.tcl,$(HANDOFF_DIR)/layout.log) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP)_box.lef flow/notch_abstract.py
	$(PYTHON) flow/notch_abstract.py --lef $< --def $(LAYOUT_DEF) --top $(TOP) --out $@

# ---------------------------------------------------------------------------
# GDS, as the layout's final stage merged it

$(HANDOFF_DIR)/gds.key: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stamp.py $@ $(LAYOUT_GDS)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/gds.key
	cp $(LAYOUT_GDS) $@

# ---------------------------------------------------------------------------
# Checks of the views, and their bad inputs

check_views = $(PYTHON) scripts/check_views.py --def $(LAYOUT_DEF) --top $(TOP)
view_arguments = --lef $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc
check_notch = $(PYTHON) scripts/check_notch.py --def $(1) --tech $(KLAYOUT_TECH) --lefs "$(NOTCH_LEFS)" \
  --layers $(KLAYOUT_LAYERS)

# Every level keeps the released pin order. A level in a slot of its own has its own table of
# positions (PIN_ORDER), and keeps the released table's edges, order, directions and layers.
RELEASED_PIN_ORDER ?= doc/pin_order.csv
pin_sequence = grep -v '^\#' $(1) | cut -d, -f1-5
check_sequence = { diff <($(call pin_sequence,$(RELEASED_PIN_ORDER))) <($(call pin_sequence,$(1))) > /dev/null \
  || { echo "FAIL pin edges, order, directions or layers of $(1) differ from $(RELEASED_PIN_ORDER)"; false; }; }
check_pins = { $(PYTHON) flow/pin_table.py --def $(1) --top $(TOP) --out $(2) \
  && { diff $(PIN_ORDER) $(2) || { echo "FAIL pin order of $(1) differs from $(PIN_ORDER)"; false; }; } \
  && $(call check_sequence,$(2)); }

handoff-check:
	$(check_views) $(view_arguments) --period clk=$(CORE_PERIOD)
	$(call check_notch,$(LAYOUT_DEF)) --gds $(HANDOFF_DIR)/$(TOP).gds --check-def
	$(call check_pins,$(LAYOUT_DEF),$(HANDOFF_DIR)/pin_order.csv)
	@echo "pin order of $(LAYOUT_DEF) matches $(PIN_ORDER)"

# A copy of the abstract with one pin moved, the views with the slow and fast corners swapped, the
# fast view with its early arcs twice as long, the functional constraints with another clk period,
# a copy of the GDS with a wire in the notch, a copy of the DEF with a pin in the notch, one with
# s_axis_tdata[0] moved along the west edge, and this level's make with another level's functional
# constraints.
HANDOFF_BAD = $(HANDOFF_DIR)/bad
bad_liberty = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_BAD)/$(TOP)_$(corner).lib)
other_sdc_func = $(firstword $(filter-out $(SDC_FUNC),$(wildcard constraints/func*.sdc)))
early_liberty = $(foreach corner,$(filter-out fast,$(HANDOFF_CORNERS)),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
  fast=$(HANDOFF_BAD)/early_$(TOP)_fast.lib

handoff-bad: handoff-inputs
	@for file in $(handoff_files); do test -f $$file || { echo "FAIL handoff-bad: $$file is missing, run make handoff first"; exit 1; }; done
	$(check_views) $(view_arguments) --make-bad $(HANDOFF_BAD)
	$(call expect_failure,$(check_views) --lef $(HANDOFF_BAD)/$(TOP).lef,$(HANDOFF_BAD)/views_pin.log,abstract with a moved pin)
	$(call expect_failure,$(check_views) --liberty $(bad_liberty),$(HANDOFF_BAD)/views_corners.log,views with the slow and fast corners swapped)
	$(call expect_failure,$(check_views) --liberty $(early_liberty),$(HANDOFF_BAD)/views_early.log,fast view with early arcs twice as long)
	$(call expect_failure,$(check_views) --sdc $(HANDOFF_BAD)/$(TOP)_func.sdc --period clk=$(CORE_PERIOD),$(HANDOFF_BAD)/views_period.log,constraints at another clk period)
	$(call check_notch,$(LAYOUT_DEF)) --gds $(HANDOFF_DIR)/$(TOP).gds --make-bad $(HANDOFF_BAD)
	$(call expect_failure,$(call check_notch,$(LAYOUT_DEF)) --gds $(HANDOFF_BAD)/$(TOP).gds,$(HANDOFF_BAD)/notch_gds.log,GDS with a wire in the notch)
	$(call expect_failure,$(call check_notch,$(HANDOFF_BAD)/$(notdir $(LAYOUT_DEF))) --check-def,$(HANDOFF_BAD)/notch_def.log,DEF with a pin in the notch)
	$(PYTHON) flow/pin_table.py --def $(LAYOUT_DEF) --make-bad $(HANDOFF_BAD)/moved_pin.def
	$(call expect_failure,$(call check_pins,$(HANDOFF_BAD)/moved_pin.def,$(HANDOFF_BAD)/pin_order.csv),$(HANDOFF_BAD)/pins.log,DEF with a moved pin)
	@test -n "$(other_sdc_func)" || { echo "FAIL handoff-bad: no functional constraints other than $(SDC_FUNC)"; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory handoff-inputs HANDOFF_LEVEL=$(HANDOFF_LEVEL) SDC_FUNC=$(other_sdc_func),$(HANDOFF_BAD)/inputs.log,layout with $(other_sdc_func))

# ---------------------------------------------------------------------------
# Pin order: written from the final layout into doc/, and checked in CI against the placed one,
# whose pins are the same because they are fixed at the floorplan.

PIN_ORDER ?= doc/pin_order.csv
PIN_CHECK ?= $(BUILD)/pin_check

pin-order:
	test -f $(BUILD)/6_final.def || { echo "FAIL pin-order: $(BUILD)/6_final.def is missing"; exit 1; }
	$(PYTHON) flow/pin_table.py --def $(BUILD)/6_final.def --top $(TOP) --out $(PIN_ORDER)

ci-pins:
	test -f $(BUILD)/3_place.def || { echo "FAIL ci-pins: $(BUILD)/3_place.def is missing"; exit 1; }
	$(PYTHON) flow/pin_table.py --def $(BUILD)/3_place.def --top $(TOP) --out $(PIN_CHECK)/pin_order.csv
	diff $(PIN_ORDER) $(PIN_CHECK)/pin_order.csv
	$(call check_sequence,$(PIN_CHECK)/pin_order.csv)
	$(MAKE) --no-print-directory ci-pins-bad

# A copy of the placed layout with s_axis_tdata[0] moved six M6 tracks north, which must differ.
ci-pins-bad:
	$(PYTHON) flow/pin_table.py --def $(BUILD)/3_place.def --make-bad $(PIN_CHECK)/bad/3_place_moved_pin.def
	$(PYTHON) flow/pin_table.py --def $(PIN_CHECK)/bad/3_place_moved_pin.def --top $(TOP) --out $(PIN_CHECK)/bad/pin_order.csv
	if diff $(PIN_ORDER) $(PIN_CHECK)/bad/pin_order.csv > $(PIN_CHECK)/bad/diff.log; then \
	  echo "FAIL ci-pins-bad: the pin order did not change with a moved pin"; exit 1; \
	else \
	  cat $(PIN_CHECK)/bad/diff.log; echo "ci-pins-bad: the moved pin shows in the diff, as it must"; \
	fi
	awk -F, 'BEGIN {OFS = ","} $$1 == "west" && $$2 == 0 {$$3 = "s_axis_tdata[1]"} \
	  $$1 == "west" && $$2 == 1 {$$3 = "s_axis_tdata[0]"} {print}' $(PIN_CHECK)/pin_order.csv > $(PIN_CHECK)/bad/swapped.csv
	$(call expect_failure,$(call check_sequence,$(PIN_CHECK)/bad/swapped.csv),$(PIN_CHECK)/bad/sequence.log,pin table with two ports swapped)

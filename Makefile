# dcmp build: synthesis through global placement, pictures and checks.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk

# Level that the flow builds: the base revision by default, LEVEL=dcmp_900 for the speed grade
# or LEVEL=dcmp_l3 for the three-lane derivative, whose settings stand in flow/speed_grade.mk and
# flow/three_lane.mk. The ECO revision is built by flow/eco.mk, the metal revision by flow/metal.mk.
SPEED_LEVEL := dcmp_900
L3_LEVEL := dcmp_l3
LEVEL_SETTINGS :=
ifeq ($(LEVEL),$(SPEED_LEVEL))
include flow/speed_grade.mk
endif
ifeq ($(LEVEL),$(L3_LEVEL))
include flow/three_lane.mk
endif

PYTHON ?= python3
DESIGN_JSON ?= design.json
BUILD ?= build/$(TOP)
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/dcmp.sdc
RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON))
IMAGES ?= doc/images

export BUILD SDC_FUNC SDC_SHIFT

.PHONY: all views synth floorplan place picture images check-floorplan check-floorplan-bad early early-eco early-speed ci-flow clean eco-rtl FORCE
FORCE:

all: place

# ---------------------------------------------------------------------------
# ECO revision's RTL: a copy of rtl/ with the patch in eco/ applied

ECO_BUILD ?= build/dcmp_eco
ECO_PATCH := eco/dcmp_eco.patch

$(ECO_BUILD)/rtl.key: FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCH) $(sort $(wildcard rtl/*.sv))

$(ECO_BUILD)/rtl/patched: $(ECO_BUILD)/rtl.key
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp rtl/*.sv $(ECO_BUILD)/rtl/
	patch -s -p2 -d $(ECO_BUILD)/rtl -i $(abspath $(ECO_PATCH))
	touch $@

eco-rtl: $(ECO_BUILD)/rtl/patched

# The three-lane derivative's RTL: the ECO's, the metal revision's and its own patch, in order
L3_BUILD ?= build/$(L3_LEVEL)
L3_PATCHES := eco/dcmp_eco.patch eco/dcmp_m1.patch eco/dcmp_l3.patch

$(L3_BUILD)/rtl.key: FORCE
	@mkdir -p $(L3_BUILD)
	@$(PYTHON) flow/stamp.py $@ $(L3_PATCHES) $(sort $(wildcard rtl/*.sv))

$(L3_BUILD)/rtl/patched: $(L3_BUILD)/rtl.key
	rm -rf $(L3_BUILD)/rtl
	mkdir -p $(L3_BUILD)/rtl
	cp rtl/*.sv $(L3_BUILD)/rtl/
	for patch in $(L3_PATCHES); do patch -s -p2 -d $(L3_BUILD)/rtl -i $(abspath .)/$$patch; done
	touch $@

.PHONY: l3-rtl
l3-rtl: $(L3_BUILD)/rtl/patched

# The ECO revision's, the speed grade's and the derivative's descriptions name a patched copy.
RTL_STAGE := $(if $(filter design_eco.json design_900.json,$(notdir $(DESIGN_JSON))),eco-rtl) \
  $(if $(filter design_l3.json,$(notdir $(DESIGN_JSON))),l3-rtl)

# ---------------------------------------------------------------------------
# Synthesis

$(BUILD)/synth.key: FORCE $(RTL_STAGE)
	@mkdir -p $(BUILD)
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) \
	  -- "LANES=$(LANES)" "SYNTH_LIBERTY=$(SYNTH_LIBERTY)" "MACRO_LIBERTY=$(MACRO_LIBERTY)"

$(BUILD)/1_synth.v: $(BUILD)/synth.key
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl_files.f
	$(call synth_command,$(BUILD)) > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	$(PYTHON) flow/cell_summary.py $@ --top $(TOP) --macros "$(MACROS)" --slvt-limit $(SLVT_LIMIT_PCT) \
	  | tee $(BUILD)/synth_summary.txt

# The netlist must hold five macros a lane, and the RTL top's default must be the level's lane
# count, so that no level goes on with another level's lanes.
RTL_TOP = $(filter %/$(TOP).sv,$(RTL_FILES))
lane_check = $(PYTHON) flow/lane_check.py $(1) --top $(TOP) --lanes $(LANES) --rtl-top $(2) --macros "$(MACROS)"

$(BUILD)/lane_check.txt: $(BUILD)/1_synth.v flow/lane_check.py
	$(call lane_check,$<,$(RTL_TOP)) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

synth: $(BUILD)/1_synth.v $(BUILD)/lane_check.txt

# The check must refuse a four-lane build for a three-lane level: the base's netlist and RTL
.PHONY: lane-check-bad
lane-check-bad: build/$(TOP)/1_synth.v
	mkdir -p $(BUILD)/bad
	$(call expect_failure,$(call lane_check,build/$(TOP)/1_synth.v,rtl/$(TOP).sv),$(BUILD)/bad/lane_check.log,a four-lane build)

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, power grid and scan flops

# Run-time copy of the input buffer's abstract (see flow/settings.mk)
$(VIEWS)/fakeregfile_128x64.lef: flow/macro_views.py
	$(PYTHON) flow/macro_views.py --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $@

views: $(VIEWS)/fakeregfile_128x64.lef

$(BUILD)/outline.tcl: $(BUILD)/1_synth.v flow/outline.py $(VIEWS)/fakeregfile_128x64.lef
	$(PYTHON) flow/outline.py --netlist $< --side $(OUTLINE_SIDE) --margin $(CORE_MARGIN) \
	  --target-pct $(CELL_UTILIZATION_PCT) --macros "$(MACROS)" --lefs "$(CELL_LEFS) $(MACRO_LEFS)" \
	  --out $@ | tee $(BUILD)/outline.txt

# The side that a routed layout's cell area asks for (taps and buffers in, fill out), by which a
# level's S is fixed after its first full pass: make outline-side, or make l3-outline-side.
.PHONY: outline-side
outline-side:
	area=$$($(PYTHON) scripts/utilization.py --def $(BUILD)/6_final.def --lefs "$(CELL_LEFS) $(MACRO_LEFS)" \
	  --target-pct $(CELL_UTILIZATION_PCT) --report-only | awk '$$1 == "cell" && $$2 == "area" {print $$3}'); \
	test -n "$$area" || { echo "FAIL no cell area from $(BUILD)/6_final.def"; exit 1; }; \
	$(PYTHON) flow/outline.py --netlist $(BUILD)/1_synth.v --side auto --cell-area $$area --margin $(CORE_MARGIN) \
	  --target-pct $(CELL_UTILIZATION_PCT) --macros "$(MACROS)" --lefs "$(CELL_LEFS) $(MACRO_LEFS)" \
	  --out $(BUILD)/outline_side.tcl | tee $(BUILD)/outline_side.txt

$(BUILD)/pin_order.txt: flow/pin_order.py $(BUILD)/1_synth.v $(BUILD)/outline.tcl
	$(PYTHON) flow/pin_order.py --netlist $(BUILD)/1_synth.v --top $(TOP) --outline $(BUILD)/outline.tcl \
	  --west-layers "$(WEST_PIN_LAYERS)" --east-layers "$(EAST_PIN_LAYERS)" --north-layers "$(NORTH_PIN_LAYERS)" --out $@

$(BUILD)/floorplan.key: FORCE $(BUILD)/1_synth.v $(BUILD)/lane_check.txt $(BUILD)/outline.tcl $(BUILD)/pin_order.txt
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/1_synth.v $(BUILD)/outline.tcl $(BUILD)/pin_order.txt \
	  flow/common.tcl flow/macro_derate.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl flow/settings.mk $(LEVEL_SETTINGS) $(SDC_FILES) \
	  $(MACRO_LEFS)

$(BUILD)/2_floorplan.def: $(BUILD)/floorplan.key
	$(call layout_command,flow/floorplan.tcl,$(BUILD)/2_floorplan.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/2_floorplan.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.def

# ---------------------------------------------------------------------------
# Global placement, scan stitching and repair

$(BUILD)/place.key: FORCE $(BUILD)/2_floorplan.def
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/2_floorplan.def flow/common.tcl flow/macro_derate.tcl flow/place.tcl flow/spare_padding.tcl \
	  flow/spare_pool.tcl flow/scan_stitch.tcl flow/settings.mk $(LEVEL_SETTINGS) $(SDC_FILES)

$(BUILD)/3_place.def: $(BUILD)/place.key
	$(call layout_command,flow/place.tcl,$(BUILD)/3_place.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/3_place.log; exit 1; }

$(BUILD)/3_place_density.txt: $(BUILD)/3_place.def flow/density.py flow/def_layout.py
	$(PYTHON) flow/density.py --def $< --lefs "$(CELL_LEFS) $(MACRO_LEFS)" --macros "$(MACROS)" > $@
	cat $@

place: $(BUILD)/3_place.def $(BUILD)/3_place_density.txt

# ---------------------------------------------------------------------------
# Pictures

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_picture.log; exit 1; }
	test -s $@

picture: $(BUILD)/3_place.png

# Small pictures for the documents, at 0.4 um a pixel
IMAGE_STAGE ?= 3_place

images: $(BUILD)/$(IMAGE_STAGE).def flow/picture.tcl
	mkdir -p $(IMAGES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(IMAGES)/$(IMAGE_NAME)_place.png PICTURE_RESOLUTION=0.4 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/images.log 2>&1 \
	  || { tail -20 $(BUILD)/images.log; exit 1; }

# ---------------------------------------------------------------------------
# Checks

check-floorplan: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.mk $(addprefix --settings ,$(LEVEL_SETTINGS)) --build $(BUILD)

# A copy of the placed layout with one macro mirrored about x, which the check must refuse.
check-floorplan-bad: $(BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --make-bad $< --out $(BUILD)/bad/3_place_flipped.def
	if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/bad/3_place_flipped.def \
	     --settings flow/settings.mk $(addprefix --settings ,$(LEVEL_SETTINGS)) --build $(BUILD) > $(BUILD)/bad/check.log 2>&1; then \
	  echo "check_floorplan.py passed a flipped macro"; exit 1; \
	else \
	  grep FAIL $(BUILD)/bad/check.log; echo "check_floorplan.py refused the flipped macro, as it must"; \
	fi

SIGNOFF_CONFIG ?= signoff/dcmp.toml

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/dcmp.early

# CI places only the base, so the other levels' early runs read their synthesized netlists.
early-eco: $(ECO_BUILD)/1_synth.v
	signoff run $(ECO_SIGNOFF_CONFIG) --early $< --out build/signoff/dcmp_eco.early

early-speed:
	$(MAKE) --no-print-directory synth LEVEL=$(SPEED_LEVEL)
	signoff run signoff/$(SPEED_LEVEL).toml --early build/$(SPEED_LEVEL)/1_synth.v --out build/signoff/$(SPEED_LEVEL).early

ci-flow: place check-floorplan check-floorplan-bad

# ---------------------------------------------------------------------------
# Testbench targets outside sign-off

BENCH_MODELS = $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)
include tb/bench.mk

# ---------------------------------------------------------------------------
# Continuous integration: the README's test command

CI_STEPS ?= ci-model ci-eco-sat ci-cases ci-signoff ci-signoff-eco ci-signoff-m1 ci-signoff-l3 ci-flow ci-pins early early-eco \
  early-speed early-m1 early-l3 equiv ci-benches

.PHONY: ci ci-model ci-eco-sat ci-cases ci-signoff ci-signoff-eco ci-signoff-m1 ci-signoff-l3 early-m1 early-l3 ci-benches

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest model -q

# The ECO's exact comparison on small netlists, a wrong one among them
ci-eco-sat:
	$(PYTHON) -m pytest tests/eco -q

# The committed vectors must be what the generator writes now.
ci-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases > /dev/null
	diff -r -x slow_copies tests/cases build/cases

# Testbench runs outside sign-off's bench; make signoff also runs the bad inputs that each must fail on
ci-benches:
	$(MAKE) --no-print-directory bench-short-streams bench-control-window

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The ECO revision's RTL is the patched copy that make eco-rtl writes.
ci-signoff-eco: eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco

# The metal revision's RTL shares every file but three with the ECO revision's, whose coverage and
# mutants CI already runs, so CI runs its bench alone; make signoff runs the rest.
ci-signoff-m1: m1-rtl
	signoff run $(M1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_m1

# The three-lane derivative's bench runs every test at three lanes, in place of the three-lane
# bench build that CI ran before. Its coverage and mutant draws take longer than CI's 20 minutes
# leave with five levels (release 1.4's CI took 19.4 minutes with four), so make signoff runs
# them; its elaborated logic differs from the four-lane levels' (the header's divider and the
# egress queues), so the four-lane draws do not stand in for them.
ci-signoff-l3: l3-rtl
	signoff run signoff/$(L3_LEVEL).toml --only lock,design,bench --out build/signoff/ci_l3

early-l3:
	$(MAKE) --no-print-directory synth LEVEL=$(L3_LEVEL)
	signoff run signoff/$(L3_LEVEL).toml --early build/$(L3_LEVEL)/1_synth.v --out build/signoff/$(L3_LEVEL).early

# ---------------------------------------------------------------------------
# The speed grade's targets: speed-TARGET is make TARGET LEVEL=dcmp_900, for example
# make speed-gds or make speed-checks.

speed-%: FORCE
	$(MAKE) --no-print-directory $* LEVEL=$(SPEED_LEVEL)

# The derivative's targets: l3-TARGET is make TARGET LEVEL=dcmp_l3, for example make l3-gds.
l3-%: FORCE
	$(MAKE) --no-print-directory $* LEVEL=$(L3_LEVEL)

# Equivalence of the derivative's final netlist with its patched RTL, as the ECO's is run
.PHONY: equiv-l3 equiv-l3-bad

equiv-l3:
	$(MAKE) --no-print-directory equiv LEVEL=$(L3_LEVEL) EQUIV_NETLIST=$(L3_BUILD)/6_final.v

equiv-l3-bad:
	$(MAKE) --no-print-directory equiv-bad LEVEL=$(L3_LEVEL) EQUIV_NETLIST=$(L3_BUILD)/6_final.v

# ---------------------------------------------------------------------------
# Sign-off: every level from its sources to GDS (the base, the ECO on the base's routed
# database, the speed grade and the three-lane derivative through their own flows, and the metal
# revision on the ECO's final layout), the sign-off command on each, the derivative's second
# mutant draw, the team's equivalence proofs of the ECO and metal netlists, and the project's own
# checks on each. Two sign-off runs go side by side on half the cores each, and the next starts as
# one ends: with three side by side the kernel killed one for memory twice in release 1.4's runs,
# once beside a CI run and once with nothing else running (runs/release_1_4.rst). Every run and
# check goes ahead even when another fails, so that every miss is known, and the target fails if
# any does. SIGNOFF_FLAGS=--record writes the figures of every run into runs/signoff.csv.

.PHONY: signoff

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
ECO_CHECKS ?= build/checks_eco
# The recipe's shell stops at a failing command, so each run's status is caught and written down.
signoff_run = signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1 \
  && echo 0 > build/signoff/$(2).rc || echo $$? > build/signoff/$(2).rc
# The derivative's second draw of mutants, which its full run does not make
l3_seed2_run = signoff run signoff/$(L3_LEVEL).toml --only mutants --seed 2 -j $(SIGNOFF_JOBS) \
  --out build/signoff/$(L3_LEVEL)_seed2 > build/signoff/$(L3_LEVEL)_seed2.log 2>&1 \
  && echo 0 > build/signoff/$(L3_LEVEL)_seed2.rc || echo $$? > build/signoff/$(L3_LEVEL)_seed2.rc

signoff: gds eco-gds speed-gds m1-synth m1-gds l3-gds
	@status=0; mkdir -p build/signoff; rm -f build/signoff/*.rc; \
	$(PYTHON) flow/frozen_except.py $(ECO_BUILD)/eco_joins.txt $(ECO_SIGNOFF_CONFIG) --check || status=1; \
	( $(call signoff_run,$(SIGNOFF_CONFIG),dcmp) ) & \
	( $(call signoff_run,$(ECO_SIGNOFF_CONFIG),dcmp_eco) ) & \
	wait -n || true; \
	( $(call signoff_run,signoff/$(SPEED_LEVEL).toml,$(SPEED_LEVEL)) ) & \
	wait -n || true; \
	( $(call signoff_run,$(M1_SIGNOFF_CONFIG),dcmp_m1) ) & \
	wait -n || true; \
	( $(call signoff_run,signoff/$(L3_LEVEL).toml,$(L3_LEVEL)) ) & \
	wait -n || true; \
	( $(l3_seed2_run) ) & \
	wait || true; \
	for level in dcmp dcmp_eco $(SPEED_LEVEL) dcmp_m1 $(L3_LEVEL) $(L3_LEVEL)_seed2; do \
	  tail -n 2 build/signoff/$$level.log || true; \
	  test "$$(cat build/signoff/$$level.rc 2> /dev/null)" = 0 || { echo "FAIL sign-off run of $$level"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory equiv-eco EQUIV_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory equiv-m1 EQUIV_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory equiv-l3 EQUIV_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) DESIGN_JSON=$(ECO_DESIGN_JSON) \
	  CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k checks check-same_slot LEVEL=$(SPEED_LEVEL) CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory m1-checks || status=1; \
	$(MAKE) --no-print-directory -k checks LEVEL=$(L3_LEVEL) CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory bench-slow-copies || status=1; \
	$(MAKE) --no-print-directory ci-benches bench-short-streams-bad bench-control-window-bad || status=1; \
	$(MAKE) --no-print-directory l3-spare-access-clean || status=1; \
	$(MAKE) --no-print-directory l3-index-proofs l3-index-proofs-bad || status=1; \
	$(MAKE) --no-print-directory l3-mutant-proofs l3-mutant-proofs-bad l3-mutant-counterexample || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

include flow/backend.mk
include flow/eco.mk
include flow/metal.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/path_groups.mk
include scripts/clock_arrival.mk
include formal/index_l3.mk
include formal/mutants_l3.mk

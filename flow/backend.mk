# Clock tree, routing and finishing: settings by stage, then the make rules.

# Fast corner: the slow corner's cells at FF, and the macros' typical views again
fast_libraries = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz
export FAST_LIBERTY ?= $(call fast_libraries,LVT) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
  $(call fast_libraries,RVT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $(call fast_libraries,SLVT) $(MACRO_LIBERTY)

# Clock tree, times in ps
# Port registers must lie within PORT_SKEW_PCT of the core period from the mean clock arrival.
# The static and asynchronous inputs are left out of that check.
export CORE_PERIOD ?= 1250
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW ?= 40
export CTS_WIRE_LAYER ?= M5
export PORT_SKEW_PCT ?= 5
export STATIC_INPUTS ?= test_mode scan_en rst_n apb_presetn

# Timing repair, in ps
# The hold margin covers the difference between the flow's extraction and the sign-off timer's,
# which was about 1 ps on the first routed trial.
export SETUP_MARGIN ?= 0
export HOLD_MARGIN ?= 5
# Hold checks at the macro pins: 7 ps on the typical 50 ps, the largest gap between the flow's and
# sign-off's hold slack over the 770 macro pins under 40 ps on the 1.0 layout (runs/sram_hold.rst).
export MACRO_HOLD_DERATE ?= 1.14
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# A second slew repair after hold repair, and a second hold repair without the smallest delay
# cell (flow/route.tcl). Off where the first pass leaves no slew over the limit, since it costs
# 30 um2 of hold cells on the four-lane outline, which its utilization band cannot take.
export HOLD_SLEW_REPAIR ?= 0

# Routing
# M1 carries the cell pins and rails, so signal wires start on M2.
export ROUTE_MIN_LAYER ?= M2
export ROUTE_MAX_LAYER ?= $(MAX_ROUTING_LAYER)
export ROUTE_CLOCK_MIN_LAYER ?= M4
export ROUTE_LAYER_ADJUSTMENT ?= 0.25
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Finishing
export FILL_CELLS ?= $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_CELLS ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY ?= fake.*
export KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
export KLAYOUT_LAYERS ?= $(PLATFORM_DIR)/KLayout/asap7.lyp

cts_settings = SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) MACRO_HOLD_DERATE=$(MACRO_HOLD_DERATE) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)" \
  FAST_LIBERTY="$(FAST_LIBERTY)" STATIC_INPUTS="$(STATIC_INPUTS)"
route_settings = $(cts_settings) ROUTE_MIN_LAYER=$(ROUTE_MIN_LAYER) ROUTE_MAX_LAYER=$(ROUTE_MAX_LAYER) \
  ROUTE_CLOCK_MIN_LAYER=$(ROUTE_CLOCK_MIN_LAYER) ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT) \
  RCX_RULES=$(RCX_RULES) HOLD_SLEW_REPAIR=$(HOLD_SLEW_REPAIR)
final_settings = $(route_settings) FILL_CELLS="$(FILL_CELLS)"

.PHONY: cts route final gds backend-images timing-tables

# ---------------------------------------------------------------------------
# Clock tree

$(BUILD)/cts.key: FORCE $(BUILD)/3_place.def
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/3_place.odb flow/backend.tcl flow/macro_derate.tcl flow/cts.tcl flow/spare_padding.tcl flow/settings.mk $(LEVEL_SETTINGS) \
	  $(SDC_FILES) -- $(cts_settings)

$(BUILD)/4_cts.def: $(BUILD)/cts.key
	$(call layout_command,flow/cts.tcl,$(BUILD)/4_cts.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/4_cts.log; exit 1; }
	cat $(BUILD)/4_cts_summary.txt

cts: $(BUILD)/4_cts.def

# ---------------------------------------------------------------------------
# Routing

$(BUILD)/route.key: FORCE $(BUILD)/4_cts.def
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/4_cts.odb flow/backend.tcl flow/macro_derate.tcl flow/route.tcl flow/spare_padding.tcl flow/settings.mk $(LEVEL_SETTINGS) \
	  $(SDC_FILES) -- $(route_settings)

$(BUILD)/5_route.def: $(BUILD)/route.key
	$(call layout_command,flow/route.tcl,$(BUILD)/5_route.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/5_route.log; exit 1; }
	cat $(BUILD)/5_route_summary.txt

$(BUILD)/5_route_congestion.png: $(BUILD)/5_route.def flow/congestion_picture.py
	$(PYTHON) flow/congestion_picture.py --usage $(BUILD)/5_route_usage.txt --out $@

route: $(BUILD)/5_route.def $(BUILD)/5_route_congestion.png

# ---------------------------------------------------------------------------
# Fill, final database, netlist and parasitics

$(BUILD)/final.key: FORCE $(BUILD)/5_route.def
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/5_route.odb flow/backend.tcl flow/macro_derate.tcl flow/finish.tcl flow/settings.mk $(LEVEL_SETTINGS) \
	  $(SDC_FILES) -- $(final_settings)

$(BUILD)/6_final.def: $(BUILD)/final.key
	$(call layout_command,flow/finish.tcl,$(BUILD)/6_final.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/6_final.log; exit 1; }
	cat $(BUILD)/6_final_summary.txt

final: $(BUILD)/6_final.def

# ---------------------------------------------------------------------------
# GDS: the cells' layouts merged under the final DEF

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd in_def=$< -rd out_gds=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	tail -3 $(BUILD)/6_final_gds.log

$(BUILD)/6_final_layout.png: $(BUILD)/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd out=$@ -rd width=600 -rd layers=$(KLAYOUT_LAYERS) > $(BUILD)/6_final_layout.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final_layout.log; exit 1; }

gds: $(BUILD)/6_final.gds $(BUILD)/6_final_layout.png

IMAGE_NAME ?= dcmp

backend-images: $(BUILD)/6_final_layout.png $(BUILD)/5_route_congestion.png
	mkdir -p $(IMAGES)
	cp $(BUILD)/6_final_layout.png $(IMAGES)/$(IMAGE_NAME)_layout.png
	cp $(BUILD)/5_route_congestion.png $(IMAGES)/$(IMAGE_NAME)_congestion.png

# ---------------------------------------------------------------------------
# Hold endpoints at FF, the decode loop's paths at SS and every net's setup slack, of a finished
# layout. The ECO's patch step reads the base's net slack.

TABLE_BUILD ?= $(BUILD)

timing-tables:
	TABLE_BUILD=$(TABLE_BUILD) $(final_settings) $(call layout_command,flow/timing_tables.tcl,$(TABLE_BUILD)/6_final_tables.log) \
	  > /dev/null 2>&1 || { tail -30 $(TABLE_BUILD)/6_final_tables.log; exit 1; }
	head -5 $(TABLE_BUILD)/6_final_loop_paths.txt

$(BUILD)/tables.key: FORCE $(BUILD)/6_final.def
	@$(PYTHON) flow/stamp.py $@ $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef \
	  flow/backend.tcl flow/macro_derate.tcl flow/timing_tables.tcl flow/settings.mk $(SDC_FILES) -- $(final_settings)

$(BUILD)/6_final_net_slack.tsv: $(BUILD)/tables.key
	$(MAKE) --no-print-directory timing-tables TABLE_BUILD=$(BUILD)

# ---------------------------------------------------------------------------
# Pin-access trial of the spare pool on a finished layout (flow/spare_access.tcl). The spares
# that it cannot reach go on the level's list of spares that a metal change must avoid. A session
# that the router stops for pins without access points ends with status 3, and the next one
# leaves out the spares that its log names.

# The trial reads the layout and never starts the flow, so that it can read the ECO revision's too:
# make spare-access SPARE_ACCESS_DEF=build/dcmp_eco/6_final.def SPARE_ACCESS_OUT=build/dcmp_eco/spare_access
SPARE_ACCESS_DEF ?= $(BUILD)/6_final.def
SPARE_ACCESS_OUT ?= $(dir $(SPARE_ACCESS_DEF))spare_access
SPARE_ACCESS_ROUNDS ?= 4
spare_access_settings = $(route_settings) SPARE_ACCESS_OUT=$(SPARE_ACCESS_OUT) SPARE_ACCESS_DEF=$(SPARE_ACCESS_DEF) \
  SPARE_PREFIX=spare_ METAL_ROUTE_CALLS=4

.PHONY: spare-access
spare-access:
	test -f $(SPARE_ACCESS_DEF) || { echo "FAIL no layout $(SPARE_ACCESS_DEF)"; exit 1; }
	rm -rf $(SPARE_ACCESS_OUT)
	mkdir -p $(SPARE_ACCESS_OUT)
	touch $(SPARE_ACCESS_OUT)/no_access.txt
	for round in $$(seq $(SPARE_ACCESS_ROUNDS)); do \
	  log=$(SPARE_ACCESS_OUT)/spare_access_$$round.log; \
	  status=0; $(spare_access_settings) $(call layout_command,flow/spare_access.tcl,$$log) > /dev/null 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq $(SPARE_ACCESS_ROUNDS) ]; then tail -20 $$log; exit 1; fi; \
	  grep -o 'No access point for [^/ ]*' $$log | awk '{print $$5}' | sort -u >> $(SPARE_ACCESS_OUT)/no_access.txt; \
	  echo "round $$round: the router stopped at $$(sort -u $(SPARE_ACCESS_OUT)/no_access.txt | wc -l) spares without access points"; \
	done; \
	tail -1 $$log
	awk '!/^#/ && $$5 != "reached"' $(SPARE_ACCESS_OUT)/spare_access.txt

# The same trial, failing when any spare gate is left unreached (a level whose pool can still move)
.PHONY: spare-access-clean
spare-access-clean: spare-access
	test -s $(SPARE_ACCESS_OUT)/spare_access.txt
	awk '!/^#/ && $$5 != "reached" { bad++; print } !/^#/ { tried++ } \
	  END { if (!tried || bad) { print "FAIL " bad + 0 " of " tried + 0 " spare gates not reached"; exit 1 } \
	  print "spare access: all " tried " spare gates reached" }' $(SPARE_ACCESS_OUT)/spare_access.txt

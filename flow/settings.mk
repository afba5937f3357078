# Flow settings by stage. Exported, so that the stage scripts read them as environment variables.

# Design
export TOP ?= dcmp
export LANES ?= 4
export THREADS ?= 8

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACROS ?= fakeregfile_128x64 fakeram_256x64 fakeram7_128x64
# The kit's fakeregfile_128x64 abstract runs its M4 supply rails from 24 nm beside the signal
# pins, closer than the M4 spacing rule, so no wire to those pins is legal. The flow reads a
# copy written by flow/macro_views.py with the rails starting 0.1 um in, where the abstract's
# own M4 obstruction starts; the other macros are read as shipped.
export VIEWS ?= build/views
export MACRO_LEFS ?= $(VIEWS)/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBERTY ?= $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Slow corner cells: LVT leads and gives the flops, RVT follows, SLVT only for logic.
vt_libraries = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz
export SYNTH_LIBERTY ?= $(call vt_libraries,LVT) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(call vt_libraries,RVT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(call vt_libraries,SLVT)
export SLOW_LIBERTY ?= $(SYNTH_LIBERTY) $(MACRO_LIBERTY)
export SLVT_LIMIT_PCT ?= 25
# Margin on the macros' typical-only views in the layout stages (flow/macro_derate.tcl), from the
# kit's RVT flops' clock-to-output delay at the slow and the fast corner against typical.
export MACRO_LATE_DERATE ?= 1.47
export MACRO_EARLY_DERATE ?= 0.72

# Floorplan
# Side fixed at RTL freeze from the routed cell area, for 52% of the free area (runs/rtl_freeze.rst)
export OUTLINE_SIDE ?= 191.16
export CELL_UTILIZATION_PCT ?= 52
export CORE_MARGIN ?= 1.35
export SITE ?= asap7sc7p5t
export OB_CHANNEL ?= 8.64
export TABLE_GAP ?= 0.216
export MACRO_PIN_HALO ?= 1.08
export MACRO_ROW_HALO ?= 1.08
export TABLE_FACE_BAND ?= 3.24
export TABLE_FACE_DENSITY ?= 50
export TABLE_ROW_GAP_DENSITY ?= 0
export TAP_CELL ?= TAPCELL_ASAP7_75t_L
export TAP_DISTANCE ?= 25
export DECODE_CHANNEL ?= 38.1
export WEST_PIN_LAYERS ?= M6
export EAST_PIN_LAYERS ?= M4 M6
export NORTH_PIN_LAYERS ?= M5 M7

# Power grid
export SUPPLY_PIN_LAYERS ?= M8 M9

# Scan
export SCAN_CHAINS_CORE ?= 15
export SCAN_BALANCE_PCT ?= 5
export SCAN_SYNC_FIRST_STAGE ?= *.first$$*

# Spare cells (flow/spare_pool.tcl), placed after the first global placement of the base. The kit
# has no 2:1 mux, so a cluster's AO22 serves as one with an inverter. The pitch gives about 0.4% of
# the cell area in uniform clusters. Each dense site holds three spares of every kind for each cell
# that the trial metal patch puts there (runs/spare_pool.rst).
export SPARE_POOL ?= 1
export SPARE_VT ?= R
export SPARE_CLUSTER ?= NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 1 SDFHx1 1
export SPARE_PITCH ?= 24
export SPARE_GROUP_SIZE ?= 16
export SPARE_TABLE_PORT ?= AOI21x1 6 INVx1 3 NAND2x1 6
export SPARE_APB ?= AO22x1 51 AOI21x1 12 INVx1 69 NAND2x1 96 NOR2x1 72 OAI21x1 30 SDFHx1 3
export SPARE_APB_ANCHOR ?= u_apb.read_hold* u_apb.request_address* u_apb.state* u_apb.pready* u_apb.pslverr* u_apb.prdata*
export SPARE_REACH ?= 25

# Placement
export PLACE_DENSITY ?= 0.60
export SLEW_MARGIN ?= 30
export CAP_MARGIN ?= 10
export MIN_ROUTING_LAYER ?= M1
export MAX_ROUTING_LAYER ?= M7
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*

# Clock arrivals of two finished layouts, sink by sink. Neither target starts the flow.

ARRIVAL_DIR ?= build/clock_arrival
ARRIVAL_BEFORE ?= dcmp_eco
ARRIVAL_AFTER ?= dcmp_m1
ARRIVAL_CHANGED ?= build/$(ARRIVAL_AFTER)/metal_changed.txt
ARRIVAL_THRESHOLD_PS ?= 0.1

# Sign-off runs of the two levels, LEVEL=FOLDER, whose func reports are compared too
ARRIVAL_SIGNOFF ?=

# Parasitics of a level at a corner, the flow's unless ARRIVAL_SPEF_LEVEL_CORNER names another
arrival_spef = $(or $(ARRIVAL_SPEF_$(1)_$(2)),build/$(1)/6_final_$(2).spef)

# One corner's timing needs few threads.
ARRIVAL_THREADS ?= 4

# Table of one level at one corner: $(1) level, $(2) corner, $(3) database, $(4) SPEF, and $(5) a DEF
# to read and extract into that SPEF in place of the database.
define arrival_table
	ARRIVAL_DEF=$(strip $(5)) ARRIVAL_CORNER=$(2) ARRIVAL_TABLE=$(ARRIVAL_DIR)/$(1)_$(2).tsv \
	  ARRIVAL_LIBERTY="$(if $(filter fast,$(2)),$(FAST_LIBERTY),$(SLOW_LIBERTY))" ARRIVAL_DB=$(3) ARRIVAL_SPEF=$(4) \
	  $(call layout_command,scripts/clock_arrival.tcl,$(ARRIVAL_DIR)/$(1)_$(2).log) > /dev/null 2>&1 \
	  || { tail -20 $(ARRIVAL_DIR)/$(1)_$(2).log; exit 1; }

endef

arrival_compare = $(PYTHON) scripts/clock_arrival.py --tables $(ARRIVAL_DIR) --changed $(ARRIVAL_CHANGED) \
  --threshold $(ARRIVAL_THRESHOLD_PS)

.PHONY: clock-arrival clock-arrival-control

clock-arrival: THREADS = $(ARRIVAL_THREADS)
clock-arrival:
	mkdir -p $(ARRIVAL_DIR)
	$(foreach level,$(ARRIVAL_BEFORE) $(ARRIVAL_AFTER),$(foreach corner,slow fast,\
	  $(call arrival_table,$(level),$(corner),build/$(level)/6_final.odb,$(call arrival_spef,$(level),$(corner)))))
	$(arrival_compare) --before $(ARRIVAL_BEFORE) --after $(ARRIVAL_AFTER) $(if $(ARRIVAL_SIGNOFF),--signoff $(ARRIVAL_SIGNOFF)) \
	  --sinks-out $(ARRIVAL_DIR)/sinks.tsv | tee $(ARRIVAL_DIR)/clock_arrival.txt

# Control: the earlier level against itself, read from its DEF and extracted again as the metal
# stage extracts, so that a change seen by clock-arrival cannot come from the way of extraction.
control_level = $(ARRIVAL_BEFORE)_def

clock-arrival-control: THREADS = $(ARRIVAL_THREADS)
clock-arrival-control:
	mkdir -p $(ARRIVAL_DIR)
	$(foreach corner,slow fast,\
	  $(call arrival_table,$(ARRIVAL_BEFORE),$(corner),build/$(ARRIVAL_BEFORE)/6_final.odb,build/$(ARRIVAL_BEFORE)/6_final_$(corner).spef))
	$(foreach corner,slow fast,$(call arrival_table,$(control_level),$(corner),-,$(ARRIVAL_DIR)/$(control_level)_$(corner).spef,\
	  build/$(ARRIVAL_BEFORE)/6_final.def))
	$(arrival_compare) --before $(ARRIVAL_BEFORE) --after $(control_level) | tee $(ARRIVAL_DIR)/control.txt

# Equivalence of the placed, scan-stitched netlist against the RTL of design.json.
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so each job runs
# in the physical folder (cd -P) with its inputs in in/ below it.

EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(BUILD)/3_place.v
EQUIV_CLOCKS ?= clk apb_pclk
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_RESETS ?= rst_n=0 apb_presetn=0
EQUIV_RESET_CYCLES ?= 8
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*
# At three lanes the reference writes an x for each read that can pass the end of a three-entry
# array (SV-276 in ref.log, x in ref.findings). Under free the netlist has to match every value of
# that x, which needs the invariants that keep those indexes below 3, and four runs of up to
# 2,473 s ended without an answer. dont_care lets the netlist's value stand there, as the notes of
# the reference writer ask for where its findings name x, and it proved the derivative in 30 s.
# The four-lane levels have no such read and keep free.
EQUIV_GOLDEN_X ?= $(if $(filter 3,$(LANES)),dont_care,free)
EQUIV_BUDGET_S ?= 1200

# A file of instances that the copy of the netlist takes the RTL's names for, one "OLD NEW" a
# line. eqcheck starts from registers of like names: the metal revision's CONTROL flop, a spare
# named as such, left it without an answer after 1,063 s, and with the RTL's name it proved the
# netlist in 37 s.
EQUIV_RENAME_FILE ?=
EQUIV_LIBERTY ?= $(SYNTH_LIBERTY) $(MACRO_LIBERTY)
SYNTH_HINTS_DIR ?= $(BUILD)/synth_hints

# The proof's own thread count. THREADS is part of the ECO patch key, and a change to it would
# redo the patch and the ECO layout before the proof.
EQUIV_THREADS ?= $(THREADS)

equiv_job_words = --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
  $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) $(foreach item,$(EQUIV_CONSTANTS),--constant $(item)) \
  $(foreach item,$(EQUIV_RESETS),--reset $(item)) --reset-cycles $(EQUIV_RESET_CYCLES) \
  --golden-x $(EQUIV_GOLDEN_X) --budget-wall-s $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS)

.PHONY: equiv equiv-bad

# Placed netlist, without taps, fill and decaps
define place_netlist_script
read_db $(BUILD)/3_place.odb
write_verilog -remove_cells {$(EQUIV_PHYSICAL_CELLS)} $(BUILD)/3_place.v
endef
export place_netlist_script

$(BUILD)/3_place.v: $(BUILD)/3_place.def
	@mkdir -p $(EQUIV_DIR)
	printf '%s\n' "$$place_netlist_script" > $(EQUIV_DIR)/place_netlist.tcl
	$(call layout_command,$(EQUIV_DIR)/place_netlist.tcl,$(EQUIV_DIR)/place_netlist.log) > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/place_netlist.log; exit 1; }
	test -s $@

# Reference: the RTL as word-level cells, macros as boxes, scan outputs left out
$(EQUIV_DIR)/ref.key: FORCE
	@$(PYTHON) flow/stamp.py $@ $(DESIGN_JSON) $(RTL_FILES) tools/equiv.mk \
	  -- "TOP=$(TOP)" "LANES=$(LANES)" "EQUIV_LIBERTY=$(EQUIV_LIBERTY)" "MACROS=$(MACROS)" \
	  "EQUIV_SCAN_OUTPUTS=$(EQUIV_SCAN_OUTPUTS)"

$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/ref.key
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	  $(foreach macro,$(MACROS),--blackbox $(macro)) $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	test -f $@.boxes

# Netlist copy without the scan outputs, which the reference lacks
define scan_outputs_script
foreach lef [concat $$::env(TECH_LEF) $$::env(CELL_LEFS) $$::env(MACRO_LEFS)] { read_lef $$lef }
read_verilog $(EQUIV_NETLIST)
link_design $(TOP)
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$$bterm getName]
  foreach port {$(EQUIV_SCAN_OUTPUTS)} {
    if {$$name eq $$port || [string first "$$port\[" $$name] == 0} {
      odb::dbBTerm_destroy $$bterm
      incr removed
      break
    }
  }
}
if {!$$removed} { puts "FAIL: no scan outputs {$(EQUIV_SCAN_OUTPUTS)} in $(EQUIV_NETLIST)"; exit 1 }
puts "removed $$removed scan output bits"
set renames {}
if {$$::env(EQUIV_RENAME_FILE) ne ""} {
  set file [open $$::env(EQUIV_RENAME_FILE) r]
  set renames [split [string trim [read $$file]] \n]
  close $$file
}
foreach line $$renames {
  lassign [split $$line " "] old new
  set inst [[ord::get_db_block] findInst $$old]
  if {$$inst eq "NULL"} { puts "FAIL: no instance $$old to rename"; exit 1 }
  $$inst rename $$new
  puts "renamed $$old to $$new"
}
write_verilog $(EQUIV_DIR)/in/net.v
endef
export scan_outputs_script

$(EQUIV_DIR)/net.key: FORCE $(EQUIV_NETLIST)
	@$(PYTHON) flow/stamp.py $@ $(EQUIV_NETLIST) tools/equiv.mk $(EQUIV_RENAME_FILE) \
	  -- "EQUIV_SCAN_OUTPUTS=$(EQUIV_SCAN_OUTPUTS)"

$(EQUIV_DIR)/in/net.v: $(EQUIV_DIR)/net.key
	@mkdir -p $(@D)
	printf '%s\n' "$$scan_outputs_script" > $(EQUIV_DIR)/scan_outputs.tcl
	EQUIV_RENAME_FILE=$(EQUIV_RENAME_FILE) $(call layout_command,$(EQUIV_DIR)/scan_outputs.tcl,$(EQUIV_DIR)/scan_outputs.log) > /dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/scan_outputs.log; exit 1; }
	test -s $@

# Job, written anew on every call: synthesis hints join it when the synthesis keeps them
$(EQUIV_DIR)/job.yaml: FORCE $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/hints
	$(if $(wildcard $(SYNTH_HINTS_DIR)/hints.lec),cp -r $(SYNTH_HINTS_DIR) $(EQUIV_DIR)/in/hints)
	$(PYTHON) tools/equiv_job.py $(equiv_job_words) --root $(EQUIV_DIR) --ref in/ref.v --netlist in/net.v \
	  $(if $(wildcard $(SYNTH_HINTS_DIR)/hints.lec),--hints in/hints) -o $@

# Run a job in folder $(1). Exit code, verdict line and wall time go to exit.txt and summary.txt there.
equiv_run = cd -P $(1) && rm -f exit.txt summary.txt && start=$$(date +%s) && status=0 \
  && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
  && echo $$status > exit.txt \
  && { grep -h 'Found difference\|diagnosis: suspect\|Verdict:' eqcheck.out | sed 's/^.*\[eqcheck\] //' \
       || echo "no verdict line in eqcheck.out"; } > summary.txt \
  && echo "exit $$status, wall $$(( $$(date +%s) - start )) s, job $(1)/job.yaml" >> summary.txt \
  && cat summary.txt

equiv: $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR))
	test "$$(cat $(EQUIV_DIR)/exit.txt)" = 0
	grep -q '^Verdict: EQUIVALENT (exit 0)' $(EQUIV_DIR)/summary.txt

# The same job on a netlist copy with the cell that drives m_axis_tvalid turned into an inverter,
# which eqcheck must find unequal (exit 1). No answer or a refused input does not count as finding
# it. That cell is a buffer in the placed netlist and a hold buffer (HB1xp67) after hold repair.
EQUIV_BAD_DIR ?= $(EQUIV_DIR)/bad

equiv-bad: $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)/in
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_BAD_DIR)/in/
	$(if $(wildcard $(EQUIV_DIR)/in/hints),cp -r $(EQUIV_DIR)/in/hints $(EQUIV_BAD_DIR)/in/hints)
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  bad = re.sub(r'(?:BUFx\d+f?|HB\dxp67)_ASAP7_75t_(\w+)( \S+ \(\.A\(\S+\),\s*\.Y\(m_axis_tvalid\)\);)', r'INVx2_ASAP7_75t_\1\2', text, count=1); \
	  sys.exit('equiv-bad: no buffer or hold buffer drives m_axis_tvalid') if bad == text else open(sys.argv[2], 'w').write(bad)" \
	  $(EQUIV_DIR)/in/net.v $(EQUIV_BAD_DIR)/in/net.v
	diff $(EQUIV_DIR)/in/net.v $(EQUIV_BAD_DIR)/in/net.v > $(EQUIV_BAD_DIR)/change.diff || test $$? = 1
	cat $(EQUIV_BAD_DIR)/change.diff
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_BAD_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_BAD_DIR))
	test "$$(cat $(EQUIV_BAD_DIR)/exit.txt)" = 1 \
	  || { echo "equiv-bad: the changed gate was not found unequal"; exit 1; }
	echo "equiv-bad: the changed gate was found unequal, as it must be"

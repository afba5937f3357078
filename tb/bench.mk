# Testbench builds outside sign-off

# Slow copies of the three-lane RTL. Each is a patch in tests/cases/slow_copies on a copy of
# the derivative's RTL, and the workload run on it must fail the one bound that the change
# aims at, with no other error. A build or run that does not get that far fails the target.
SLOW_BUILD ?= build/slow_copies
SLOW_COPIES := expander_4_bytes segment_end_bubble
SLOW_DEFINES := -DDCMP_ECO -DDCMP_M1
slow_bound_expander_4_bytes := output_bytes_per_cycle
slow_bound_segment_end_bubble := symbols_per_cycle

slow_copy_files = $(patsubst $(L3_BUILD)/rtl/%,$(1)/rtl/%,$(shell $(PYTHON) flow/design_files.py design_l3.json))

.PHONY: bench-slow-copies $(addprefix bench-slow-,$(SLOW_COPIES))

bench-slow-copies: $(addprefix bench-slow-,$(SLOW_COPIES))

$(addprefix bench-slow-,$(SLOW_COPIES)): bench-slow-%: $(L3_BUILD)/rtl/patched tests/cases/slow_copies/%.patch
	rm -rf $(SLOW_BUILD)/$*
	mkdir -p $(SLOW_BUILD)/$*
	cp -r $(L3_BUILD)/rtl $(SLOW_BUILD)/$*/rtl
	patch -s -p1 -d $(SLOW_BUILD)/$*/rtl -i $(abspath tests/cases/slow_copies/$*.patch)
	$(call bench_build_command,$(SLOW_BUILD)/$*/obj,$(SLOW_DEFINES),tb/dcmp_tb.sv $(call slow_copy_files,$(SLOW_BUILD)/$*) $(BENCH_MODELS)) \
	  > $(SLOW_BUILD)/$*/build.log 2>&1 || { tail -20 $(SLOW_BUILD)/$*/build.log; exit 1; }
	@log=$(SLOW_BUILD)/$*/workload.log; bound=$(slow_bound_$*); status=0; \
	timeout 300 $(SLOW_BUILD)/$*/obj/dcmp_tb +test=workload +period_ns=1.25 > $$log 2>&1 || status=$$?; \
	grep "^FIGURE symbols_per_cycle \|^FIGURE output_bytes_per_cycle \|ERROR\|^BENCH" $$log || true; \
	figures=$$(grep -c "^FIGURE \(symbols_per_cycle\|output_bytes_per_cycle\) [0-9.]*$$" $$log || true); \
	errors=$$(grep -c "ERROR" $$log || true); \
	if [ $$status -ne 0 ] || [ $$figures -ne 2 ] || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "$*: the run did not end with both figures and BENCH FAIL (exit $$status), see $$log"; exit 1; \
	elif [ $$errors -ne 1 ] || ! grep -q "ERROR $$bound [0-9.]* below [0-9.]*$$" $$log; then \
	  echo "$*: the run must fail $$bound and nothing else, see $$log"; exit 1; \
	else \
	  echo "$*: fails $$bound and nothing else, as it must"; \
	fi

# CONTROL writes aimed at a tensor's first beat (+test=control_window). The test reads the core
# through hierarchical references, so it is built only with DCMP_PROBES, which no design
# description sets, on the RTL of the metal revision and of the derivative. The floor is the
# least number of writes that must land in the window in a run. The bad run aims every write
# 8 cycles late, where busy has risen, and must fail on the hit count alone.
WINDOW_BUILD ?= build/control_window
WINDOW_LEVELS := dcmp_m1 dcmp_l3
WINDOW_DEFINES := -DDCMP_ECO -DDCMP_M1 -DDCMP_PROBES
WINDOW_FLOOR := 6
WINDOW_RUN = timeout 300 $(WINDOW_BUILD)/$(1)/obj/dcmp_tb +test=control_window +period_ns=1.25 +window_floor=$(WINDOW_FLOOR)
window_design_dcmp_m1 := design_m1.json
window_design_dcmp_l3 := design_l3.json

.PHONY: bench-control-window bench-control-window-bad $(addprefix bench-window-,$(WINDOW_LEVELS)) \
  $(addprefix window-build-,$(WINDOW_LEVELS))

bench-control-window: $(addprefix bench-window-,$(WINDOW_LEVELS))

window-build-dcmp_m1: m1-rtl
window-build-dcmp_l3: l3-rtl

$(addprefix window-build-,$(WINDOW_LEVELS)): window-build-%:
	rm -rf $(WINDOW_BUILD)/$*
	mkdir -p $(WINDOW_BUILD)/$*
	files=$$($(PYTHON) flow/design_files.py $(window_design_$*)); \
	$(call bench_build_command,$(WINDOW_BUILD)/$*/obj,$(WINDOW_DEFINES),tb/dcmp_tb.sv $$files $(BENCH_MODELS)) \
	  > $(WINDOW_BUILD)/$*/build.log 2>&1 || { tail -20 $(WINDOW_BUILD)/$*/build.log; exit 1; }

$(addprefix bench-window-,$(WINDOW_LEVELS)): bench-window-%: window-build-%
	@log=$(WINDOW_BUILD)/$*/control_window.log; status=0; \
	$(call WINDOW_RUN,$*) > $$log 2>&1 || status=$$?; \
	grep "^FIGURE control_window_hits \|ERROR\|^BENCH" $$log || true; \
	hits=$$(sed -n 's/^FIGURE control_window_hits \([0-9][0-9]*\)$$/\1/p' $$log); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	  echo "$*: the run did not end with BENCH PASS (exit $$status), see $$log"; exit 1; \
	elif [ -z "$$hits" ] || [ $$hits -lt $(WINDOW_FLOOR) ]; then \
	  echo "$*: hit count '$$hits' below the floor of $(WINDOW_FLOOR), see $$log"; exit 1; \
	else \
	  echo "$*: $$hits hits, floor $(WINDOW_FLOOR)"; \
	fi

bench-control-window-bad: window-build-dcmp_m1
	@log=$(WINDOW_BUILD)/dcmp_m1/control_window_bad.log; status=0; \
	$(call WINDOW_RUN,dcmp_m1) +window_offset=8 > $$log 2>&1 || status=$$?; \
	grep "^FIGURE control_window_hits \|ERROR\|^BENCH" $$log || true; \
	errors=$$(grep -c "ERROR" $$log || true); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH FAIL" $$log; then \
	  echo "control window, aimed late: the run did not end with BENCH FAIL (exit $$status), see $$log"; exit 1; \
	elif [ $$errors -ne 1 ] || ! grep -q "ERROR control_window: [0-9]* hits, below the floor of $(WINDOW_FLOOR)$$" $$log; then \
	  echo "control window, aimed late: the run must fail on the hit count and nothing else, see $$log"; exit 1; \
	else \
	  echo "control window, aimed late: fails on the hit count alone, as it must"; \
	fi

# Streams of short tensors on the three-lane RTL, outside sign-off's bench runs because one row
# misses the specification's period. The run must miss exactly the rows listed, with their
# figures, and pass every other row. The bad check runs the same on a slow copy, which must fail.
STREAM_BUILD ?= build/short_streams
STREAM_MISSES := tb/short_streams_misses.txt

.PHONY: bench-short-streams bench-short-streams-bad

bench-short-streams: $(L3_BUILD)/rtl/patched
	rm -rf $(STREAM_BUILD)/l3
	mkdir -p $(STREAM_BUILD)/l3
	$(call bench_build_command,$(STREAM_BUILD)/l3/obj,$(SLOW_DEFINES),tb/dcmp_tb.sv $(shell $(PYTHON) flow/design_files.py design_l3.json) $(BENCH_MODELS)) \
	  > $(STREAM_BUILD)/l3/build.log 2>&1 || { tail -20 $(STREAM_BUILD)/l3/build.log; exit 1; }
	timeout 300 $(STREAM_BUILD)/l3/obj/dcmp_tb +test=short_streams +period_ns=1.25 > $(STREAM_BUILD)/l3/run.log 2>&1 || true
	grep "^FIGURE stream_period\|^BENCH" $(STREAM_BUILD)/l3/run.log
	$(PYTHON) tb/stream_misses.py $(STREAM_BUILD)/l3/run.log $(STREAM_MISSES)

bench-short-streams-bad: bench-slow-segment_end_bubble
	timeout 300 $(SLOW_BUILD)/segment_end_bubble/obj/dcmp_tb +test=short_streams +period_ns=1.25 \
	  > $(SLOW_BUILD)/segment_end_bubble/short_streams.log 2>&1 || true
	if $(PYTHON) tb/stream_misses.py $(SLOW_BUILD)/segment_end_bubble/short_streams.log $(STREAM_MISSES); then \
	  echo "short streams on the slow copy: passed, but it must fail"; exit 1; \
	else \
	  echo "short streams on the slow copy: fails, as it must"; \
	fi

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

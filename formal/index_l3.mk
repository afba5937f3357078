# Proofs of the derivative's index bounds (Index bounds at three lanes)

.PHONY: l3-index-proofs l3-index-proofs-bad

SBY ?= sby
INDEX_L3_BUILD ?= build/index_l3
INDEX_L3_MODULES := ingress loader egress

# Each proof runs in a folder of its own on a copy of its module. The proofs
# run one after another because each engine can take two processes.
l3-index-proofs: $(L3_BUILD)/rtl/patched
	@status=0; \
	for module in $(INDEX_L3_MODULES); do \
	  work=$(INDEX_L3_BUILD)/$$module; \
	  rm -rf $$work && mkdir -p $$work; \
	  cp formal/index_l3/$$module.sby formal/index_l3/$${module}_checks.sv $(L3_BUILD)/rtl/dcmp_$$module.sv $$work/; \
	  code=0; ( cd $$work && $(SBY) -f $$module.sby > sby.log 2>&1 ) || code=$$?; \
	  result=$$(cut -d ' ' -f 1 $$work/$$module/status 2>/dev/null || true); \
	  wall=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1 s/p' $$work/sby.log || true); \
	  echo "$$module: $${result:-no status}, exit $$code, $${wall:-no time}"; \
	  if [ $$code -ne 0 ] || [ "$$result" != PASS ]; then \
	    tail -20 $$work/sby.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Every proof again on a module copy whose index can pass the end. Each must
# end FAIL, not PASS, UNKNOWN, TIMEOUT or ERROR.
l3-index-proofs-bad: $(L3_BUILD)/rtl/patched
	@status=0; \
	for module in $(INDEX_L3_MODULES); do \
	  work=$(INDEX_L3_BUILD)/bad/$$module; \
	  rm -rf $$work && mkdir -p $$work; \
	  cp formal/index_l3/$$module.sby formal/index_l3/$${module}_checks.sv $(L3_BUILD)/rtl/dcmp_$$module.sv $$work/; \
	  if ! patch -s -p1 -d $$work -i $(CURDIR)/formal/index_l3/$${module}_bad.patch; then \
	    echo "$$module: bad patch does not apply"; status=1; continue; \
	  fi; \
	  code=0; ( cd $$work && $(SBY) -f $$module.sby > sby.log 2>&1 ) || code=$$?; \
	  result=$$(cut -d ' ' -f 1 $$work/$$module/status 2>/dev/null || true); \
	  wall=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1 s/p' $$work/sby.log || true); \
	  echo "$$module, bad copy: $${result:-no status}, exit $$code, $${wall:-no time}"; \
	  grep -h "failed assertion" $$work/sby.log || true; \
	  if [ $$code -ne 2 ] || [ "$$result" != FAIL ]; then \
	    tail -20 $$work/sby.log; status=1; \
	  fi; \
	done; \
	exit $$status

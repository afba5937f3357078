# Proofs on the three-lane derivative's surviving mutants
#
# Each proof runs in its own folder under $(MUTANT_PROOF_BUILD), on copies of the
# derivative's patched RTL. A mutant is a copy of its module with the proof's patch
# applied and the module renamed <module>_mutant, so that a miter can hold both.

L3_BUILD ?= build/dcmp_l3
MUTANT_PROOF_DIR := formal/mutants_l3
MUTANT_PROOF_BUILD ?= $(L3_BUILD)/mutant_proofs
MUTANT_PROOF_SECONDS ?= 1500

# Proof folder: $(1) name, $(2) RTL files, $(3) the proof's own files
define mutant_proof_folder
rm -rf $(MUTANT_PROOF_BUILD)/$(1)
mkdir -p $(MUTANT_PROOF_BUILD)/$(1)
cp $(addprefix $(L3_BUILD)/rtl/,$(2)) $(addprefix $(MUTANT_PROOF_DIR)/,$(3)) $(MUTANT_PROOF_BUILD)/$(1)/
endef

# Mutant in a proof folder: $(1) name, $(2) module, $(3) patch
define mutant_copy
cp $(L3_BUILD)/rtl/$(2).sv $(MUTANT_PROOF_BUILD)/$(1)/$(2)_mutant.sv
patch -s -d $(MUTANT_PROOF_BUILD)/$(1) $(2)_mutant.sv < $(MUTANT_PROOF_DIR)/$(3)
sed -i 's/^module $(2) (/module $(2)_mutant (/' $(MUTANT_PROOF_BUILD)/$(1)/$(2)_mutant.sv
grep -q '^module $(2)_mutant (' $(MUTANT_PROOF_BUILD)/$(1)/$(2)_mutant.sv
endef

# Run: $(1) folder, $(2) .sby file, $(3) task or empty. The wall-time limit is sby's own
# (each .sby's timeout) with this one above it, and any end but the expected one fails.
define mutant_proof_run
cd $(MUTANT_PROOF_BUILD)/$(1) && { timeout $(MUTANT_PROOF_SECONDS) sby -f $(2) $(3) > sby.log 2>&1 || true; }
grep -E 'summary: (engine|Elapsed clock|successful|counterexample|  failed)|DONE' $(MUTANT_PROOF_BUILD)/$(1)/sby.log || true
endef

mutant_proof_expect = grep -q 'DONE ($(2), rc=' $(MUTANT_PROOF_BUILD)/$(1)/sby.log \
  || { echo "FAIL $(1): sby did not end with $(2)"; exit 1; }

MUTANT_PROOFS := default_5 default_6 ingress_counts second_23

.PHONY: l3-mutant-proofs l3-mutant-proofs-bad l3-mutant-counterexample \
  $(addprefix l3-mutant-proof-,$(MUTANT_PROOFS))

l3-mutant-proofs: $(addprefix l3-mutant-proof-,$(MUTANT_PROOFS))
	@echo "PASS $(words $(MUTANT_PROOFS)) proofs on the three-lane derivative's mutants"

l3-mutant-proof-default_5: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,default_5,dcmp_expander.sv dcmp_regroup.sv,back_end_pair.svh default_5_miter.sv default_5.sby)
	$(call mutant_copy,default_5,dcmp_expander,default_5.patch)
	$(call mutant_proof_run,default_5,default_5.sby,)
	$(call mutant_proof_expect,default_5,PASS)

l3-mutant-proof-default_6: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,default_6,dcmp_regroup.sv,default_6_miter.sv default_6.sby)
	$(call mutant_copy,default_6,dcmp_regroup,default_6.patch)
	$(call mutant_proof_run,default_6,default_6.sby,proof)
	$(call mutant_proof_expect,default_6,PASS)

l3-mutant-proof-ingress_counts: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,ingress_counts,dcmp_ingress.sv,ingress_counts.sv ingress_counts.sby)
	$(call mutant_proof_run,ingress_counts,ingress_counts.sby,)
	$(call mutant_proof_expect,ingress_counts,PASS)

l3-mutant-proof-second_23: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,second_23,dcmp_decode_lane.sv dcmp_code_match.sv,clock_gate_model.sv second_23_miter.sv second_23.sby)
	$(call mutant_copy,second_23,dcmp_decode_lane,second_23.patch)
	$(call mutant_proof_run,second_23,second_23.sby,)
	$(call mutant_proof_expect,second_23,PASS)

# The proof of default_6 on a change of the same line that is not equivalent (bit 0 of
# count stuck at 1 on the other side of the select) must end with a counterexample.
l3-mutant-proofs-bad: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,default_6_bad,dcmp_regroup.sv,default_6_miter.sv default_6.sby)
	$(call mutant_copy,default_6_bad,dcmp_regroup,default_6_bad.patch)
	$(call mutant_proof_run,default_6_bad,default_6.sby,bad)
	$(call mutant_proof_expect,default_6_bad,FAIL)
	@echo "PASS the mutant proof fails on a mutant that is not equivalent"

# Mutant 4 of the second draw changes the cycle of some hand-overs: the bounded run
# must find outputs that differ.
l3-mutant-counterexample: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,second_4,dcmp_expander.sv dcmp_regroup.sv,back_end_pair.svh second_4_miter.sv second_4.sby)
	$(call mutant_copy,second_4,dcmp_expander,second_4.patch)
	$(call mutant_proof_run,second_4,second_4.sby,)
	$(call mutant_proof_expect,second_4,FAIL)
	@echo "PASS mutant 4 of the second draw differs from the original at the outputs"

# The descriptor passage of mutants 23 and 6, which has not been proved yet
.PHONY: l3-mutant-walk
l3-mutant-walk: $(L3_BUILD)/rtl/patched
	$(call mutant_proof_folder,descriptor_walk,dcmp_decode_lane.sv dcmp_ingress.sv,clock_gate_model.sv code_match_free.sv descriptor_walk.sv descriptor_walk.sby)
	$(call mutant_proof_run,descriptor_walk,descriptor_walk.sby,)
	$(call mutant_proof_expect,descriptor_walk,PASS)

# Worst setup slack by path group, in the flow's view of one stage and in sign-off's view of a level

.PHONY: path-groups path-groups-signoff

STAGE ?= 6_final
GROUP_OUT ?= $(BUILD)

path-groups:
	mkdir -p $(GROUP_OUT)
	GROUP_BUILD=$(BUILD) GROUP_STAGE=$(STAGE) GROUP_OUT=$(GROUP_OUT) $(final_settings) \
	  $(call layout_command,flow/path_groups.tcl,$(GROUP_OUT)/$(STAGE)_path_groups.log) > /dev/null 2>&1 \
	  || { tail -30 $(GROUP_OUT)/$(STAGE)_path_groups.log; exit 1; }
	cat $(GROUP_OUT)/$(STAGE)_path_groups.tsv

# The stages' tables are read from GROUP_OUT. The ECO revision has only a final database of its
# own, so its placement and route columns must name the base's tables through GROUP_FLOW.
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD))
GROUP_STAGES ?= 3_place 5_route 6_final
GROUP_FLOW ?= $(foreach stage,$(GROUP_STAGES),$(stage)=$(GROUP_OUT)/$(stage)_path_groups.tsv)

# The metal revision's CONTROL flop, which adds its groups to sign-off's table (make m1-path-groups)
GROUP_CONTROL ?=

path-groups-signoff:
	mkdir -p $(GROUP_OUT)
	$(PYTHON) flow/path_groups.py signoff --signoff $(SIGNOFF_OUT) --lanes $(LANES) --out $(GROUP_OUT)/signoff_path_groups.tsv \
	  $(if $(GROUP_CONTROL),--control $(GROUP_CONTROL))
	status=0; $(PYTHON) flow/path_groups.py table --level $(notdir $(SIGNOFF_OUT)) $(addprefix --flow ,$(GROUP_FLOW)) \
	  --signoff $(GROUP_OUT)/signoff_path_groups.tsv --out $(GROUP_OUT)/path_groups.rst || status=1; \
	test ! -f $(GROUP_OUT)/path_groups.rst || cat $(GROUP_OUT)/path_groups.rst; exit $$status

# Speed grade dcmp_900: the ECO revision's RTL through the whole flow at 1.111 ns, in the
# released revisions' slot. Only what differs from the 800 MHz flow is set here.

LEVEL_SETTINGS := flow/speed_grade.mk

# Level
BUILD := build/dcmp_900
DESIGN_JSON := design_900.json
SDC_FUNC := constraints/func_900.sdc
SIGNOFF_CONFIG := signoff/dcmp_900.toml
CHECKS := build/checks_900

# Clock tree, times in ps
export CORE_PERIOD := 1111
EQUIV_DIR := build/equiv_900
IMAGE_NAME := dcmp_900

# No spare cells: no metal revision is planned for this grade.
export SPARE_POOL := 0

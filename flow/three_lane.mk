# Three-lane derivative dcmp_l3: the metal revision's RTL with LANES = 3, through the whole flow at
# 800 MHz in a slot of its own. Only what differs from the base's flow is set here.

LEVEL_SETTINGS := flow/three_lane.mk

# Level
LANES := 3
BUILD := build/dcmp_l3
DESIGN_JSON := design_l3.json
SIGNOFF_CONFIG := signoff/dcmp_l3.toml
CHECKS := build/checks_l3
EQUIV_DIR := build/equiv_l3
IMAGE_NAME := dcmp_l3

# Floorplan
# Side from the trial synthesis's 37,899 cells at 52% of the free area, snapped to the row and
# site grid; fixed from the first routed layout's cell area by flow/outline.py (doc/plan.rst).
export OUTLINE_SIDE := 169.02
# Widths from the density budget at that side (doc/plan.rst, three-lane floorplan): a narrower
# decode channel leaves the back channel room for ST1's registers and the token links, and a
# narrower output-buffer channel lets two lane pairs share a row of the shorter east arm.
export DECODE_CHANNEL := 31.32
export OB_CHANNEL := 7.56
# Table rows on their band floors, so that the free height of each band lies above its row,
# placed at part density rather than kept empty.
export TABLE_ROW_ALIGN := bottom
export TABLE_ROW_GAP_DENSITY := 50
# Lane 0 alone on the south row, lanes 1 and 2 under the notch, lane 2 at the west slot: the
# band nearest each row, for the shortest token links.
export OB_SLOTS := 0:0:0 1:1:1 2:1:0

# Spare cells: the uniform part of the pool only. The metal revision's change is in this RTL.
export SPARE_TABLE_PORT :=
export SPARE_APB :=
# One free site each side of every spare, kept by each legalisation. The pin-access trial of the
# first signed-off layout (make spare-access) could not reach spare_u15_nand2_0, whose pins lay under
# four M2 wires of other nets and its cluster's tie net, with a neighbour's pins a site away; no
# clock wire came within 1.5 um of it.
export SPARE_PADDING := 1

# Hold buffers on SRAM write pins that drive both tables of a pair left 0.337 ns of slew at SS
# after the first repair pass (runs/release_1_6.rst).
export HOLD_SLEW_REPAIR := 1

# Pins: the released order on the same edges and layers, at this outline's positions
PIN_ORDER := doc/pin_order_l3.csv

# Clock tree
# Double spacing on every clock net, not only on the root nets: on the metal revision, new wires
# beside held trunks raised the skew by 4 ps (runs/clock_coupling.rst). On this level's first
# layout the rule kept setup, hold and skew and took 3.3 ps off the port skew, for one gcell of
# global-route overflow that detailed routing cleared (runs/three_lane.rst).
export CTS_APPLY_NDR := full

export DESIGN_NAME = qm_port
export DESIGN_NICKNAME = qm_port

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qm_port/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_PIN_CHANNEL = 12
export MACRO_BACK_GAP = 2
export MACRO_PAIR_GAP = 2
export MACRO_EDGE_MARGIN = 0
export MACRO_EAST_COLUMN = 10

# The outline is fixed by the tile's floorplan, as released: 133.92 x 155.52 um
# (20,827.2 um2, under the die-area limit of 20,850 um2). The logic is sized to
# fit it at 52%.
export PARTITION_OUTLINE = 133.92 155.52

# SCAN
export SCAN_CHAINS = 2

# SPARE CELLS
# A 32 um grid gives 24 clusters, 39 um2, which the 52% budget at the floorplan still holds.
export SPARE_PITCH = 32

# CLOCK TREE
# The tree with its clock gates comes to about 235 ps by the placement estimate, on the
# threshold of the root pad, and 227 ps or 274 ps once routed, without or with the pad. The
# higher target always takes one root buffer, so that the tile's other trees can be built to
# the port trees' arrival.
export CLOCK_INSERTION_PS = 265

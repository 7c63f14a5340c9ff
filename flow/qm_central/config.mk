export DESIGN_NAME = qm_central
export DESIGN_NICKNAME = qm_central

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PARTITION_ASPECT = 1.5

# PINS
export IO_PLACER_V = M3 M5

# SCAN
export SCAN_CHAINS = 2

# SPARE CELLS
# An 18 um grid gives 35 clusters, 57 um2, about 1% of the cell area.
export SPARE_PITCH = 18

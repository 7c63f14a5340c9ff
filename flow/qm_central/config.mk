export DESIGN_NAME = qm_central
export DESIGN_NICKNAME = qm_central

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PARTITION_ASPECT = 1.5

# PINS
export IO_PLACER_V = M3 M5

# SCAN
export SCAN_CHAINS = 2

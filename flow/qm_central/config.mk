export DESIGN_NAME = qm_central
export DESIGN_NICKNAME = qm_central

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PARTITION_ASPECT = 1.5

# CLOCK TREE
# Both partitions must reach the top's taps with one insertion once routed.
# In run 06 the port's registers came out 39 ps later than the placement
# estimate (288 ps) and the central partition's 13 ps earlier (232 ps), so the
# central tree aims 50 ps higher to meet the port's routed figure.
export CLOCK_INSERTION_PS = 300

# PINS
export IO_PLACER_V = M3 M5

# SCAN
export SCAN_CHAINS = 2

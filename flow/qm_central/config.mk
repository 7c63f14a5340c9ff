export DESIGN_NAME = qm_central
export DESIGN_NICKNAME = qm_central

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# FLOORPLAN
export PARTITION_ASPECT = 1.5
# The outline sized at RTL freeze, which the top's floorplan and the die area limit take.
export PARTITION_OUTLINE = 84.24 127.44

# PINS
export IO_PLACER_V = M3 M5

# SCAN
export SCAN_CHAINS = 2

# SPARE CELLS
# A grid of a sixth of the height gives 24 clusters, 39 um2, 0.7% of the
# synthesized cells. The 35 clusters of an 18 um grid took 18 um2 that the
# allocator's second chance needs within 52%.
export SPARE_PITCH = 21.24

# CLOCK TREE
# The tile balances every tree to the port partitions' registers, which lie about
# 30 ps later than this partition's at SS, so the root is padded to about 250 ps once
# routed. The placement estimate reads about 12 ps high here. SLVT delay buffers keep
# the fast corner's share of the padding near the port trees' own.
export CLOCK_INSERTION_PS = 260
export CLOCK_ROOT_DELAY_CELL = BUFx2_ASAP7_75t_SL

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
# An 18 um grid gives 35 clusters, 57 um2, about 1% of the cell area.
export SPARE_PITCH = 18

# CLOCK TREE
# The tile balances every tree to the port partitions' registers, which lie about
# 30 ps later than this partition's at SS, so the root is padded to about 250 ps once
# routed. The placement estimate reads about 12 ps high here. SLVT delay buffers keep
# the fast corner's share of the padding near the port trees' own.
export CLOCK_INSERTION_PS = 260
export CLOCK_ROOT_DELAY_CELL = BUFx2_ASAP7_75t_SL

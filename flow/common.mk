FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# PLATFORM
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export NUM_CORES = 4
export OR_SEED = 1

# Override DONT_USE_CELLS, because the platform sets it later with '='. Flops
# without a scan twin are barred as in synthesis, and of the small xp cells only
# the HB delay cells are freed, for hold repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export PARTITION_SDC = $(SDC_FILE)

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
export PARTITION_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Use the top's tap master, so that the top's wells check, which knows only
# the taps that the top places, also counts the partitions' taps. The L and R
# taps differ only in the threshold marker.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PLACE_DENSITY = 0.56
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0

# SPARE CELLS
# Clusters come within 22 um of every row, which leaves 3 um of the 25 um reach for legalizing.
export SPARE_VT = R
export SPARE_REACH = 22

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Aim at 60 ps slew with SLVT buffers to keep the tree near 250 ps. At the
# libraries' own 33 ps the port partition's tree took ten levels and 290 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 60 -max_skew 30 \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list "BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL"
export CLOCK_INSERTION_PS ?= 250
export CLOCK_ROOT_DELAY_CELL ?= BUFx4_ASAP7_75t_R
export SRAM_CLOCK_LEAD_PS = 50
# Keep 15 ps of hold margin, because at 8 ps one input path of the port partition
# missed hold at sign-off by 2 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Repair may not take out the port buffers, which the budgets count on.
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export SKIP_INCREMENTAL_REPAIR = 0


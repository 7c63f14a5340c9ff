# DESIGN
export DESIGN_NAME      = qm_tile
export PLATFORM         = asap7
export PLATFORM_DIR     = $(FLOW_HOME)/platforms/asap7
export NUM_CORES        = 4
export SDC_FILE         = constraints/qm_tile.sdc
export TOP_NETLIST     ?= $(TOP_DIR)/1_synth.v

# PARTITION ABSTRACTS
ABSTRACT_DIR           ?= build
PORT_VIEWS             ?= $(ABSTRACT_DIR)/qm_port/views
CENTRAL_VIEWS          ?= $(ABSTRACT_DIR)/qm_central/views
export PORT_LEF         = $(PORT_VIEWS)/qm_port.lef
export CENTRAL_LEF      = $(CENTRAL_VIEWS)/qm_central.lef
export PORT_LIB_SLOW    = $(PORT_VIEWS)/qm_port_SS.lib
export PORT_LIB_TYPICAL = $(PORT_VIEWS)/qm_port_TT.lib
export PORT_LIB_FAST    = $(PORT_VIEWS)/qm_port_FF.lib
export CENTRAL_LIB_SLOW    = $(CENTRAL_VIEWS)/qm_central_SS.lib
export CENTRAL_LIB_TYPICAL = $(CENTRAL_VIEWS)/qm_central_TT.lib
export CENTRAL_LIB_FAST    = $(CENTRAL_VIEWS)/qm_central_FF.lib
PORT_GDS               ?= $(ABSTRACT_DIR)/qm_port/results/asap7/qm_port/base/6_final.gds
CENTRAL_GDS            ?= $(ABSTRACT_DIR)/qm_central/results/asap7/qm_central/base/6_final.gds

# LIBRARIES
LIB_DIR                 = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                          $(PORT_LEF) $(CENTRAL_LEF)
vt_libs                 = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
                          $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
                          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz
# SLVT buffers are read for the local clock trees alone (see CLOCK TREE below).
clock_libs              = $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz
corner_libs             = $(call vt_libs,$(1),RVT) $(call vt_libs,$(1),LVT) $(call clock_libs,$(1))
export SLOW_LIB_FILES   = $(call corner_libs,SS) $(PORT_LIB_SLOW) $(CENTRAL_LIB_SLOW)
export TYPICAL_LIB_FILES = $(call corner_libs,TT) $(PORT_LIB_TYPICAL) $(CENTRAL_LIB_TYPICAL)
export FAST_LIB_FILES   = $(call corner_libs,FF) $(PORT_LIB_FAST) $(CENTRAL_LIB_FAST)
# Of the small xp cells only the HB delay cells are freed, for hold repair. Flops without a
# scan twin are barred, and SLVT serves the local clock trees only.
export DONT_USE_CELLS   = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
                          O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL
export SET_RC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES        = $(PLATFORM_DIR)/rcx_patterns.rules
export MAKE_TRACKS      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# FLOORPLAN
# Snapping the partitions to tracks moves them by up to one pitch, so the channels are
# planned just under the specification's 12 um.
export CHANNEL_WIDTH    = 11.8
export TILE_EDGE_SPACE  = 10.8
export CORE_MARGIN      = 1.08
export PLACE_SITE       = asap7sc7p5t
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# POWER GRID
export BUMP_PITCH       = 50
export BUMP_SIZE        = 16
export MESH_STRAP_WIDTH = 2.0
export MESH_PAIR_SPACING = 2.0
# Must be even, so that pairs stay under the bumps of both rails.
export MESH_PAIRS_PER_BUMP = 6

# SCAN
# Chains 0 to 9 run through the partitions, and the top's flops take one chain per clock.
export SCAN_CHAIN_CLOCKS = 10:clk_core 11:clk_reg

# PLACEMENT
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PLACE_DENSITY    = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SPARE CELLS
# The clusters follow the top's own logic, which stands in the channels around the central
# partition, and come within 22 um of each of its cells.
export SPARE_TARGETS    = u_station* u_register_port* u_config_bus* u_core_reset_sync* u_reg_reset_sync*
export SPARE_PITCH      = 30
export SPARE_REACH      = 22
export SPARE_VT         = R

# CLOCK TREE
export CTS_BUF_CELL     = BUFx16f_ASAP7_75t_L
export CTS_LEAF_CELL    = BUFx4_ASAP7_75t_L
export CTS_DELAY_CELL   = BUFx2_ASAP7_75t_L
export CTS_DELAY_SIZES  = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The local trees are built of SLVT buffers like the partitions' trees, whose fast-corner
# delay is a larger share of the slow one than LVT's. Built of LVT they met the port trees at
# SS and came 25 ps early at FF (run 16).
export LOCAL_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export LOCAL_TREE_ROOT  = BUFx16f_ASAP7_75t_SL
export LOCAL_DELAY_CELL = BUFx4_ASAP7_75t_SL
export LOCAL_DELAY_OFFSET = 10
export LOCAL_DELAY_SIZES = BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_LAYERS = M6-M7
export TRUNK_BUFFER_SPACING = 160
export PARTITION_INSERTION_FILE ?= $(TOP_DIR)/partition_insertion.tcl
export TAP_SPREAD_LIMIT = 25
# The ECO repairs hold to 8 ps on extracted wires, so the route stage keeps a small margin.
export HOLD_SLACK_MARGIN = 2
export SETUP_SLACK_MARGIN = 10

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.2

# FINISHING
# ECO result handed off
TOP_HANDOFF ?= 6_eco
fill_cells              = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
                          DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
export FILL_CELLS       = $(call fill_cells,R) $(call fill_cells,L) $(call fill_cells,SL)

# TOP LEVEL TOOLS
TOP_PNR = laypnr -exit
TOP_STA = laypnr -exit
ECO_PNR = laypnr -exit

# The router's hold repair pads ends that already meet the margin unless told not to; at the
# top that took over 1,000 buffers in one ECO round where 62 closed every end.
export HOLD_REPAIR_ARGS = -hold_missed_only

TOP_RTL ?= rtl/qm_pkg.sv rtl/qm_sync.sv rtl/qm_reset_sync.sv rtl/qm_clock_gate.sv rtl/qm_register_port.sv \
  rtl/qm_metal_revision.sv rtl/qm_config_bus.sv rtl/qm_station.sv rtl/qm_tile.sv

# $(call top_synthesis,NETLIST,LOG,LIBRARIES,BLACKBOXES,RTL_FILES)
define top_synthesis
	TMPDIR=/tmp SYNTH_THREADS=$(NUM_CORES) TOP_SYNTH_LIBS="$(3)" TOP_SYNTH_BLACKBOXES="$(4)" \
	  TOP_SYNTH_DONT_USE="$(filter-out ICG*,$(DONT_USE_CELLS))" \
	  gatesyn tools/top_synth.tcl $(1) $(SDC_FILE) $(5) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep -E 'FLOW-040|metal revision' $(2)
endef

# The partitions are cells of their own Liberty here, so their RTL is not read.
$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(SDC_FILE) $(SLOW_LIB_FILES) tools/top.mk tools/top_synth.tcl
	@mkdir -p $(TOP_DIR)/logs
	$(call top_synthesis,$@,$(TOP_DIR)/logs/synth.log,$(SLOW_LIB_FILES),,$(TOP_RTL))

# The early checks in CI run on a top netlist with the partitions as black
# boxes, since CI builds no partition views.
TOP_CI_DIR ?= build/qm_tile/ci
TOP_PARTITION_RTL = $(filter-out $(TOP_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
$(TOP_CI_DIR)/1_synth.v: $(TOP_RTL) $(TOP_PARTITION_RTL) $(SDC_FILE) tools/top.mk tools/top_synth.tcl
	@mkdir -p $(TOP_CI_DIR)
	$(call top_synthesis,$@,$(TOP_CI_DIR)/synth.log,$(filter-out build/%,$(SLOW_LIB_FILES)),qm_port qm_central,\
	  $(TOP_RTL) $(TOP_PARTITION_RTL))

# TOP LEVEL TOOLS
TOP_PNR = laypnr -exit
TOP_STA = laypnr -exit
ECO_PNR = laypnr -exit

# The router's hold repair pads ends that already meet the margin unless told not to; at the
# top that took over 1,000 buffers in one ECO round where 62 closed every end.
export HOLD_REPAIR_ARGS = -hold_missed_only

TOP_RTL ?= rtl/qm_pkg.sv rtl/qm_sync.sv rtl/qm_reset_sync.sv rtl/qm_clock_gate.sv rtl/qm_register_port.sv \
  rtl/qm_config_bus.sv rtl/qm_station.sv rtl/qm_tile.sv

# The partitions are cells of their own Liberty here, so their RTL is not read.
$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(SDC_FILE) $(SLOW_LIB_FILES) tools/top.mk
	@mkdir -p $(TOP_DIR)/logs
	TMPDIR=/tmp gatesyn --top qm_tile --threads $(NUM_CORES) --same-polarity \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) $(foreach cell,$(filter-out ICG*,$(DONT_USE_CELLS)),--dont-use '$(cell)') \
	  --sdc $(SDC_FILE) --sdc-dir /opt/signoff -o $@ $(TOP_RTL) > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }

# The early checks in CI run on a top netlist with the partitions as black
# boxes, since CI builds no partition views.
TOP_CI_DIR ?= build/qm_tile/ci
TOP_PARTITION_RTL = $(filter-out $(TOP_RTL),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
$(TOP_CI_DIR)/1_synth.v: $(TOP_RTL) $(TOP_PARTITION_RTL) $(SDC_FILE) tools/top.mk
	@mkdir -p $(TOP_CI_DIR)
	TMPDIR=/tmp gatesyn --top qm_tile --threads $(NUM_CORES) --same-polarity --blackbox qm_port --blackbox qm_central \
	  $(foreach lib,$(filter-out build/%,$(SLOW_LIB_FILES)),--lib $(lib)) \
	  $(foreach cell,$(filter-out ICG*,$(DONT_USE_CELLS)),--dont-use '$(cell)') \
	  --sdc $(SDC_FILE) --sdc-dir /opt/signoff -o $@ $(TOP_RTL) $(TOP_PARTITION_RTL) > $(TOP_CI_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_CI_DIR)/synth.log; exit 1; }

PARTITION_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_MK_DIR)/..)
ifndef TOOLS_MK
include $(PROJECT_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT := $(PROJECT_ROOT)/build
PARTITIONS := qm_port qm_central

# RTL
# sources of the design description, package first
rtl_files = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(1).json))

# STAGE RUNS
# Take the top's exported settings out of the partitions' environment, because
# the platform sets some of them (SC_LEF, the library lists) only when unset.
TOP_CONFIG_EXPORTS = $(shell sed -n 's/^export[[:space:]]\{1,\}\([A-Z_0-9]\{1,\}\).*/\1/p' $(PROJECT_ROOT)/flow/qm_tile/config.mk)
# Run the stages of a call one after another, because the stock flow's do-
# targets name no files of each other and a parallel make would run them side
# by side (a fill step once read the previous run's routed database).
orfs = env $(addprefix -u ,$(TOP_CONFIG_EXPORTS)) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PARTITION_MK_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_ROOT)/$(1) FLOW_VARIANT=base \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOOL_THREADS) $(2)
results = $(BUILD_ROOT)/$(1)/results/asap7/$(1)/base
logs = $(BUILD_ROOT)/$(1)/logs/asap7/$(1)/base

# Rerun a stage on a change of its inputs' contents, never on a date alone.
# STAGE.inputs holds the hash of the files and of the stage before and is
# rewritten only when that hash differs, and STAGE.done is dated against it.
stamps = $(BUILD_ROOT)/$(1)/stamps
# $(call hash_inputs,PARTITION,PREVIOUS_STAGE,FILES)
define hash_inputs
	@mkdir -p $(dir $@)
	@cat $(if $(2),$(call stamps,$(1))/$(2).inputs) $(3) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) of $(1): inputs changed"; fi
endef

FLOW_COMMON := $(PARTITION_MK_DIR)/common.mk $(TOOLS_MK)
flow_config = $(PARTITION_MK_DIR)/$(1)/config.mk $(FLOW_COMMON)

.PHONY: FORCE
FORCE:

# LEVEL TARGETS
# $(call partition_rules,PARTITION)
define partition_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-abstract
$(1)-synth: $(call stamps,$(1))/synth.done
$(1)-floorplan: $(call stamps,$(1))/floorplan.done
$(1)-place: $(call stamps,$(1))/place.done
$(1)-cts: $(call stamps,$(1))/cts.done
$(1)-grt: $(call stamps,$(1))/grt.done
$(1)-route: $(call stamps,$(1))/route.done
$(1)-final: $(call stamps,$(1))/final.done
$(1)-abstract: $(call stamps,$(1))/abstract.done

# Hash only the RTL files that the design description lists, because its bench
# runs change no layout.
$(call stamps,$(1))/synth.inputs: FORCE
	$$(call hash_inputs,$(1),,$(call rtl_files,$(1)) $(PROJECT_ROOT)/constraints/$(1).sdc $(TOOLS_DIR)synth.tcl $(TOOLS_MK))
$(call stamps,$(1))/synth.done: $(call stamps,$(1))/synth.inputs
	$$(call synthesize,$(1),$(BUILD_ROOT)/synth/$(1),$(PROJECT_ROOT)/constraints/$(1).sdc,$(call rtl_files,$(1)))
	rm -f $(call results,$(1))/1_*
	$(call orfs,$(1),do-yosys do-1_synth)
	cp $$< $$@

$(call stamps,$(1))/floorplan.inputs: $(call stamps,$(1))/synth.done FORCE
	$$(call hash_inputs,$(1),synth,$(call flow_config,$(1)) $(PARTITION_MK_DIR)/$(1)/outline.tcl \
	  $(wildcard $(PARTITION_MK_DIR)/$(1)/macros.tcl) $(PARTITION_MK_DIR)/scan_replace.tcl \
	  $(PARTITION_MK_DIR)/pdn.tcl $(PARTITION_MK_DIR)/layers.tcl)
$(call stamps,$(1))/floorplan.done: $(call stamps,$(1))/floorplan.inputs
	$(call orfs,$(1),do-floorplan)
	cp $$< $$@

$(call stamps,$(1))/place.inputs: $(call stamps,$(1))/floorplan.done FORCE
	$$(call hash_inputs,$(1),floorplan,$(call flow_config,$(1)) $(PARTITION_MK_DIR)/$(1)/pins.tcl \
	  $(PARTITION_MK_DIR)/scan_stitch.tcl $(PARTITION_MK_DIR)/spares.tcl $(PARTITION_MK_DIR)/port_buffers.tcl)
$(call stamps,$(1))/place.done: $(call stamps,$(1))/place.inputs
	$(call orfs,$(1),do-place)
	cp $$< $$@

$(call stamps,$(1))/cts.inputs: $(call stamps,$(1))/place.done FORCE
	$$(call hash_inputs,$(1),place,$(call flow_config,$(1)) $(PARTITION_MK_DIR)/clock_prepare.tcl \
	  $(PARTITION_MK_DIR)/clock_finish.tcl)
$(call stamps,$(1))/cts.done: $(call stamps,$(1))/cts.inputs
	$(call orfs,$(1),do-cts)
	cp $$< $$@

$(call stamps,$(1))/grt.inputs: $(call stamps,$(1))/cts.done FORCE
	$$(call hash_inputs,$(1),cts,$(call flow_config,$(1)))
$(call stamps,$(1))/grt.done: $(call stamps,$(1))/grt.inputs
	$(call orfs,$(1),do-5_1_grt)
	PICTURE_ODB=$(call results,$(1))/5_1_grt.odb PICTURE_DEF=$(call results,$(1))/5_1_grt.def \
	  $(OPENROAD_EXE) -exit -threads $(TOOL_THREADS) $(PARTITION_MK_DIR)/write_def.tcl > $(call logs,$(1))/5_1_grt_def.log 2>&1
	PICTURE_DEF=$(call results,$(1))/5_1_grt.def PICTURE_PNG=$(BUILD_ROOT)/$(1)/$(1)_grt.png PLATFORM_DIR=$(ASAP7_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PARTITION_MK_DIR)/picture.tcl \
	  > $(call logs,$(1))/5_1_grt_picture.log 2>&1
	cp $$< $$@

$(call stamps,$(1))/route.inputs: $(call stamps,$(1))/grt.done FORCE
	$$(call hash_inputs,$(1),grt,$(call flow_config,$(1)))
$(call stamps,$(1))/route.done: $(call stamps,$(1))/route.inputs
	$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $$< $$@

$(call stamps,$(1))/final.inputs: $(call stamps,$(1))/route.done FORCE
	$$(call hash_inputs,$(1),route,$(call flow_config,$(1)))
$(call stamps,$(1))/final.done: $(call stamps,$(1))/final.inputs
	$(call orfs,$(1),do-final do-gds)
	cp $$< $$@

# one session per corner
$(call stamps,$(1))/abstract.inputs: $(call stamps,$(1))/final.done FORCE
	$$(call hash_inputs,$(1),final,$(call flow_config,$(1)) $(PARTITION_MK_DIR)/abstract.tcl $(PROJECT_ROOT)/constraints/$(1).sdc)
$(call stamps,$(1))/abstract.done: $(call stamps,$(1))/abstract.inputs
	mkdir -p $(BUILD_ROOT)/$(1)/views
	for corner in SS TT FF; do \
	  ABSTRACT_VIEW=1 ABSTRACT_CORNER=$$$$corner PLATFORM_DIR=$(ASAP7_DIR) DESIGN_NAME=$(1) \
	  PARTITION_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc RESULTS_DIR=$(call results,$(1)) \
	  VIEWS_DIR=$(BUILD_ROOT)/$(1)/views \
	  $(OPENROAD_EXE) -exit -threads $(TOOL_THREADS) $(PARTITION_MK_DIR)/abstract.tcl \
	    > $(BUILD_ROOT)/$(1)/views/$(1)_$$$$corner.log 2>&1 || exit 1; \
	done
	cp $$< $$@
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# CONTINUOUS INTEGRATION
.PHONY: ci-place ci-equiv
ci-place: $(call stamps,qm_port)/ci-place.done
ci-equiv: $(call stamps,qm_port)/ci-equiv.done

$(call stamps,qm_port)/ci-place.inputs: $(call stamps,qm_port)/floorplan.done FORCE
	$(call hash_inputs,qm_port,floorplan,$(call flow_config,qm_port) $(PARTITION_MK_DIR)/qm_port/pins.tcl \
	  $(PARTITION_MK_DIR)/scan_stitch.tcl $(PARTITION_MK_DIR)/spares.tcl $(PARTITION_MK_DIR)/port_buffers.tcl $(PARTITION_MK_DIR)/ci_checks.tcl $(PROJECT_ROOT)/constraints/qm_port.sdc)
$(call stamps,qm_port)/ci-place.done: $(call stamps,qm_port)/ci-place.inputs
	$(call orfs,qm_port,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	mkdir -p $(BUILD_ROOT)/qm_port/ci
	PARTITION_SDC=$(PROJECT_ROOT)/constraints/qm_port.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  CHECK_ODB=$(call results,qm_port)/3_3_place_gp.odb CHECK_DIR=$(BUILD_ROOT)/qm_port/ci \
	  $(OPENROAD_EXE) -exit -threads $(TOOL_THREADS) $(PARTITION_MK_DIR)/ci_checks.tcl \
	  > $(BUILD_ROOT)/qm_port/ci/checks.log 2>&1 || { tail -30 $(BUILD_ROOT)/qm_port/ci/checks.log; exit 1; }
	cp $< $@

# The netlist and work folder can be pointed elsewhere to run the check on
# another netlist, such as a broken copy that must fail.
CI_EQUIV_NETLIST ?= $(BUILD_ROOT)/qm_port/ci/placed.v
CI_EQUIV_DIR ?= $(BUILD_ROOT)/equiv/qm_port
$(call stamps,qm_port)/ci-equiv.inputs: $(call stamps,qm_port)/ci-place.done FORCE
	$(call hash_inputs,qm_port,ci-place,$(TOOLS_DIR)equiv.job $(TOOLS_DIR)equiv_layout.job \
	  $(BUILD_ROOT)/synth/qm_port/synth.v $(CI_EQUIV_NETLIST))
$(call stamps,qm_port)/ci-equiv.done: $(call stamps,qm_port)/ci-equiv.inputs
	$(call equivalence,qm_port,$(CI_EQUIV_DIR),$(call rtl_files,qm_port),$(BUILD_ROOT)/synth/qm_port,$(CI_EQUIV_NETLIST))
	cp $< $@

# CENTRAL PARTITION EQUIVALENCE
# The routed qm_central netlist against the RTL in one proof. The sign-off's
# own comparison leaves the root counter's halves to random cycles. The
# netlist and the synthesis folder can be pointed at another build, such as a
# release build, or at a broken copy that must fail.
CENTRAL_EQUIV_NETLIST ?= $(call results,qm_central)/6_final.v
CENTRAL_EQUIV_SYNTH_DIR ?= $(BUILD_ROOT)/synth/qm_central
CENTRAL_EQUIV_DIR ?= $(BUILD_ROOT)/equiv/qm_central
.PHONY: central-equiv
central-equiv:
	$(call final_equivalence,qm_central,$(CENTRAL_EQUIV_DIR),$(call rtl_files,qm_central),$(CENTRAL_EQUIV_SYNTH_DIR),$(CENTRAL_EQUIV_NETLIST))

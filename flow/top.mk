# TOP LEVEL LAYOUT
TOP_DIR ?= build/qm_tile
include flow/qm_tile/config.mk
include tools/top.mk

TOP_SCRIPTS = flow/qm_tile
TOP_LOGS = $(TOP_DIR)/logs
TOP_COMMON = flow/qm_tile/config.mk tools/top.mk $(TOP_SCRIPTS)/load.tcl $(SDC_FILE)

# STAGE STAMPS
# A stage runs again when the content of its inputs changes, never on a file date alone. Each
# stamp holds the digest of its inputs and the stamp of the stage before, and is rewritten only
# when that digest differs.
define top_stamp
$(TOP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $(TOP_LOGS) $(TOP_DIR)/reports
	@{ sha256sum $(2); env | grep -E '^($(TOP_STAMP_VARIABLES))=' | sort; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_STAMP_VARIABLES = ABSTRACT_DIR|TOP_NETLIST|NUM_CORES|[A-Z_]*_LIB_[A-Z]*|[A-Z_]*_LEF|PARTITION_INSERTION_FILE
TOP_CLOCK = $(TOP_SCRIPTS)/clock.tcl $(TOP_SCRIPTS)/tap_report.tcl $(PARTITION_INSERTION_FILE)

$(eval $(call top_stamp,floorplan,$(TOP_COMMON) $(TOP_NETLIST) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) \
  $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/macros.tcl $(TOP_SCRIPTS)/pins.tcl $(TOP_SCRIPTS)/pdn.tcl flow/scan_replace.tcl))
$(eval $(call top_stamp,place,$(TOP_COMMON) $(TOP_DIR)/floorplan.sha256 $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan.tcl \
  $(TOP_SCRIPTS)/metal_revision.tcl flow/spares.tcl))
$(eval $(call top_stamp,cts,$(TOP_COMMON) $(TOP_DIR)/place.sha256 $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/htree.tcl $(TOP_CLOCK)))
$(eval $(call top_stamp,route,$(TOP_COMMON) $(TOP_DIR)/cts.sha256 $(TOP_SCRIPTS)/route.tcl $(TOP_CLOCK)))
$(eval $(call top_stamp,final,$(TOP_COMMON) $(TOP_DIR)/route.sha256 $(TOP_SCRIPTS)/final.tcl $(TOP_SCRIPTS)/bumps.tcl $(TOP_CLOCK)))

# PARTITION INSERTION
PARTITION_RESULTS = $(ABSTRACT_DIR)/$(1)/results/asap7/$(1)/base
$(PARTITION_INSERTION_FILE): $(TOP_SCRIPTS)/insertion.tcl $(foreach level,qm_port qm_central,$(call PARTITION_RESULTS,$(level))/6_final.odb \
  $(call PARTITION_RESULTS,$(level))/6_final.spef) constraints/qm_port.sdc constraints/qm_central.sdc
	@mkdir -p $(TOP_LOGS)
	rm -f $@.new
	for level in qm_port qm_central; do for corner in SS FF; do \
	  INSERTION_PARTITION=$$level INSERTION_CORNER=$$corner INSERTION_RESULTS=$(ABSTRACT_DIR)/$$level/results/asap7/$$level/base \
	    INSERTION_OUTPUT=$@.new $(TOP_PNR) $(TOP_SCRIPTS)/insertion.tcl > $(TOP_LOGS)/insertion_$${level}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/insertion_$${level}_$$corner.log; exit 1; }; \
	done; done
	mv $@.new $@

# STAGES
# $(call run_top_stage,STAGE,INPUT_DB,OUTPUT_DB)
define run_top_stage
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) TOP_DIR=$(TOP_DIR) $(TOP_PNR) $(TOP_SCRIPTS)/$(1).tcl \
	  > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sha256 | $(TOP_NETLIST)
	$(call run_top_stage,floorplan,,$@)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.sha256 | $(TOP_DIR)/2_floorplan.odb
	$(call run_top_stage,place,$(TOP_DIR)/2_floorplan.odb,$@)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.sha256 | $(TOP_DIR)/3_place.odb
	$(call run_top_stage,cts,$(TOP_DIR)/3_place.odb,$@)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.sha256 | $(TOP_DIR)/4_cts.odb
	$(call run_top_stage,route,$(TOP_DIR)/4_cts.odb,$@)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.sha256 | $(TOP_DIR)/5_route.odb
	$(call run_top_stage,final,$(TOP_DIR)/5_route.odb,$@)

# CLOCK CHECK
# The handed-off database's tap report must hold every budget verdict, and none missed.
top-clock-check: $(TOP_DIR)/$(TOP_HANDOFF).odb
	@report=$(TOP_DIR)/$(TOP_HANDOFF).tap_report.txt; \
	  verdicts=$$(grep -c ', budget [0-9]* ps: ' $$report) || true; \
	  if [ "$$verdicts" != 5 ]; then echo "$$report: $$verdicts budget verdicts, 5 expected"; exit 1; fi; \
	  if grep ': MISSED' $$report; then echo "$$report: the clock tree misses a budget"; exit 1; fi; \
	  echo "$$report: every clock budget met"

# METAL REVISION CHANGE
# A copy of the handed-off layout with the IDENTITY metal revision set to METAL_REVISION
# (make top-metal-revision METAL_REVISION=0x08), changed in the metal layers alone.
METAL_REVISION ?= 0x00
METAL_REVISION_DIR = $(TOP_DIR)/metal_revision_$(METAL_REVISION)
.PHONY: top-metal-revision
top-metal-revision: $(TOP_DIR)/$(TOP_HANDOFF).odb
	@mkdir -p $(METAL_REVISION_DIR)
	METAL_REVISION=$(METAL_REVISION) STAGE_INPUT=$< STAGE_OUTPUT=$(METAL_REVISION_DIR)/$(TOP_HANDOFF) \
	  $(TOP_PNR) $(TOP_SCRIPTS)/metal_revision_eco.tcl > $(METAL_REVISION_DIR)/eco.log 2>&1 \
	  || { tail -20 $(METAL_REVISION_DIR)/eco.log; exit 1; }
	grep 'metal revision:' $(METAL_REVISION_DIR)/eco.log
	python3 scripts/check_metal_revision.py --def $(METAL_REVISION_DIR)/$(TOP_HANDOFF).def --revision $(METAL_REVISION)

# PICTURE
$(TOP_DIR)/qm_tile.png: $(TOP_DIR)/$(TOP_HANDOFF).odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/$(TOP_HANDOFF).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }

# README PICTURE
# Drawn from a finished top with the partitions' macros, by default this
# build's. README_PICTURE_BUILD draws it from another build folder as it
# stands, such as a release build, and rebuilds nothing.
README_PICTURE_BUILD ?=
readme_picture_root = $(or $(README_PICTURE_BUILD),$(ABSTRACT_DIR))
readme_picture_top = $(if $(README_PICTURE_BUILD),$(README_PICTURE_BUILD)/qm_tile,$(TOP_DIR))
.PHONY: readme-picture
readme-picture: $(TOP_SCRIPTS)/picture.tcl $(if $(README_PICTURE_BUILD),,$(TOP_DIR)/$(TOP_HANDOFF).odb)
	@mkdir -p doc/images $(TOP_LOGS)
	PICTURE_DEF=$(readme_picture_top)/$(TOP_HANDOFF).def PICTURE_PNG=doc/images/qm_tile.png \
	  ADDITIONAL_LEFS="$(filter-out $(PORT_LEF) $(CENTRAL_LEF),$(ADDITIONAL_LEFS)) \
	    $(readme_picture_root)/qm_port/views/qm_port.lef $(readme_picture_root)/qm_central/views/qm_central.lef" \
	  PICTURE_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef" \
	  PICTURE_PARTITION_DEFS=$(readme_picture_root)/qm_port/results/asap7/qm_port/base/6_final.def \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/picture.tcl \
	  > $(TOP_LOGS)/readme_picture.log 2>&1 || { tail -20 $(TOP_LOGS)/readme_picture.log; exit 1; }
	grep 'macros of' $(TOP_LOGS)/readme_picture.log

# TILE VIEWS
# The stamp follows the contents of the database, parasitics, constraints and libraries, so
# that the views can be written from another build's database into a folder of their own.
TOP_VIEWS_DIR ?= $(TOP_DIR)/views
$(TOP_VIEWS_DIR)/abstract.sha256: FORCE
	@mkdir -p $(TOP_VIEWS_DIR)
	@set -o pipefail; sha256sum $(TOP_DIR)/$(TOP_HANDOFF).odb $(TOP_DIR)/$(TOP_HANDOFF).spef $(SDC_FILE) \
	  $(TOP_SCRIPTS)/abstract.tcl $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS_DIR)/qm_tile.lef: $(TOP_VIEWS_DIR)/abstract.sha256
	for corner in SS TT FF; do \
	  ABSTRACT_VIEW=1 ABSTRACT_CORNER=$$corner TOP_DIR=$(TOP_DIR) TOP_HANDOFF=$(TOP_HANDOFF) VIEWS_DIR=$(TOP_VIEWS_DIR) \
	    $(TOP_STA) $(TOP_SCRIPTS)/abstract.tcl > $(TOP_VIEWS_DIR)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/abstract_$$corner.log; exit 1; }; \
	done

# GDS
# LEF paths in the stream script's technology file must be absolute. The memories have no
# layout in the kit and stay empty cells.
TOP_GDS_INPUTS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PORT_GDS) $(CENTRAL_GDS)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_GDS_INPUTS)
	sed -e 's,<lef-files>.*</lef-files>,$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(abspath $(lef))</lef-files>),' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }

# POWER SOURCES
# Replace the [power] table of the sign-off configuration, which stands last in that file, with
# the one that the final stage wrote, so that the bump sources follow the outline.
top-power-sources: $(TOP_DIR)/6_final.odb
	awk '/^\[power\]/ { exit } { print }' signoff/qm_tile.toml > $(TOP_DIR)/qm_tile.toml.new
	cat $(TOP_DIR)/power_sources.toml >> $(TOP_DIR)/qm_tile.toml.new
	mv $(TOP_DIR)/qm_tile.toml.new signoff/qm_tile.toml

.PHONY: top-gds top-power-sources top-floorplan top-place top-cts top-route top-final top-picture top-abstract top-eco FORCE
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-picture: $(TOP_DIR)/qm_tile.png
top-abstract: $(TOP_VIEWS_DIR)/qm_tile.lef
top-eco: qm_tile-eco
.PHONY: top-clock-check
FORCE:

include flow/eco.mk

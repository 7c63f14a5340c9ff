# TIMING ECO
# ECO_SPEF_DIR may name a sign-off run's parasitics folder (SS.spef and FF.spef) to use in
# place of the level's own SPEF.
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LIB_DIR = $(ECO_PLATFORM)/lib/NLDM
# Sign-off's own extraction read the top's hold up to 3 ps below the ECO's, and flat timing of
# both levels must keep 5 ps, so the ECO repairs to 8 ps.
ECO_HOLD_MARGIN ?= 8
ECO_SETUP_MARGIN ?= 0
ECO_MODES ?= func shift
eco_fill = FILLERxp5_ASAP7_75t_$(1) FILLER_ASAP7_75t_$(1) DECAPx1_ASAP7_75t_$(1) DECAPx2_ASAP7_75t_$(1) \
  DECAPx4_ASAP7_75t_$(1) DECAPx6_ASAP7_75t_$(1) DECAPx10_ASAP7_75t_$(1)
eco_cell_libs = $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_$(1)_nldm_2[12]*.lib*)
eco_spef = $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/$(2).spef,$(1).spef)

# $(call eco_level,LEVEL,ROUTED_PREFIX,OUTPUT_PREFIX,TOP_LAYER,SLOW_LIBS,FAST_LIBS,FILL_CELLS,DONT_USE,GDS_INPUTS,LEFS)
define eco_level
.PHONY: $(1)-eco
$(1)-eco: $(3).gds

# outputs hashed by content
$(3).inputs: $(2).odb FORCE
	@mkdir -p $(dir $(3))
	@set -o pipefail; { sha256sum $(2).odb $(2).spef flow/eco.mk flow/eco.tcl $(wildcard flow/$(1)/eco.tcl) \
	  $(if $(filter qm_tile,$(1)),flow/qm_tile/tap_report.tcl $(PARTITION_INSERTION_FILE)) \
	  constraints/$(1).sdc $(5) $(6); echo "$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_MODES) $(ECO_SPEF_DIR)"; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ECO of $(1): inputs changed"; fi

$(3).odb: $(3).inputs
	ECO_LEVEL=$(1) ECO_INPUT=$(2).odb ECO_OUTPUT=$(3) ECO_SDC=constraints/$(1).sdc \
	  ECO_SPEF_SLOW=$(call eco_spef,$(2),SS) ECO_SPEF_FAST=$(call eco_spef,$(2),FF) \
	  ECO_SLOW_LIBS="$(5)" ECO_FAST_LIBS="$(6)" FILL_CELLS="$(7)" DONT_USE_CELLS="$(8)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" ECO_MODES="$(ECO_MODES)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(4) SET_RC_TCL=$(ECO_PLATFORM)/setRC.tcl \
	  RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules NUM_CORES=$(NUM_CORES) \
	  $(ECO_PNR) flow/eco.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# The LEF paths of the stream script's technology file must be absolute. The memories have no
# layout in the kit and stay empty cells.
$(3).gds.inputs: $(3).odb FORCE
	@set -o pipefail; sha256sum $(3).odb $(3).def $(9) $(10) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3).gds: $(3).gds.inputs
	sed -e 's,<lef-files>.*</lef-files>,$(foreach lef,$(10),<lef-files>$(abspath $(lef))</lef-files>),' \
	  $(ECO_PLATFORM)/KLayout/asap7.lyt > $(3).lyt
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(1) -rd in_def=$(3).def -rd in_files="$(9)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(3).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(3).gds.log 2>&1 || { tail -20 $(3).gds.log; exit 1; }
endef

ECO_CELL_GDS = $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ECO_CELL_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_RAM_LEFS = $(ECO_PLATFORM)/lef/fakeram_256x128.lef $(ECO_PLATFORM)/lef/fakeram7_256x32.lef
ECO_RAM_LIBS = $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram7_256x32.lib
ECO_PARTITION_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

$(foreach level,qm_port qm_central,$(eval $(call eco_level,$(level),build/$(level)/results/asap7/$(level)/base/6_final,\
  build/$(level)/eco/6_eco,M5,$(call eco_cell_libs,SS) $(ECO_RAM_LIBS),$(call eco_cell_libs,FF) $(ECO_RAM_LIBS),\
  $(foreach vt,L R SL,$(call eco_fill,$(vt))),$(ECO_PARTITION_DONT_USE),$(ECO_CELL_GDS),$(ECO_CELL_LEFS) $(ECO_RAM_LEFS))))

$(eval $(call eco_level,qm_tile,$(TOP_DIR)/6_final,$(TOP_DIR)/6_eco,M7,$(SLOW_LIB_FILES),$(FAST_LIB_FILES),\
  $(FILL_CELLS),$(DONT_USE_CELLS),$(TOP_GDS_INPUTS),$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)))

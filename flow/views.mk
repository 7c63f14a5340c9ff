# HAND-OFF VIEWS
# Stages rerun on a change of their inputs' contents, never on a date. They read the levels'
# results in place, so they can be pointed at another build (TOP_DIR, ABSTRACT_DIR,
# TOP_VIEWS_DIR) and still write into VIEWS alone.
VIEWS ?= build/views
VIEWS_STAMPS = $(VIEWS)/stamps
FLAT_TIMING_DIR ?= $(VIEWS)/timing
FLAT_THREADS ?= 2

# $(call view_inputs,FILES), in the recipe of a .inputs stamp
define view_inputs
	@mkdir -p $(dir $@)
	@set -o pipefail; sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) of the views: inputs changed"; fi
endef

PORT_RESULTS = $(call PARTITION_RESULTS,qm_port)
CENTRAL_RESULTS = $(call PARTITION_RESULTS,qm_central)
TOP_HANDOFF_FILES = $(foreach suffix,odb v spef gds tap_report.txt,$(TOP_DIR)/$(TOP_HANDOFF).$(suffix))
PARTITION_FILES = $(foreach results,$(PORT_RESULTS) $(CENTRAL_RESULTS),$(foreach suffix,odb v spef gds,$(results)/6_final.$(suffix)))
PARTITION_VIEW_FILES = $(foreach level,qm_port qm_central,$(ABSTRACT_DIR)/$(level)/views/$(level).lef \
  $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/$(level)/views/$(level)_$(corner).lib))
TOP_VIEW_FILES = $(TOP_VIEWS_DIR)/qm_tile.lef $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/qm_tile_$(corner).lib)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: views-collect views-files views-sdc views-htree views-spares flat-timing budgets views-check
views-collect: views-files views-sdc views-htree views-spares flat-timing budgets
	$(MAKE) --no-print-directory views-check

views-files: $(VIEWS_STAMPS)/files.done
views-sdc: $(VIEWS_STAMPS)/sdc.done
views-htree: $(VIEWS_STAMPS)/htree.done
views-spares: $(VIEWS_STAMPS)/spares.done
flat-timing: $(VIEWS_STAMPS)/flat.done
budgets: $(VIEWS_STAMPS)/budgets.done

views-check:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views.py $(VIEWS) $(addprefix --cell-gds ,$(CELL_GDS))

# COPIED VIEWS
$(VIEWS_STAMPS)/files.inputs: FORCE
	$(call view_inputs,scripts/collect_views.sh $(PARTITION_FILES) $(PARTITION_VIEW_FILES) $(TOP_HANDOFF_FILES) $(TOP_VIEW_FILES))
$(VIEWS_STAMPS)/files.done: $(VIEWS_STAMPS)/files.inputs
	BUILD_DIR=$(ABSTRACT_DIR) TOP_DIR=$(TOP_DIR) TOP_STAGE=$(TOP_HANDOFF) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  bash scripts/collect_views.sh $(VIEWS)
	cp $< $@

# MODE SDC
SDC_MODES = func shift
PARTITION_SS_LIBS = $(call eco_cell_libs,SS) $(ECO_RAM_LIBS)
SDC_RESULTS = $(TOP_DIR)/$(TOP_HANDOFF) $(PORT_RESULTS)/6_final $(CENTRAL_RESULTS)/6_final

$(VIEWS_STAMPS)/sdc.inputs: FORCE
	$(call view_inputs,flow/views_sdc.tcl $(foreach level,qm_port qm_central qm_tile,constraints/$(level).sdc) \
	  $(foreach results,$(SDC_RESULTS),$(results).odb $(results).spef) $(sort $(SLOW_LIB_FILES) $(PARTITION_SS_LIBS)))
$(VIEWS_STAMPS)/sdc.done: $(VIEWS_STAMPS)/sdc.inputs
	for level in qm_port qm_central qm_tile; do \
	  if [ $$level = qm_tile ]; then libs="$(SLOW_LIB_FILES)"; results=$(TOP_DIR)/$(TOP_HANDOFF); \
	  else libs="$(PARTITION_SS_LIBS)"; results=$(ABSTRACT_DIR)/$$level/results/asap7/$$level/base/6_final; fi; \
	  mkdir -p $(VIEWS)/$$level $(VIEWS)/logs; \
	  for mode in $(SDC_MODES); do \
	    log=$(VIEWS)/logs/$${level}_$${mode}_sdc.log; \
	    SDC_LIBS="$$libs" SDC_ODB=$$results.odb SDC_SPEF=$$results.spef SDC_MODE=$$mode \
	      SDC_SOURCE=constraints/$$level.sdc SDC_OUTPUT=$(VIEWS)/$$level/$${level}_$$mode.sdc \
	      $(TOP_STA) -threads $(NUM_CORES) flow/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done
	cp $< $@

# H-TREE
REBUILD_TOLERANCE ?= 2.0
HTREE_INPUTS = flow/qm_tile/htree_view.tcl flow/qm_tile/htree_rebuild.tcl flow/qm_tile/htree.tcl flow/qm_tile/clock.tcl \
  flow/qm_tile/load.tcl flow/qm_tile/config.mk $(TOP_DIR)/3_place.odb $(TOP_DIR)/$(TOP_HANDOFF).odb \
  $(TOP_DIR)/$(TOP_HANDOFF).tap_report.txt $(PARTITION_INSERTION_FILE) $(ADDITIONAL_LEFS)

$(VIEWS_STAMPS)/htree.inputs: FORCE
	$(call view_inputs,$(HTREE_INPUTS))
$(VIEWS_STAMPS)/htree.done: $(VIEWS_STAMPS)/htree.inputs
	@mkdir -p $(VIEWS)/qm_tile $(VIEWS)/logs
	VIEW_ODB=$(TOP_DIR)/$(TOP_HANDOFF).odb HTREE_VIEW=$(VIEWS)/qm_tile/qm_tile_htree.txt HTREE_WIRES=$(VIEWS)/logs/htree_wires.csv \
	  $(TOP_STA) flow/qm_tile/htree_view.tcl > $(VIEWS)/logs/htree.log 2>&1 || { tail -30 $(VIEWS)/logs/htree.log; exit 1; }
	STAGE_INPUT=$(TOP_DIR)/3_place.odb HTREE_VIEW=$(VIEWS)/qm_tile/qm_tile_htree.txt REBUILD_TOLERANCE=$(REBUILD_TOLERANCE) \
	  REBUILD_REPORT=$(VIEWS)/qm_tile/qm_tile_htree_rebuild.txt \
	  $(TOP_PNR) flow/qm_tile/htree_rebuild.tcl > $(VIEWS)/logs/htree_rebuild.log 2>&1 \
	  || { tail -30 $(VIEWS)/logs/htree_rebuild.log; exit 1; }
	tail -1 $(VIEWS)/qm_tile/qm_tile_htree_rebuild.txt
	cp $(TOP_DIR)/$(TOP_HANDOFF).tap_report.txt $(VIEWS)/qm_tile/qm_tile_tap_report.txt
	grep -E '^corner|spread' $(VIEWS)/qm_tile/qm_tile_tap_report.txt
	cp $< $@

# SPARE CELLS
# Each level's spares with master and place, read from the database that is handed off and
# checked against the plan on the way.
SPARE_DEFS = qm_port=$(PORT_RESULTS)/6_final.def qm_central=$(CENTRAL_RESULTS)/6_final.def \
  qm_tile=$(TOP_DIR)/$(TOP_HANDOFF).def

$(VIEWS_STAMPS)/spares.inputs: FORCE
	$(call view_inputs,scripts/check_spares.py scripts/check_floorplan.py $(foreach level,$(SPARE_DEFS),$(lastword $(subst =, ,$(level)))))
$(VIEWS_STAMPS)/spares.done: $(VIEWS_STAMPS)/spares.inputs
	for entry in $(SPARE_DEFS); do \
	  level=$${entry%%=*}; mkdir -p $(VIEWS)/$$level; \
	  python3 scripts/check_spares.py --level $$level --def $${entry#*=} --csv $(VIEWS)/$$level/$${level}_spares.csv || exit 1; \
	done
	cp $< $@

# FLAT TIMING
# The func runs also write the figures at every partition pin.
FLAT_INPUTS = scripts/flat_timing.tcl constraints/qm_tile.sdc $(TOP_DIR)/$(TOP_HANDOFF).v $(TOP_DIR)/$(TOP_HANDOFF).spef \
  $(foreach results,$(PORT_RESULTS) $(CENTRAL_RESULTS),$(results)/6_final.v $(results)/6_final.spef)

$(VIEWS_STAMPS)/flat.inputs: FORCE
	$(call view_inputs,$(FLAT_INPUTS))
$(VIEWS_STAMPS)/flat.done: $(VIEWS_STAMPS)/flat.inputs
	@mkdir -p $(FLAT_TIMING_DIR)
	failed=0; \
	for mode in func shift; do \
	  jobs=; \
	  for corner in slow fast; do \
	    tag=$$corner; figures=; \
	    if [ $$mode = func ]; then figures=$(FLAT_TIMING_DIR)/boundary_$$corner.txt; else tag=$${corner}_$$mode; fi; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_BUDGET_FILE=$$figures FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) \
	      FLAT_TOP_DIR=$(TOP_DIR) FLAT_TOP_STAGE=$(TOP_HANDOFF) FLAT_PORT_DIR=$(PORT_RESULTS) FLAT_CENTRAL_DIR=$(CENTRAL_RESULTS) \
	      $(TOP_STA) -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/flat_timing_$$tag.log 2>&1 & \
	    jobs="$$jobs $$!:$$tag"; \
	  done; \
	  for job in $$jobs; do \
	    wait $${job%%:*} || { failed=1; tail -5 $(FLAT_TIMING_DIR)/flat_timing_$${job#*:}.log; }; \
	  done; \
	done; \
	[ $$failed = 0 ]
	grep -h '^FLAT \|^GROUP \|^MESSAGE ' $(addprefix $(FLAT_TIMING_DIR)/flat_timing_,slow.txt fast.txt slow_shift.txt fast_shift.txt)
	cp $< $@

# PARTITION BUDGETS
$(VIEWS_STAMPS)/budgets.inputs: $(VIEWS_STAMPS)/flat.done $(VIEWS_STAMPS)/sdc.done FORCE
	$(call view_inputs,scripts/partition_budgets.py $(FLAT_TIMING_DIR)/boundary_slow.txt $(FLAT_TIMING_DIR)/boundary_fast.txt \
	  $(VIEWS)/qm_port/qm_port_func.sdc $(VIEWS)/qm_central/qm_central_func.sdc)
$(VIEWS_STAMPS)/budgets.done: $(VIEWS_STAMPS)/budgets.inputs
	python3 scripts/partition_budgets.py --out $(VIEWS) \
	  --figures $(FLAT_TIMING_DIR)/boundary_slow.txt --figures $(FLAT_TIMING_DIR)/boundary_fast.txt \
	  --committed qm_port=$(VIEWS)/qm_port/qm_port_func.sdc --committed qm_central=$(VIEWS)/qm_central/qm_central_func.sdc
	cp $< $@

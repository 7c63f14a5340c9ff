SHELL := /bin/bash
.DEFAULT_GOAL := views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/partition.mk
include flow/top.mk
include flow/views.mk
include tools/simulator.mk
include model/model.mk

LEVELS := qm_port qm_central qm_tile
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci

# HAND-OFF VIEWS
# Every level through its ECO and abstracts first, then the views of flow/views.mk, which read
# the results in place. The partitions build side by side; the top's synthesis
# needs their timing views, so it starts after them.
.PHONY: views
views:
	$(MAKE) --no-print-directory -j2 qm_port-abstract qm_central-abstract
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory views-collect

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own scripts, which run even when a level is open.
.PHONY: signoff signoff-levels own-checks
signoff: views
	status=0; $(MAKE) signoff-levels || status=1; $(MAKE) own-checks || status=1; exit $$status

# The partitions run side by side, and the top after them, since its levels
# item reads their verdicts. Every level runs even when one before it is open.
SIGNOFF_PARTITION_CORES ?= 6
SIGNOFF_TOP_CORES ?= 12
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv instead of comparing them.
SIGNOFF_FLAGS ?=

signoff-levels:
	status=0; \
	signoff run signoff/qm_port.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_PARTITION_CORES) --out $(SIGNOFF_OUT)/qm_port & port=$$!; \
	signoff run signoff/qm_central.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_PARTITION_CORES) --out $(SIGNOFF_OUT)/qm_central & central=$$!; \
	wait $$port || status=1; \
	wait $$central || status=1; \
	signoff run signoff/qm_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_CORES) --out $(SIGNOFF_OUT)/qm_tile || status=1; \
	exit $$status

# The layout checks need a Python with the klayout module.
PYTHON_EXE ?= python3

# Every own check runs to its end, so that one failure does not hide the others.
own-checks:
	status=0; \
	for check in xcheck scan-shift-levels flat-timing spares-check hot-spot-draws layout-targets open-misses; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: layout-targets
layout-targets:
	python3 scripts/check_targets.py --tap-report build/qm_tile/6_eco.tap_report.txt \
	  --netlist qm_port=build/qm_port/results/asap7/qm_port/base/6_final.v \
	  --netlist qm_central=build/qm_central/results/asap7/qm_central/base/6_final.v \
	  --netlist qm_tile=build/qm_tile/6_eco.v \
	  --flat-log $(FLAT_TIMING_DIR)/flat_timing_slow.log --flat-log $(FLAT_TIMING_DIR)/flat_timing_fast.log
	$(PYTHON_EXE) scripts/check_wells.py build/qm_tile/6_eco.gds
	python3 scripts/check_metal_revision.py --def build/qm_tile/6_eco.def
	for level in qm_port qm_central; do \
	  python3 scripts/check_floorplan.py --level $$level --utilization-only \
	    --def build/$$level/results/asap7/$$level/base/6_final.def --config flow/$$level/config.mk \
	    --synth-netlist build/synth/$$level/synth.v || exit 1; \
	done

# Spare clusters at every level, against the plan. SPARE_BUILD may name another build.
SPARE_BUILD ?= build
.PHONY: spares-check spares-picture
spares-check:
	status=0; \
	for level in qm_port qm_central; do \
	  python3 scripts/check_spares.py --level $$level \
	    --def $(SPARE_BUILD)/$$level/results/asap7/$$level/base/6_final.def || status=1; \
	done; \
	python3 scripts/check_spares.py --level qm_tile --def $(SPARE_BUILD)/qm_tile/$(TOP_HANDOFF).def || status=1; \
	exit $$status

# One port partition with its clusters marked, for the floorplan notes.
spares-picture: build/qm_port/results/asap7/qm_port/base/6_final.def flow/spares_picture.py
	PLATFORM_DIR=$(ASAP7_DIR) PICTURE_DEF=$< PICTURE_PNG=doc/images/qm_port_spares.png \
	  $(PYTHON_EXE) flow/spares_picture.py

# Scan shift through each partition's chains and the tile's own.
.PHONY: scan-shift-levels
scan-shift-levels:
	$(MAKE) scan-shift SCAN_LEVEL=qm_port SCAN_CLOCKS=clk_core SCAN_OUT=build/scan_shift/qm_port \
	  SCAN_NETLISTS=build/qm_port/results/asap7/qm_port/base/6_final.v
	$(MAKE) scan-shift SCAN_LEVEL=qm_central SCAN_CLOCKS=clk_core SCAN_OUT=build/scan_shift/qm_central \
	  SCAN_NETLISTS=build/qm_central/results/asap7/qm_central/base/6_final.v

# CONTINUOUS INTEGRATION
# The sign-off command's function checks, the port partition through global
# placement with its own checks, equivalence, and the early constraint checks
# of every level.
.PHONY: ci ci-function ci-floorplan ci-early
ci: ci-function ci-place ci-floorplan ci-equiv ci-early

ci-function:
	signoff run signoff/qm_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/qm_tile
	signoff run signoff/qm_port.toml --only lock,design --out $(CI_OUT)/qm_port
	signoff run signoff/qm_central.toml --only lock,design --out $(CI_OUT)/qm_central

ci-floorplan: ci-place
	python3 scripts/check_floorplan.py --level qm_port --stage placed \
	  --def build/qm_port/ci/placed.def --config flow/qm_port/config.mk \
	  --synth-netlist build/synth/qm_port/synth.v

ci-early: ci-place qm_central-synth build/qm_tile/ci/1_synth.v
	signoff run signoff/qm_port.toml --early build/qm_port/ci/placed.def --out $(CI_OUT)/qm_port.early
	signoff run signoff/qm_central.toml --early build/synth/qm_central/synth.v --out $(CI_OUT)/qm_central.early
	signoff run signoff/qm_tile.toml --early build/qm_tile/ci/1_synth.v --out $(CI_OUT)/qm_tile.early

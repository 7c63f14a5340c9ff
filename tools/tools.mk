TOOLS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR := $(dir $(TOOLS_MK))

# TOOLS
SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

TOOL_THREADS ?= 4
empty :=
space := $(empty) $(empty)
comma := ,
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
# Settings by level. The port partition gets clock gates on register groups of
# eight bits or more and the higher effort, which together take 7% off its cell
# area and bring it to 52% utilization in its outline. The central partition
# gets the higher effort alone, which takes 40 um2 off the allocator's second
# chance.
SYNTH_SETTINGS_qm_port = SYNTH_GATING_MIN_BITS=8 SYNTH_EFFORT=high
SYNTH_SETTINGS_qm_central = SYNTH_GATING_MIN_BITS=24 SYNTH_EFFORT=high

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	TMPDIR=/tmp PLATFORM_DIR=$(ASAP7_DIR) SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_SETTINGS_$(1)) \
	  $(SYNTH_EXE) --run-record $(2)/run.json $(TOOLS_DIR)synth.tcl $(1) $(2) $(3) $(4) \
	  > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
	cat $(2)/vt.rpt
endef

# Slow-corner views of every cell that a netlist of the flow can hold.
EQUIV_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*.lib*) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# EQUIVALENCE
# $(call equivalence,TOP,WORK_DIR,RTL_FILES,SYNTH_DIR,NETLIST)
# Two proofs run side by side: the RTL against the synthesis netlist with the
# synthesis stages as hints, and that netlist against the placed one register
# by register. Each is bounded by its budget_wall_s and by EQUIV_TIMEOUT_S.
# The checker refuses paths through links and inputs in its own folder, so
# each proof runs in the real folder with its inputs one level below.
EQUIV_THREADS ?= 2
EQUIV_TIMEOUT_S ?= 720
equiv_libs = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),"$(lib)"))
equiv_scan_out = sed -e '/^module $(1)\b/,/;/s/\bscan_out\s*,//' \
  -e 's/^\(\s*\)output\(\s*\[[0-9:]*\]\s*scan_out\s*;\)/\1wire\2/' $(2) > $(3)

define equivalence
	rm -rf $(2) && mkdir -p $(2)/rtl/in $(2)/layout/in
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --findings $(2)/rtl/in/findings.txt -o $(2)/rtl/in/ref.v $(3) \
	  > $(2)/rtl/ref.log 2>&1 || { tail -20 $(2)/rtl/ref.log; exit 1; }
	grep '^x ' $(2)/rtl/in/findings.txt || true
	cp $(4)/synth.v $(2)/rtl/in/net.v
	cp -r $(4)/stages $(2)/rtl/in/stages
	$(call equiv_scan_out,$(1),$(4)/synth.v,$(2)/layout/in/synth.v)
	$(call equiv_scan_out,$(1),$(5),$(2)/layout/in/placed.v)
	for step in rtl layout; do \
	  job=$(TOOLS_DIR)equiv.job; [ $$step = layout ] && job=$(TOOLS_DIR)equiv_layout.job; \
	  sed -e '/^#/d' -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	    -e 's|@LIBS@|$(equiv_libs)|' $$job > $(2)/$$step/job.yaml || exit 1; \
	done
	cd $$(realpath $(2)) && for step in rtl layout; do \
	  ( cd $$step && timeout $(EQUIV_TIMEOUT_S) $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; echo $$? > status ) & \
	done; wait; \
	failed=0; for step in rtl layout; do \
	  status=$$(cat $$step/status 2>/dev/null); \
	  grep -h 'Verdict:' $$step/equiv.log || tail -5 $$step/equiv.log; \
	  echo "equivalence $$step: exit $${status:-none}"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed
endef

# $(call final_equivalence,TOP,WORK_DIR,RTL_FILES,SYNTH_DIR,NETLIST)
# One proof of the routed netlist against the RTL, registers free, from a
# reset of two clocks. The synthesis stages serve as hints only. Scan is held
# off and scan_out is taken off both sides.
define final_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	grep '^x ' $(2)/in/findings.txt || true
	cp -r $(4)/stages $(2)/in/stages
	$(call equiv_scan_out,$(1),$(5),$(2)/in/final.v)
	sed -e '/^#/d' -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' \
	  -e 's|@LIBS@|$(equiv_libs)|' $(TOOLS_DIR)equiv_final.job > $(2)/job.yaml
	cd $$(realpath $(2)) && { timeout $(EQUIV_TIMEOUT_S) $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' equiv.log || tail -5 equiv.log; \
	  echo "equivalence of the routed $(1) with the RTL: exit $$status"; exit $$status; }
endef

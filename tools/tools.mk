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
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	TMPDIR=/tmp PLATFORM_DIR=$(ASAP7_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_EXE) --run-record $(2)/run.json $(TOOLS_DIR)synth.tcl $(1) $(2) $(3) $(4) \
	  > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
	cat $(2)/vt.rpt
endef

# Slow-corner views of every cell that a netlist of the flow can hold.
EQUIV_LIBS = $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2[12]*.lib*) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

# EQUIVALENCE
# $(call equivalence,TOP,WORK_DIR,RTL_FILES,NETLIST,STAGES_DIR)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	TMPDIR=/tmp $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	sed -e '/^module $(1)\b/,/;/s/\bscan_out\s*,//' -e 's/^\(\s*\)output\(\s*\[[0-9:]*\]\s*scan_out\s*;\)/\1wire\2/' \
	  $(4) > $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' \
	  -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),"$(lib)"))|' \
	  $(TOOLS_DIR)equiv.job > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; exit $$status
endef

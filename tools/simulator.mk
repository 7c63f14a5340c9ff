POPPY ?= poppy
PYTHON ?= python3
SEED ?= 1

ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog
ASAP7_CELL_MODELS ?= $(sort $(wildcard $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v))
ASAP7_MACRO_MODELS ?= $(ASAP7_VERILOG)/fakeram_256x128.v $(ASAP7_VERILOG)/fakeram7_256x32.v
POPPY_MODELS = $(addprefix -v ,$(ASAP7_CELL_MODELS) $(ASAP7_MACRO_MODELS))

# Four-state reset check. Modules come from rtl/ by name; files in
# XCHECK_EXTRA are read first and take precedence. The RTL's invariant
# assertions are dropped here: this bench holds inputs and the SRAM models'
# read data unknown on purpose, which the assertions would read as failures.
# The two-state testbench checks them.
XCHECK_OUT ?= build/xcheck
XCHECK_EXTRA ?=

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_OUT)
	@test -n "$(ASAP7_CELL_MODELS)" || { echo "xcheck: no cell models under $(ASAP7_VERILOG)"; exit 1; }
	$(POPPY) sim --top qm_xcheck_tb --seed $(SEED) --no-assert -y rtl +libext+.sv $(POPPY_MODELS) \
	  rtl/qm_pkg.sv $(XCHECK_EXTRA) tb/qm_xcheck_tb.sv > $(XCHECK_OUT)/xcheck.log 2>&1 \
	  || { tail -n 30 $(XCHECK_OUT)/xcheck.log; echo "xcheck: FAIL (simulator exit)"; exit 1; }
	@grep -qx 'XCHECK PASS' $(XCHECK_OUT)/xcheck.log \
	  || { tail -n 30 $(XCHECK_OUT)/xcheck.log; echo "xcheck: FAIL (no pass line)"; exit 1; }
	@echo "xcheck: PASS"

# Scan shift through every chain of a level's stitched netlist. A level with
# partitions lists their netlists beside its own.
SCAN_LEVEL ?= qm_tile
SCAN_NETLISTS_qm_tile = build/qm_tile/final.v build/qm_port/final.v build/qm_central/final.v
SCAN_NETLISTS ?= $(or $(SCAN_NETLISTS_$(SCAN_LEVEL)),build/$(SCAN_LEVEL)/final.v)
SCAN_TOP ?= $(SCAN_LEVEL)
SCAN_CLOCKS ?= clk_core clk_reg
SCAN_OUT ?= build/$(SCAN_LEVEL)/scan_shift

# The kit ships models of its RVT cells only. The LVT and SLVT cells have the
# same functions under other suffixes, so run-time copies are made with the
# suffix changed.
SCAN_VT_MODELS = $(SCAN_OUT)/models/cells_L.v $(SCAN_OUT)/models/cells_SL.v

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_OUT)/models
	cat $(ASAP7_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(SCAN_OUT)/models/cells_L.v
	cat $(ASAP7_CELL_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(SCAN_OUT)/models/cells_SL.v
	$(PYTHON) scripts/scan_shift.py --top $(SCAN_TOP) --out $(SCAN_OUT) --seed $(SEED) \
	  $(addprefix --netlist ,$(SCAN_NETLISTS)) $(addprefix --clock ,$(SCAN_CLOCKS)) \
	  $(addprefix --cells ,$(ASAP7_CELL_MODELS) $(SCAN_VT_MODELS) $(ASAP7_MACRO_MODELS))
	$(POPPY) sim --top scan_shift_tb --seed $(SEED) -nospecify $(POPPY_MODELS) $(addprefix -v ,$(SCAN_VT_MODELS)) \
	  $(SCAN_NETLISTS) $(SCAN_OUT)/scan_shift_tb.sv > $(SCAN_OUT)/scan_shift.log 2>&1 \
	  || { tail -n 30 $(SCAN_OUT)/scan_shift.log; echo "scan-shift: FAIL (simulator exit)"; exit 1; }
	@grep -v '^chain' $(SCAN_OUT)/scan_shift.log | tail -n 3
	@grep -qx 'SCAN SHIFT PASS' $(SCAN_OUT)/scan_shift.log \
	  || { tail -n 30 $(SCAN_OUT)/scan_shift.log; echo "scan-shift: FAIL (no pass line)"; exit 1; }
	@echo "scan-shift: PASS"

# Draws of the hot-spot rule beyond the bench list: hot_spot_drawn with
# HOT_SPOT_DRAWS draws at each seed, four runs at a time. Every draw must
# keep 95%, and a run without its pass line, figure or every draw fails.
HOT_SPOT_OUT ?= build/hot_spot_draws
HOT_SPOT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
HOT_SPOT_DRAWS ?= 12
HOT_SPOT_SIM = $(POPPY) sim --top qm_tile_tb -I tb -y rtl -y tb/models +libext+.sv rtl/qm_pkg.sv \
  model/qm_reference_pkg.sv tb/qm_tile_tb.sv +test=hot_spot_drawn +spot_draws=$(HOT_SPOT_DRAWS)

.PHONY: hot-spot-draws
hot-spot-draws:
	@mkdir -p $(HOT_SPOT_OUT)
	@rm -f $(HOT_SPOT_OUT)/seed_*.log $(HOT_SPOT_OUT)/seed_*.exit
	@printf '%s\n' $(HOT_SPOT_SEEDS) | xargs -P 4 -I{} sh -c \
	  '$(HOT_SPOT_SIM) +seed={} > $(HOT_SPOT_OUT)/seed_{}.log 2>&1; echo $$? > $(HOT_SPOT_OUT)/seed_{}.exit'
	@failed=0; below=0; draws=0; lowest=none; \
	for seed in $(HOT_SPOT_SEEDS); do \
	  log=$(HOT_SPOT_OUT)/seed_$$seed.log; \
	  if [ ! -s $$log ]; then echo "seed $$seed: no log"; failed=1; continue; fi; \
	  figure=$$(sed -n 's/^FIGURE hot_spot_drawn_worst_pct //p' $$log); \
	  done_draws=$$(grep -c ': worst cold flow at ' $$log); \
	  seed_below=$$(sed -n 's/.*: worst cold flow at \([0-9.]*\)%$$/\1/p' $$log | awk '$$1 < 95' | wc -l); \
	  verdict=PASS; \
	  [ "$$(cat $(HOT_SPOT_OUT)/seed_$$seed.exit 2>/dev/null)" = 0 ] || verdict=FAIL; \
	  [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || verdict=FAIL; \
	  [ -n "$$figure" ] || { figure=none; verdict=FAIL; }; \
	  [ $$done_draws -eq $(HOT_SPOT_DRAWS) ] || verdict=FAIL; \
	  [ $$seed_below -eq 0 ] || verdict=FAIL; \
	  echo "seed $$seed: worst figure $$figure, $$seed_below of $$done_draws draws below 95%, $$verdict"; \
	  [ $$verdict = PASS ] || failed=1; \
	  below=$$((below + seed_below)); draws=$$((draws + done_draws)); \
	  [ "$$figure" = none ] || lowest=$$(echo "$$figure $$lowest" | awk '{print ($$2 == "none" || $$1 < $$2) ? $$1 : $$2}'); \
	done; \
	echo "hot-spot-draws: $$below of $$draws draws below 95%, lowest figure $$lowest"; \
	if [ $$failed -ne 0 ]; then echo "hot-spot-draws: FAIL"; exit 1; fi; \
	echo "hot-spot-draws: PASS"

# Bench runs of the pin rules that the design still misses. Each line is a
# bench-list line with the missed tests added, so that they run with the
# draws that their list would give them. The target fails while any run
# fails, and the verification notes list each miss.
OPEN_MISSES_OUT ?= build/open_misses
OPEN_MISSES_RUNS ?= tb/open_misses.txt

.PHONY: open-misses
open-misses:
	@test -s $(OPEN_MISSES_RUNS) || { echo "open-misses: FAIL (no runs in $(OPEN_MISSES_RUNS))"; exit 1; }
	@rm -rf $(OPEN_MISSES_OUT)
	@mapfile -t runs < $(OPEN_MISSES_RUNS); BENCH_OUT=$(OPEN_MISSES_OUT) tools/run_bench.sh "$${runs[@]}" \
	  && echo "open-misses: PASS" || { echo "open-misses: FAIL"; exit 1; }

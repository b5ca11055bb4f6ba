# simulators of the final checks

# four-state simulation of a gate-level netlist: poppy, compiled and run at once
SIM_RUN = poppy sim

# the testbench run eb_tables on TABLES random slot tables, one a seed, from one
# build of the bench with the sign-off's options. RTL_DIR=FOLDER takes the RTL
# from another folder.
TABLES ?= 200
JOBS ?= 6
RTL_DIR ?= rtl
EB_TABLES_DIR ?= build/eb-tables
EB_TABLES_SECONDS ?= 600
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_BUILD = poppy verilate --poppy-as-verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module dfr_tb -o bench --x-initial unique --x-assign unique

# the clock gate cell as the sign-off models it
define CLOCK_GATE_MODEL
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
endef
export CLOCK_GATE_MODEL

.PHONY: eb-tables
eb-tables:
	rm -rf $(EB_TABLES_DIR)
	mkdir -p $(EB_TABLES_DIR)/runs
	echo "$$CLOCK_GATE_MODEL" > $(EB_TABLES_DIR)/cells.sv
	$(BENCH_BUILD) --Mdir $(EB_TABLES_DIR)/obj -I$(RTL_DIR) -Itb -I. $(EB_TABLES_DIR)/cells.sv $(MACRO_MODEL) \
	  $(addprefix $(RTL_DIR)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(EB_TABLES_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(EB_TABLES_DIR)/build.log; exit 1; }
	MAKEFLAGS= make -s -C $(EB_TABLES_DIR)/obj -f Vbench.mk -j $(JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(EB_TABLES_DIR)/compile.log 2>&1 || { tail -5 $(EB_TABLES_DIR)/compile.log; exit 1; }
	seq 1 $(TABLES) | xargs -P $(JOBS) -I{} sh -c 'timeout $(EB_TABLES_SECONDS) $(EB_TABLES_DIR)/obj/bench \
	  +verilator+seed+1 +test=eb_tables +seed={} +period_ns=1 > $(EB_TABLES_DIR)/runs/{}.log 2>&1; \
	  echo $$? > $(EB_TABLES_DIR)/runs/{}.rc'
	@passed=0; failures=(); \
	for seed in $$(seq 1 $(TABLES)); do \
	  log=$(EB_TABLES_DIR)/runs/$$seed.log; code=$$(cat $(EB_TABLES_DIR)/runs/$$seed.rc 2>/dev/null || echo none); \
	  if [[ -f $$log && $$code == 0 ]] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)|%Error|%Fatal' $$log; then \
	    passed=$$((passed + 1)); continue; fi; \
	  if [[ ! -f $$log ]]; then why="no log"; \
	  elif [[ $$code == 124 ]]; then why="no verdict after $(EB_TABLES_SECONDS) s"; \
	  else why=$$(grep -m1 -E '^ERROR|%Error|%Fatal|BENCH FAIL' $$log || echo "no BENCH PASS, exit $$code"); fi; \
	  failures+=("seed $$seed: $${why:0:200}"); \
	done; \
	echo "eb_tables: $$passed of $(TABLES) tables passed ($(RTL_DIR), logs in $(EB_TABLES_DIR)/runs)"; \
	for line in "$${failures[@]}"; do echo "$$line"; done; \
	(( passed == $(TABLES) ))

# The bench's runs, as design.json lists them, on the RTL with its assertions,
# every register and memory starting at one. BENCH_ONES_PLUSARGS adds to every
# run (+seed=4, say).
BENCH_ONES_DIR ?= build/bench-ones
BENCH_ONES_JOBS ?= 2
BENCH_ONES_SECONDS ?= 300
BENCH_ONES_PLUSARGS ?=
BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-ones
bench-ones:
	rm -rf $(BENCH_ONES_DIR)
	mkdir -p $(BENCH_ONES_DIR)/runs
	echo "$$CLOCK_GATE_MODEL" > $(BENCH_ONES_DIR)/cells.sv
	$(BENCH_BUILD) --assert --Mdir $(BENCH_ONES_DIR)/obj -I$(RTL_DIR) -Itb -I. $(BENCH_ONES_DIR)/cells.sv $(MACRO_MODEL) \
	  $(addprefix $(RTL_DIR)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(BENCH_ONES_DIR)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_ONES_DIR)/build.log; exit 1; }
	MAKEFLAGS= make -s -C $(BENCH_ONES_DIR)/obj -f Vbench.mk -j $(BENCH_ONES_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_ONES_DIR)/compile.log 2>&1 || { tail -5 $(BENCH_ONES_DIR)/compile.log; exit 1; }
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_ONES_DIR)/runs.txt
	xargs -d '\n' -P $(BENCH_ONES_JOBS) -I{} sh -c 'name=$$(echo "$$1" | tr -d + | tr " " ,); \
	  timeout $(BENCH_ONES_SECONDS) $(BENCH_ONES_DIR)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 \
	  $$1 $(BENCH_ONES_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_ONES_DIR)/runs/$$name.log 2>&1; \
	  echo $$? > $(BENCH_ONES_DIR)/runs/$$name.rc' sh {} < $(BENCH_ONES_DIR)/runs.txt
	@passed=0; total=0; failures=(); \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d + | tr ' ' ,); total=$$((total + 1)); \
	  log=$(BENCH_ONES_DIR)/runs/$$name.log; code=$$(cat $(BENCH_ONES_DIR)/runs/$$name.rc 2>/dev/null || echo none); \
	  if [[ -f $$log && $$code == 0 ]] && grep -qx 'BENCH PASS' $$log \
	    && ! grep -qE '^(ERROR|BENCH FAIL)|%Error|%Fatal|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); continue; fi; \
	  if [[ ! -f $$log ]]; then why="no log"; \
	  elif [[ $$code == 124 ]]; then why="no verdict after $(BENCH_ONES_SECONDS) s"; \
	  else why=$$(grep -m1 -E '^ERROR|%Error|%Fatal|BENCH FAIL' $$log || echo "no BENCH PASS, exit $$code"); fi; \
	  failures+=("$$name: $${why:0:200}"); \
	done < $(BENCH_ONES_DIR)/runs.txt; \
	echo "bench-ones: $$passed of $$total runs passed from all ones, with assertions ($(RTL_DIR), logs in $(BENCH_ONES_DIR)/runs)"; \
	for line in "$${failures[@]}"; do echo "$$line"; done; \
	(( total > 0 && passed == total ))

# simulators of the final checks

# four-state simulation of a gate-level netlist: poppy, compiled and run at once
SIM_RUN = poppy sim

# the testbench run eb_tables on TABLES random slot tables, one a seed, and on
# every constructed table (+table=N), each set from one build of the bench with
# the sign-off's options. RTL_DIR=FOLDER takes the RTL from another folder.
# BENCH_DESIGN names the level's design file, whose RTL, bench files and
# defines the build takes (designs/dfr10.json for ten contexts).
TABLES ?= 200
JOBS ?= 6
RTL_DIR ?= rtl
EB_TABLES_DIR ?= build/eb-tables
EB_CONSTRUCTED_DIR ?= build/eb-constructed
EB_TABLES_SECONDS ?= 600
BENCH_DESIGN ?= design.json
CONSTRUCTED_TABLES = $(shell sed -n 's/^ *localparam int EB_CONSTRUCTED_TABLES = \([0-9]*\);/\1/p' tb/dfr_tb.sv)
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')
BENCH_RTL_FILES = $(call design_field,d["files"])
BENCH_FILES = $(call design_field,d["bench"]["files"])
BENCH_DEFINES = $(call design_field,(d.get("defines") or []) + (d["bench"].get("defines") or []))
# BENCH_VERILATE names the bench's compiler: Poppy's engine, or plain
# Verilator (BENCH_VERILATE=verilator) as the sign-off builds the bench
BENCH_VERILATE ?= poppy verilate --poppy-as-verilator
BENCH_BUILD = $(BENCH_VERILATE) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module dfr_tb -o bench --x-initial unique --x-assign unique $(addprefix -D,$(BENCH_DEFINES))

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

# bench build in folder $(1), with the further options $(2)
define eb_bench_build
	rm -rf $(1)
	mkdir -p $(1)/runs
	echo "$$CLOCK_GATE_MODEL" > $(1)/cells.sv
	$(BENCH_BUILD) $(2) --Mdir $(1)/obj -I$(RTL_DIR) -Itb -I. $(1)/cells.sv $(MACRO_MODEL) \
	  $(addprefix $(RTL_DIR)/,$(notdir $(BENCH_RTL_FILES))) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(1)/build.log; exit 1; }
	MAKEFLAGS= make -s -C $(1)/obj -f Vbench.mk -j $(JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -5 $(1)/compile.log; exit 1; }
endef

# eb_tables runs in folder $(1), one for each number in $(2), given to the
# bench as +$(3)=N; fails unless every run ends with BENCH PASS
define eb_tables_run
	for number in $(2); do echo $$number; done | xargs -P $(JOBS) -I{} sh -c 'timeout $(EB_TABLES_SECONDS) \
	  $(1)/obj/bench +verilator+seed+1 +test=eb_tables +$(3)={} +period_ns=1 > $(1)/runs/{}.log 2>&1; \
	  echo $$? > $(1)/runs/{}.rc'
	@passed=0; total=0; failures=(); \
	for number in $(2); do \
	  total=$$((total + 1)); log=$(1)/runs/$$number.log; code=$$(cat $(1)/runs/$$number.rc 2>/dev/null || echo none); \
	  if [[ -f $$log && $$code == 0 ]] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(ERROR|BENCH FAIL)|%Error|%Fatal' $$log; then \
	    passed=$$((passed + 1)); continue; fi; \
	  if [[ ! -f $$log ]]; then why="no log"; \
	  elif [[ $$code == 124 ]]; then why="no verdict after $(EB_TABLES_SECONDS) s"; \
	  else why=$$(grep -m1 -E '^ERROR|%Error|%Fatal|BENCH FAIL' $$log || echo "no BENCH PASS, exit $$code"); fi; \
	  failures+=("$(3) $$number: $${why:0:200}"); \
	done; \
	echo "eb_tables: $$passed of $$total $(4) tables passed ($(RTL_DIR), logs in $(1)/runs)"; \
	for line in "$${failures[@]}"; do echo "$$line"; done; \
	(( total > 0 && passed == total ))
endef

.PHONY: eb-tables eb-constructed
eb-tables:
	$(call eb_bench_build,$(EB_TABLES_DIR))
	$(call eb_tables_run,$(EB_TABLES_DIR),$(shell seq 1 $(TABLES)),seed,random)

eb-constructed:
	$(call eb_bench_build,$(EB_CONSTRUCTED_DIR))
	$(call eb_tables_run,$(EB_CONSTRUCTED_DIR),$(shell seq 1 $(CONSTRUCTED_TABLES)),table,constructed)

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

# The bench of one level, every run that its design file lists, from one
# build with the RTL's assertions. bench10 is that of dfr10. Each run must end
# with BENCH PASS and exit 0.
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_SECONDS ?= 300
BENCH_RUN_PERIOD_NS = $(call design_field,[str(d["clocks"][0]["period_ns"])])

.PHONY: bench-build bench-runs bench10-build bench10
bench-build:
	$(call eb_bench_build,$(BENCH_DIR),--assert)

bench-runs: bench-build
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	xargs -d '\n' -P $(BENCH_JOBS) -I{} sh -c 'name=$$(echo "$$1" | tr -d + | tr " " ,); start=$$(date +%s%N); \
	  timeout $(BENCH_SECONDS) $(BENCH_DIR)/obj/bench +verilator+seed+1 $$1 +period_ns=$(BENCH_RUN_PERIOD_NS) \
	  > $(BENCH_DIR)/runs/$$name.log 2>&1; echo $$? > $(BENCH_DIR)/runs/$$name.rc; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(BENCH_DIR)/runs/$$name.ms' sh {} < $(BENCH_DIR)/runs.txt
	@passed=0; total=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d + | tr ' ' ,); total=$$((total + 1)); \
	  log=$(BENCH_DIR)/runs/$$name.log; code=$$(cat $(BENCH_DIR)/runs/$$name.rc 2>/dev/null || echo none); \
	  ms=$$(cat $(BENCH_DIR)/runs/$$name.ms 2>/dev/null || echo 0); \
	  figures=$$(grep -s '^FIGURE' $$log | cut -d' ' -f2- | paste -sd';' - | sed 's/;/, /g' || true); \
	  if [[ -f $$log && $$code == 0 ]] && grep -qx 'BENCH PASS' $$log \
	    && ! grep -qE '^(ERROR|BENCH FAIL)|%Error|%Fatal|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  elif [[ ! -f $$log ]]; then verdict="fail, no log"; \
	  elif [[ $$code == 124 ]]; then verdict="fail, no verdict after $(BENCH_SECONDS) s"; \
	  else verdict="fail, $$(grep -m1 -E '^ERROR|%Error|%Fatal|BENCH FAIL|Assertion failed' $$log \
	    || echo "no BENCH PASS, exit $$code")"; verdict=$${verdict:0:200}; fi; \
	  printf '%-22s %5d.%01d s  %s%s\n' "$$name" $$((ms / 1000)) $$((ms % 1000 / 100)) "$$verdict" \
	    "$${figures:+  ($$figures)}"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed of $$total runs of $(BENCH_DESIGN) passed ($(RTL_DIR), logs in $(BENCH_DIR)/runs)"; \
	(( total > 0 && passed == total ))

bench10-build bench10: BENCH_DESIGN = designs/dfr10.json
bench10-build bench10: BENCH_DIR = build/bench10
bench10-build: bench-build
bench10: bench-runs

# The bench's time-zero check of arrays of queues, seen to fail: the bench at
# ten contexts, built by plain Verilator from a copy whose helpers call the
# queue methods on the array's element (tests/cases/queue_methods_direct.py),
# must report the lost entries.
QUEUE_BAD_DIR ?= build/queue-bad

.PHONY: queue-check-bad
queue-check-bad: BENCH_DESIGN = designs/dfr10.json
queue-check-bad: BENCH_VERILATE = verilator
queue-check-bad: BENCH_FILES = tb/dfr_model_pkg.sv $(QUEUE_BAD_DIR)-tb/dfr_tb.sv
queue-check-bad:
	rm -rf $(QUEUE_BAD_DIR)-tb
	mkdir -p $(QUEUE_BAD_DIR)-tb
	$(PYTHON) tests/cases/queue_methods_direct.py tb/dfr_tb.sv $(QUEUE_BAD_DIR)-tb/dfr_tb.sv
	$(call eb_bench_build,$(QUEUE_BAD_DIR),--output-split-cfuncs 1000)
	timeout 120 $(QUEUE_BAD_DIR)/obj/bench +verilator+seed+1 +test=gmp +period_ns=1 > $(QUEUE_BAD_DIR)/gmp.log 2>&1 || true
	grep -m1 'queue methods on an element of an array of queues lost entries' $(QUEUE_BAD_DIR)/gmp.log

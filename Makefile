SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build/flow
STAMPS := $(BUILD)/stamps
KIT := $(BUILD)/platform/asap7
NETLIST := $(BUILD)/synth/dfr_top.v
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/dfr/base
FLOORPLAN_DEF := $(BUILD)/dfr_floorplan.def
PLACED_DEF := $(BUILD)/dfr_placed.def
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/dfr/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/dfr/base
FINAL_DEF := $(BUILD)/dfr_final.def
FINAL_GDS := $(BUILD)/dfr_final.gds
FINAL_NETLIST := $(BUILD)/dfr_final.v
VIEWS := $(BUILD)/views
TOP := dfr_top
LEVEL_CONFIG := signoff/dfr.toml
LEVEL_DESIGN := design.json
LEVEL_SDC := constraints/func.sdc constraints/shift.sdc constraints/dfr.sdc
MODE_SDC_PATTERN := constraints/%.sdc
SIGNOFF_POWER_DIR := build/signoff-power
SIGNOFF_OUT := build/signoff-full
PICTURE := doc/layout.png
PICTURE_GRID := doc/layout_grid.png

include tools/tools.mk
include tools/checks.mk

# NAME=VALUE words that override parameters of dfr_top, in synthesis and in the
# equivalence reference
RTL_PARAMETERS ?=

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) $(PNR_TOOL_VARS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

.PHONY: ci all kit synth floorplan place cts grt route eco final gds views signoff ci-flow check-floorplan check-floorplan-bad timing grid-share equiv equiv-final early clean FORCE

all: ci-flow timing grid-share

kit: $(STAMPS)/kit.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done
views: $(STAMPS)/views.done

# reduced stack
$(STAMPS)/kit.hash: FORCE
	@flow/stage_hash.sh $@ flow/reduce_stack.py FLOW_HOME=$(FLOW_HOME)

$(STAMPS)/kit.done: $(STAMPS)/kit.hash
	$(PYTHON) flow/reduce_stack.py derive $(FLOW_HOME)/platforms/asap7 $(KIT) | tee $(BUILD)/kit.log
	touch $@

# synthesis
$(STAMPS)/synth.hash: FORCE | $(STAMPS)/kit.done
	@flow/stage_hash.sh $@ $(STAMPS)/kit.hash tools/synth.tcl tools/tools.mk \
	  constraints/func.sdc constraints/dfr.sdc $(RTL_FILES) 'RTL_PARAMETERS=$(RTL_PARAMETERS)'

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(BUILD)/synth $(KIT) $(RTL_PARAMETERS) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^wns|^tns' $(BUILD)/synth/synth.log
	$(PYTHON) scripts/slvt_share.py $(NETLIST)
	touch $@

# floorplan: outline, scan swap, macros, taps and power grid
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/tracks.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
  tools/tools.mk

$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/synth.done
	@flow/stage_hash.sh $@ $(STAMPS)/synth.hash $(NETLIST) $(FLOORPLAN_INPUTS)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(ORFS_RESULTS)/[1-6]_* $(BUILD)/orfs/logs/asap7/dfr/base/[1-6]_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	STAGE_ODB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$(FLOORPLAN_DEF) \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(BUILD)/floorplan_def.log
	touch $@

# placement: global placement, scan stitch, pins, resizing, detailed placement
PLACE_INPUTS := flow/place.mk flow/density.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/pins.tcl

$(STAMPS)/place.hash: FORCE | $(STAMPS)/floorplan.done
	@flow/stage_hash.sh $@ $(STAMPS)/floorplan.hash $(PLACE_INPUTS)

$(STAMPS)/place.done: $(STAMPS)/place.hash
	rm -rf $(ORFS_RESULTS)/3_*
	$(ORFS) do-place
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb STAGE_DEF=$(PLACED_DEF) \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(BUILD)/place_def.log
	touch $@

# clock tree: the tree, register files onto it, repair against the built tree
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl

$(STAMPS)/cts.hash: FORCE | $(STAMPS)/place.done
	@flow/stage_hash.sh $@ $(STAMPS)/place.hash $(CTS_INPUTS)

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	rm -rf $(ORFS_RESULTS)/[4-6]_* $(ORFS_LOGS)/[4-6]_* $(ORFS_REPORTS)/[4-6]_*
	$(ORFS) do-cts
	grep -E '^(timing|after|tns|wns|worst)' $(ORFS_LOGS)/4_1_cts.log || true
	touch $@

# global route with repair on its wires; overflow and timing are judged here
GRT_INPUTS := flow/grt.mk flow/grt_pre.tcl flow/grt_post.tcl flow/timing_summary.tcl

$(STAMPS)/grt.hash: FORCE | $(STAMPS)/cts.done
	@flow/stage_hash.sh $@ $(STAMPS)/cts.hash $(GRT_INPUTS)

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	rm -rf $(ORFS_RESULTS)/[5-6]_* $(ORFS_LOGS)/[5-6]_* $(ORFS_REPORTS)/[5-6]_*
	$(ORFS) do-grt
	grep -E '^timing global route|^\[INFO GRT-0096\]|Total overflow|overflow' $(ORFS_LOGS)/5_1_grt.log | tail -12
	touch $@

# detailed route and antenna repair; the router's own result is kept for the eco
ROUTE_INPUTS := flow/route.mk tools/route_post.tcl

$(STAMPS)/route.hash: FORCE | $(STAMPS)/grt.done
	@flow/stage_hash.sh $@ $(STAMPS)/grt.hash $(ROUTE_INPUTS)

$(STAMPS)/route.done: $(STAMPS)/route.hash
	rm -rf $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_drt.odb
	grep -E '^timing detailed route|violations are left|Number of violations' $(ORFS_LOGS)/5_2_route.log | tail -3
	touch $@

# eco: setup, hold and slew repair on extracted wires, rerouted
ECO_INPUTS := flow/eco.mk tools/eco.tcl tools/reroute_markers.tcl

$(STAMPS)/eco.hash: FORCE | $(STAMPS)/route.done
	@flow/stage_hash.sh $@ $(STAMPS)/route.hash $(ECO_INPUTS)

$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	rm -f $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep -E "^timing|markers left|FLW-0952" $(ORFS_LOGS)/5_4_eco.log
	grep -q '^eco: done' $(ORFS_LOGS)/5_4_eco.log
	touch $@

# fillers, final netlist, DEF and extraction with each corner's report
FINAL_INPUTS := flow/finish.mk flow/final_post.tcl

$(STAMPS)/final.hash: FORCE | $(STAMPS)/eco.done
	@flow/stage_hash.sh $@ $(STAMPS)/eco.hash $(FINAL_INPUTS)

$(STAMPS)/final.done: $(STAMPS)/final.hash
	rm -rf $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	if grep -q FLW-0952 $(ORFS_LOGS)/5_4_eco.log; then \
	  echo "final: the routed layout has shorts, which extraction refuses; the report takes estimates"; \
	  $(ORFS) RCX_RULES= do-5_3_fillcell do-5_route do-5_route.sdc do-finish; \
	else \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish; \
	fi
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	grep -E '^timing final' $(ORFS_LOGS)/6_report.log
	touch $@

# GDS, power, hand-off views, the whole sign-off and the checks of the final
# block, shared with the ten-context level
include flow/handoff.mk

# checks of the placed block
check-floorplan: $(STAMPS)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --kit $(KIT)

check-floorplan-bad: $(STAMPS)/place.done
	sed -f tests/cases/floorplan_macro_turned.sed $(PLACED_DEF) > $(BUILD)/bad_placed.def
	if $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/bad_placed.def --config flow/config.mk \
	  --kit $(KIT) > $(BUILD)/bad_placed.log; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	grep 'FAIL macro' $(BUILD)/bad_placed.log
	echo "check_floorplan caught the turned macro"

timing: $(STAMPS)/place.done
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(abspath $(KIT)) \
	  $(PNR_SCRIPT) flow/report_timing.tcl > $(BUILD)/placed_timing.rpt 2>&1
	grep -E '^(wns|tns|worst slack)' $(BUILD)/placed_timing.rpt

grid-share: $(STAMPS)/place.done
	$(PYTHON) scripts/grid_share.py --def $(PLACED_DEF) --kit $(KIT)

early: $(STAMPS)/place.done
	signoff run signoff/dfr.toml --early $(PLACED_DEF)

equiv: $(STAMPS)/place.done
	RTL_PARAMETERS='$(RTL_PARAMETERS)' $(EQUIV_RUN) $(ORFS_RESULTS)/3_place.odb $(KIT) $(BUILD)/synth/stages $(RTL_FILES)

equiv-final: $(STAMPS)/final.done
	RTL_PARAMETERS='$(RTL_PARAMETERS)' $(EQUIV_RUN) $(ORFS_RESULTS)/6_final.odb $(KIT) $(BUILD)/synth/stages $(RTL_FILES)

# The deskew read's position on a drop (mutant_deskew_drop_position) shows at
# no output, so it is proved rather than tested. The lane tables' registers,
# which the mutant leaves alone, are taken as inputs shared by both designs.
# The accumulator's extra byte enable in the next word slot
# (mutant_accumulator_next_byte3) writes a byte that is rewritten before its
# word completes. Its harness shows the word data only when the elastic-buffer
# write takes it.
.PHONY: mutant-proof
mutant-proof:
	scripts/mutant_proof.sh build/mutant-proof rtl/deskew_read.sv tests/cases/mutant_deskew_drop_position.sed \
	  deskew_read_ports tb/deskew_read_ports.sv 'u_deskew_read.g_last*entry' 'u_deskew_read.g_position*entry'
	scripts/mutant_proof.sh build/mutant-proof-accumulator rtl/tributary_accumulator.sv \
	  tests/cases/mutant_accumulator_next_byte3.sed tributary_accumulator_ports tb/tributary_accumulator_ports.sv

# the same proof must find the stale byte of a mutant that never writes byte 3
# of the next word slot
.PHONY: mutant-proof-bad
mutant-proof-bad:
	if scripts/mutant_proof.sh build/mutant-proof-bad rtl/tributary_accumulator.sv \
	  tests/cases/mutant_accumulator_byte3_unwritten.sed tributary_accumulator_ports tb/tributary_accumulator_ports.sv; then \
	  echo "mutant_proof proved a mutant that leaves byte 3 of a taken word stale"; exit 1; fi
	test -s build/mutant-proof-bad/trace.txt

ci-flow: $(STAMPS)/place.done
	for mode in func shift; do \
	  STAGE_ODB=$(ORFS_RESULTS)/3_place.odb CHECK_MODE=$$mode PLATFORM_DIR=$(abspath $(KIT)) \
	    $(PNR_SCRIPT) flow/ci_checks.tcl > $(BUILD)/ci_$$mode.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/ci_$$mode.log | grep -v '^PASS macro'; \
	  grep -q '^ci checks: done' $(BUILD)/ci_$$mode.log || { echo "ci checks did not finish ($$mode)"; exit 1; }; \
	  if grep -qiE '^FAIL|not found|matches nothing|is empty|does nothing|^Error' $(BUILD)/ci_$$mode.log; then \
	    grep -iE '^FAIL|not found|matches nothing|is empty|does nothing|^Error' $(BUILD)/ci_$$mode.log; exit 1; fi; \
	done
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad equiv

# the ten-context level's design check and the sign-off's own build and runs
# of its testbench (plain Verilator), on its own kit, and the project's bench
# runs with the RTL's assertions (Poppy's engine)
.PHONY: ci-dfr10
ci-dfr10:
	$(MAKE) --no-print-directory -f dfr10.mk kit
	signoff run signoff/dfr10.toml --only design,bench -j 2 --out build/signoff-ci-dfr10
	$(MAKE) --no-print-directory bench10 JOBS=2

clean:
	rm -rf $(BUILD)

# the test command of the README, which CI runs from a clean checkout
CI_LOGS := $(BUILD)/ci
CI_CORES ?= $(shell nproc)

# The reduced kit comes first, because the sign-off configuration reads its
# extraction rules. The sign-off's source checks need no layout, so they run
# beside the flow. The early sign-off follows the flow on its cores, six at
# least, because it times both modes at three corners at once, and the source
# checks take the other cores (two at least). The bench's runs from all ones,
# with the RTL's assertions, run beside them on two more, and the ten-context
# level's design check and bench on two others. A failed part's log is printed
# once every part has ended.
CI_EARLY_CORES := 6

ci: $(STAMPS)/kit.done
	mkdir -p $(CI_LOGS)
	@layout_cores=$$(( $(PNR_THREADS) > $(CI_EARLY_CORES) ? $(PNR_THREADS) : $(CI_EARLY_CORES) )); \
	source_cores=$$(( $(CI_CORES) - layout_cores > 2 ? $(CI_CORES) - layout_cores : 2 )); \
	echo "ci: $$source_cores cores for the source checks, $$layout_cores for the layout"; \
	declare -A parts; failed=(); \
	start() { local name=$$1; shift; "$$@" > $(CI_LOGS)/$$name.log 2>&1 & parts[$$!]=$$name; }; \
	start sources signoff run signoff/dfr.toml --only lock,design,bench,coverage,mutants -j $$source_cores \
	  --out build/signoff-ci; \
	start layout $(MAKE) --no-print-directory ci-flow; \
	start bench-ones $(MAKE) --no-print-directory bench-ones; \
	start dfr10 $(MAKE) --no-print-directory ci-dfr10; \
	while (($${#parts[@]})); do \
	  wait -n -p id "$${!parts[@]}" && result=passed || result=failed; \
	  name=$${parts[$$id]}; unset "parts[$$id]"; \
	  echo "ci: $$name $$result at $$((SECONDS / 60)) min $$((SECONDS % 60)) s ($(CI_LOGS)/$$name.log)"; \
	  [[ $$result == passed ]] || failed+=($$name); \
	  if [[ $$name == layout ]]; then \
	    if [[ $$result == passed ]]; then \
	      start early signoff run signoff/dfr.toml --early $(PLACED_DEF) -j $$layout_cores --out build/signoff-early; \
	    else echo "ci: early not run"; fi; \
	  fi; \
	done; \
	for name in "$${failed[@]}"; do echo "ci: $$name log"; cat $(CI_LOGS)/$$name.log; done; \
	((! $${#failed[@]}))

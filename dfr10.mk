# the ten-context level dfr10 (top dfr10_top): make -f dfr10.mk [stage]
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build/flow10
STAMPS := $(BUILD)/stamps
KIT := $(BUILD)/platform/asap7
NETLIST := $(BUILD)/synth/dfr10_top.v
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/dfr10/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/dfr10/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/dfr10/base
FLOORPLAN_DEF := $(BUILD)/dfr10_floorplan.def
PLACED_DEF := $(BUILD)/dfr10_placed.def
FINAL_DEF := $(BUILD)/dfr10_final.def
FINAL_NETLIST := $(BUILD)/dfr10_final.v
FINAL_GDS := $(BUILD)/dfr10_final.gds
VIEWS := $(BUILD)/views
TOP := dfr10_top
LEVEL_CONFIG := signoff/dfr10.toml
LEVEL_DESIGN := designs/dfr10.json
LEVEL_SDC := constraints/dfr10_func.sdc constraints/dfr10_shift.sdc constraints/dfr10.sdc
MODE_SDC_PATTERN := constraints/dfr10_%.sdc
SIGNOFF_POWER_DIR := build/signoff-power10
SIGNOFF_OUT := build/signoff-full10
PICTURE := doc/layout_dfr10.png
PICTURE_GRID := doc/layout_dfr10_grid.png
PICTURE_FLAGS := -rd strip=u_dfr
# The outline is frozen since the first routed layout held timing (layout run
# 41): the die of 232.627 x 155.812 um (36,246 um2) that DIE_AREA states in
# flow/dfr10/floorplan.mk, which the outline check holds. With FAx1 barred the
# cells and macros fill 48.4% of the core at the floorplan.
OUTLINE_FLAGS := --die 232.627 155.812

include tools/tools.mk
include tools/checks.mk
include tools/dfr10.mk

# NAME=VALUE words that override parameters of dfr10_top
RTL_PARAMETERS ?=

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/dfr10.json"))["files"]))')

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dfr10/config.mk) $(PNR_TOOL_VARS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST))

.PHONY: kit synth floorplan place cts grt route eco final gds views congestion constraints constraints-bad timing \
  grid-share ir-drop-placed ir-drop-placed-bad equiv-final clean FORCE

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
	@flow/stage_hash.sh $@ $(STAMPS)/kit.hash tools/synth_dfr10.tcl tools/dfr10.mk tools/tools.mk \
	  constraints/dfr10_func.sdc constraints/dfr10.sdc $(RTL_FILES) 'RTL_PARAMETERS=$(RTL_PARAMETERS)'

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN_DFR10) $(BUILD)/synth $(KIT) $(RTL_PARAMETERS) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^wns|^tns' $(BUILD)/synth/synth.log
	$(PYTHON) scripts/slvt_share.py $(NETLIST)
	touch $@


# floorplan: outline, scan swap, macros, taps and power grid
FLOORPLAN_INPUTS := flow/dfr10/config.mk flow/dfr10/floorplan.mk flow/tracks.tcl flow/scan_swap.tcl \
  flow/dfr10/macros.tcl flow/dfr10/pdn.tcl tools/tools.mk

$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/synth.done
	@flow/stage_hash.sh $@ $(STAMPS)/synth.hash $(NETLIST) $(FLOORPLAN_INPUTS)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	rm -rf $(ORFS_RESULTS)/[1-6]_* $(ORFS_LOGS)/[1-6]_*
	$(ORFS) do-yosys do-1_synth do-floorplan
	STAGE_ODB=$(ORFS_RESULTS)/2_floorplan.odb STAGE_DEF=$(FLOORPLAN_DEF) \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(BUILD)/floorplan_def.log
	touch $@

# placement: global placement, scan stitch, pins, resizing, detailed placement
PLACE_INPUTS := flow/dfr10/place.mk flow/dfr10/density.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
  flow/pins.tcl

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
	rm -rf $(ORFS_RESULTS)/[5-6]_* $(ORFS_LOGS)/[5-6]_* $(ORFS_REPORTS)/[5-6]_* $(ORFS_REPORTS)/congestion*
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
ECO_INPUTS := flow/eco.mk tools/eco.tcl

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

# where the global routes crowd, by tile
GRT_DEF := $(BUILD)/dfr10_grt.def

congestion: $(STAMPS)/grt.done
	STAGE_ODB=$(ORFS_RESULTS)/5_1_grt.odb STAGE_DEF=$(GRT_DEF) $(PNR_SCRIPT) flow/write_def.tcl > $(BUILD)/grt_def.log
	$(PYTHON) scripts/congestion_map.py --def $(GRT_DEF) --guide $(ORFS_RESULTS)/route.guide --kit $(KIT) \
	  | tee $(BUILD)/congestion_map.txt
	grep -E 'GRT-9010|GRT-9011' $(ORFS_LOGS)/5_1_grt.log | tail -2

# the constraints on the synthesized netlist, and on one whose apb bridge has
# another name, where the crossing exceptions must stop the read
READ_CONSTRAINTS = PLATFORM_DIR=$(abspath $(KIT)) SDC=constraints/dfr10_func.sdc $(PNR_SCRIPT) flow/dfr10/read_constraints.tcl

constraints: $(STAMPS)/synth.done
	NETLIST=$(NETLIST) $(READ_CONSTRAINTS) > $(BUILD)/constraints.log 2>&1 || { tail -5 $(BUILD)/constraints.log; exit 1; }
	grep -q '^constraints: read' $(BUILD)/constraints.log

constraints-bad: $(STAMPS)/synth.done
	sed 's/u_apb_bridge/u_apb_port/g' $(NETLIST) > $(BUILD)/bad_bridge.v
	if NETLIST=$(BUILD)/bad_bridge.v $(READ_CONSTRAINTS) > $(BUILD)/bad_bridge.log 2>&1; then \
	  echo "the constraints read a netlist without the apb bridge"; exit 1; fi
	grep 'no apb bridge registers' $(BUILD)/bad_bridge.log

# checks of the placed block
timing: $(STAMPS)/place.done
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(abspath $(KIT)) \
	  $(PNR_SCRIPT) flow/dfr10/report_timing.tcl > $(BUILD)/placed_timing.rpt 2>&1
	grep -E '^(wns|tns|worst slack)' $(BUILD)/placed_timing.rpt

grid-share: $(STAMPS)/place.done
	$(PYTHON) scripts/grid_share.py --def $(PLACED_DEF) --kit $(KIT)

# static drop of the placed block with each register file at 2.0 mW, before
# any workload has run on the layout: the cells take the timer's spread of
# power, scaled to 22.2 mW, dfr's 19.8 mW of cells on the workload (layout
# run 35) times 89,203 / 79,531 cells after synthesis. This judged the grid
# before the outline was frozen; ir-drop (flow/handoff.mk) takes the
# sign-off's power on the workload.
CELL_POWER_MW := 22.2
PLACED_POWER := $(BUILD)/power/placed_instances.tsv
IR_PLACED := $(BUILD)/ir_placed

$(PLACED_POWER): $(STAMPS)/place.done scripts/instance_power.tcl
	mkdir -p $(dir $@)
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(abspath $(KIT)) SDC=constraints/dfr10_func.sdc \
	  ACTIVITY=0.1 CELL_POWER_MW=$(CELL_POWER_MW) POWER_TSV=$@ \
	  $(PNR_SCRIPT) scripts/instance_power.tcl > $(BUILD)/power/placed.log 2>&1 || { tail -5 $(BUILD)/power/placed.log; exit 1; }
	grep '^instance power' $(BUILD)/power/placed.log

ir-drop-placed: $(PLACED_POWER)
	mkdir -p $(IR_PLACED)
	$(PYTHON) scripts/bump_sources.py --config $(LEVEL_CONFIG) --out $(IR_PLACED) --supply 0.63
	STAGE_ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(abspath $(KIT)) SOURCES=$(IR_PLACED) POWER_TSV=$(PLACED_POWER) \
	  MACRO_W=0.002 LIMIT_PCT=3 SUPPLY=0.63 $(PNR_SCRIPT) scripts/ir_drop.tcl > $(BUILD)/ir_placed.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|total)|ir_drop|Error' $(BUILD)/ir_placed.log; exit 1; }
	grep -E '^(PASS|FAIL|total)|ir_drop' $(BUILD)/ir_placed.log

ir-drop-placed-bad: $(PLACED_POWER)
	mkdir -p $(IR_PLACED)
	$(PYTHON) scripts/bump_sources.py --config $(LEVEL_CONFIG) --out $(IR_PLACED) --supply 0.63
	$(PYTHON) tests/cases/power_tenfold.py $(PLACED_POWER) $(BUILD)/power/bad_power.tsv
	if STAGE_ODB=$(ORFS_RESULTS)/3_place.odb PLATFORM_DIR=$(abspath $(KIT)) SOURCES=$(IR_PLACED) \
	  POWER_TSV=$(BUILD)/power/bad_power.tsv MACRO_W=0.002 LIMIT_PCT=3 SUPPLY=0.63 \
	  $(PNR_SCRIPT) scripts/ir_drop.tcl > $(BUILD)/bad_ir_placed.log 2>&1; then \
	  echo "ir_drop passed ten times the power"; exit 1; fi
	grep -E '^FAIL' $(BUILD)/bad_ir_placed.log

equiv-final: $(STAMPS)/final.done
	TOP=$(TOP) EQUIV_WORK=$(BUILD)/equiv RTL_PARAMETERS='$(RTL_PARAMETERS)' \
	  $(EQUIV_RUN) $(ORFS_RESULTS)/6_final.odb $(KIT) $(BUILD)/synth/stages $(RTL_FILES)

# GDS, workload power, hand-off views, the whole sign-off and the checks of
# the final block
include flow/handoff.mk

clean:
	rm -rf $(BUILD)

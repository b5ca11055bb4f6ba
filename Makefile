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

# GDS from the final DEF
$(STAMPS)/gds.hash: FORCE | $(STAMPS)/final.done
	@flow/stage_hash.sh $@ $(STAMPS)/final.hash

$(STAMPS)/gds.done: $(STAMPS)/gds.hash
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds $(FINAL_GDS)
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	touch $@

# hand-off views of the routed block: GDS, netlist, parasitics and a timing
# view for each corner, constraints for each mode, the abstract and the IR
# view. Each corner's timing view is written in a session of its own, from the
# functional constraints without the ports' driving cells. The IR view comes
# from a run of the drop check, which may fail its limit without stopping the
# views.
# the sign-off's power of every instance on the testbench's workload, which
# the drop check and the IR view read; made by the sign-off's power check alone
SIGNOFF_POWER_DIR := build/signoff-power
SIGNOFF_POWER ?= $(SIGNOFF_POWER_DIR)/power/instances.tsv

$(STAMPS)/power.hash: FORCE | $(STAMPS)/gds.done
	@flow/stage_hash.sh $@ $(STAMPS)/gds.hash signoff/dfr.toml design.json tb/dfr_tb.sv tb/dfr_model_pkg.sv

$(STAMPS)/power.done: $(STAMPS)/power.hash
	signoff run signoff/dfr.toml --only power --out $(SIGNOFF_POWER_DIR) > $(BUILD)/signoff_power.log 2>&1 || true
	test -s $(SIGNOFF_POWER_DIR)/power/instances.tsv || { tail -20 $(BUILD)/signoff_power.log; exit 1; }
	touch $@

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_RUN = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb PLATFORM_DIR=$(abspath $(KIT)) $(PNR_SCRIPT)
VIEW_INPUTS := flow/view_parasitics.tcl flow/handoff_sdc.tcl flow/views.tcl flow/abstract.tcl \
  scripts/bump_sites.tcl scripts/bump_sources.py scripts/ir_drop.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/dfr.sdc signoff/dfr.toml

$(STAMPS)/views.hash: FORCE | $(STAMPS)/gds.done $(STAMPS)/power.done
	@flow/stage_hash.sh $@ $(STAMPS)/final.hash $(STAMPS)/gds.hash $(STAMPS)/power.hash $(VIEW_INPUTS) $(SIGNOFF_POWER)

$(STAMPS)/views.done: $(STAMPS)/views.hash
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/check_gds_layers.py --gds $(FINAL_GDS) --layer-map $(INSTALLED_LAYER_MAP)
	cp $(FINAL_GDS) $(VIEWS)/dfr_top.gds
	grep -q SDFH $(FINAL_NETLIST)
	cp $(FINAL_NETLIST) $(VIEWS)/dfr_top.v
	VIEW_DIR=$(VIEWS) $(VIEW_RUN) flow/view_parasitics.tcl > $(VIEWS)/parasitics.log 2>&1 \
	  || { tail -5 $(VIEWS)/parasitics.log; exit 1; }
	for mode in $(VIEW_MODES); do \
	  MODE_SDC=constraints/$$mode.sdc VIEW_SDC=$(VIEWS)/dfr_top_$$mode.sdc STAGE_SPEF=$(VIEWS)/dfr_top_SS.spef \
	    $(VIEW_RUN) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 || { tail -5 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEW_SPEF=$(VIEWS)/dfr_top_$$corner.spef VIEW_SDC=$(VIEWS)/dfr_top_func.sdc \
	    VIEW_LIB=$(VIEWS)/dfr_top_$$corner.lib $(VIEW_RUN) flow/views.tcl > $(VIEWS)/lib_$$corner.log 2>&1; \
	  grep -q '^views: done' $(VIEWS)/lib_$$corner.log || { tail -5 $(VIEWS)/lib_$$corner.log; exit 1; }; \
	done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config signoff/dfr.toml --out $(SIM)/ir --supply 0.63
	SOURCES=$(SIM)/ir VIEW_LEF=$(VIEWS)/dfr_top.lef $(VIEW_RUN) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/abstract.log; exit 1; }
	POWER_TSV=$(SIGNOFF_POWER) IR_VIEW=$(VIEWS)/dfr_top_ir.csv $(IR_DROP) > $(VIEWS)/ir_drop.log 2>&1 \
	  || grep -q '^ir_drop: FAIL' $(VIEWS)/ir_drop.log || { tail -5 $(VIEWS)/ir_drop.log; exit 1; }
	grep -E '^(PASS|FAIL|total|ir view)' $(VIEWS)/ir_drop.log
	grep -q '^PASS power table' $(VIEWS)/ir_drop.log
	test -s $(VIEWS)/dfr_top_ir.csv
	ls -l $(VIEWS)
	touch $@

# the committed copies of the views that [[rebuilt]] compares
.PHONY: views-update
views-update: $(STAMPS)/views.done
	mkdir -p views
	cp $(VIEWS)/dfr_top.lef $(VIEWS)/dfr_top_ir.csv $(VIEWS)/dfr_top_*.lib $(VIEWS)/dfr_top_*.sdc views/

# port paths timed flat and on the timing views, at the slow and the fast
# corner. The views' arcs are tables over input slew and load, with one arc a
# port for all the registers behind it, and they differed from flat timing by
# up to 1.6 ps on the layout of run 26; 3 ps is a tenth of the setup
# uncertainty.
PORT_TIMING := $(VIEWS)/port_timing
PORT_TIMING_TOLERANCE_PS := 3
PORT_TIMING_RUN = NETLIST=$(VIEWS)/dfr_top.v VIEW_SDC=$(VIEWS)/dfr_top_func.sdc PLATFORM_DIR=$(abspath $(KIT)) \
  $(PNR_SCRIPT) scripts/port_timing.tcl

.PHONY: port-timing port-timing-bad views-check views-check-bad
port-timing: $(STAMPS)/views.done
	rm -rf $(PORT_TIMING)
	mkdir -p $(PORT_TIMING)
	for corner in SS FF; do for side in flat view; do \
	  CORNER=$$corner SIDE=$$side SPEF=$(VIEWS)/dfr_top_$$corner.spef VIEW_LIB=$(VIEWS)/dfr_top_$$corner.lib \
	    OUT=$(PORT_TIMING)/$${corner}_$$side.tsv $(PORT_TIMING_RUN) > $(PORT_TIMING)/$${corner}_$$side.log 2>&1 \
	    || { tail -5 $(PORT_TIMING)/$${corner}_$$side.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/port_timing.py --work $(PORT_TIMING) --corners SS FF --tolerance-ps $(PORT_TIMING_TOLERANCE_PS)

port-timing-bad: $(STAMPS)/views.done
	rm -rf $(PORT_TIMING)/bad
	mkdir -p $(PORT_TIMING)/bad
	$(PYTHON) tests/cases/liberty_arc_shifted.py $(VIEWS)/dfr_top_SS.lib $(PORT_TIMING)/bad/dfr_top_SS.lib
	for side in flat view; do \
	  CORNER=SS SIDE=$$side SPEF=$(VIEWS)/dfr_top_SS.spef VIEW_LIB=$(PORT_TIMING)/bad/dfr_top_SS.lib \
	    OUT=$(PORT_TIMING)/bad/SS_$$side.tsv $(PORT_TIMING_RUN) > $(PORT_TIMING)/bad/SS_$$side.log 2>&1 \
	    || { tail -5 $(PORT_TIMING)/bad/SS_$$side.log; exit 1; }; \
	done
	if $(PYTHON) scripts/port_timing.py --work $(PORT_TIMING)/bad --corners SS \
	  --tolerance-ps $(PORT_TIMING_TOLERANCE_PS) > $(PORT_TIMING)/bad/compare.log; then \
	  echo "port_timing passed a view with a shifted setup arc"; exit 1; fi
	grep '^FAIL' $(PORT_TIMING)/bad/compare.log

# the IR view against its drop run, and the abstract's supply pins against the
# grid's M7 straps at the bump sites
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(FINAL_DEF) --config signoff/dfr.toml

views-check: $(STAMPS)/views.done
	$(VIEWS_CHECK) --ir-view $(VIEWS)/dfr_top_ir.csv --ir-log $(VIEWS)/ir_drop.log --lef $(VIEWS)/dfr_top.lef

views-check-bad: $(STAMPS)/views.done
	mkdir -p $(VIEWS)/bad
	$(PYTHON) tests/cases/lef_supply_pin_off_strap.py $(VIEWS)/dfr_top.lef $(VIEWS)/bad/dfr_top.lef
	if $(VIEWS_CHECK) --ir-view $(VIEWS)/dfr_top_ir.csv --ir-log $(VIEWS)/ir_drop.log --lef $(VIEWS)/bad/dfr_top.lef \
	  > $(VIEWS)/bad/lef.log; then echo "views_check passed a supply pin beside its strap"; exit 1; fi
	grep '^FAIL abstract VDD' $(VIEWS)/bad/lef.log
	sed -f tests/cases/ir_log_other_power.sed $(VIEWS)/ir_drop.log > $(VIEWS)/bad/ir_drop.log
	if $(VIEWS_CHECK) --ir-view $(VIEWS)/dfr_top_ir.csv --ir-log $(VIEWS)/bad/ir_drop.log --lef $(VIEWS)/dfr_top.lef \
	  > $(VIEWS)/bad/ir.log; then echo "views_check passed an IR view of another power"; exit 1; fi
	grep '^FAIL ir view' $(VIEWS)/bad/ir.log

# the whole sign-off, both modes; it takes some 36 GB at this size, and four
# cores keep it there. The views come first, since the sign-off compares the
# committed ones with them, and the project's own checks follow, whatever the
# verdict. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(STAMPS)/views.done
	status=0; signoff run signoff/dfr.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff-full || status=$$?; \
	$(MAKE) --no-print-directory -k final-checks final-checks-bad || status=1; \
	exit $$status

# checks of the final block
SIM := $(BUILD)/sim
GATE_MODELS := $(SIM)/cells.v
MACRO_MODEL := models/fakeregfile_128x64.sv
INSTALLED_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CLOCK_LATENCY = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb STAGE_SPEF=$(ORFS_RESULTS)/6_final.spef \
  PLATFORM_DIR=$(abspath $(KIT)) PORT_LIMIT=30 MACRO_LIMIT=50 $(PNR_SCRIPT) scripts/clock_latency.tcl

.PHONY: final-checks final-checks-bad check-gds-layers check-gds-layers-bad grid-share-final grid-share-bad \
  slvt-share-final slvt-share-bad check-outline check-outline-bad clock-latency clock-latency-bad \
  scan-flush scan-flush-bad reset-unknowns reset-unknowns-bad ir-drop ir-drop-bad

final-checks: check-gds-layers grid-share-final slvt-share-final check-outline clock-latency scan-flush reset-unknowns \
  ir-drop equiv-final port-timing views-check

final-checks-bad: check-gds-layers-bad grid-share-bad slvt-share-bad check-outline-bad clock-latency-bad \
  scan-flush-bad reset-unknowns-bad ir-drop-bad port-timing-bad views-check-bad

# the README's pictures of the final block; klayout needs -z, since -zz has no
# fonts to draw the labels with
.PHONY: picture
picture: $(STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen klayout -z -rd def_path=$(FINAL_DEF) -rd lef_dir=$(KIT)/lef -rd config=signoff/dfr.toml \
	  -rd out=doc/layout.png -rd grid=doc/layout_grid.png -r scripts/layout_picture.py

check-gds-layers: $(STAMPS)/gds.done
	$(PYTHON) scripts/check_gds_layers.py --gds $(FINAL_GDS) --layer-map $(INSTALLED_LAYER_MAP)

check-gds-layers-bad:
	mkdir -p $(SIM)
	$(PYTHON) tests/cases/gds_with_v7.py $(SIM)/bad_v7.gds
	if $(PYTHON) scripts/check_gds_layers.py --gds $(SIM)/bad_v7.gds --layer-map $(INSTALLED_LAYER_MAP) \
	  > $(SIM)/bad_v7.log; then echo "check_gds_layers passed a V7 shape"; exit 1; fi
	grep 'FAIL V7' $(SIM)/bad_v7.log

grid-share-final: $(STAMPS)/final.done
	$(PYTHON) scripts/grid_share.py --def $(FINAL_DEF) --kit $(KIT)

grid-share-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	sed -f tests/cases/grid_wide_straps.sed $(FINAL_DEF) > $(SIM)/bad_straps.def
	if $(PYTHON) scripts/grid_share.py --def $(SIM)/bad_straps.def --kit $(KIT) > $(SIM)/bad_straps.log; then \
	  echo "grid_share passed 6 um straps"; exit 1; fi
	cat $(SIM)/bad_straps.log

slvt-share-final: $(STAMPS)/final.done
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST)

slvt-share-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	sed -f tests/cases/netlist_all_slvt.sed $(FINAL_NETLIST) > $(SIM)/bad_slvt.v
	if $(PYTHON) scripts/slvt_share.py $(SIM)/bad_slvt.v > $(SIM)/bad_slvt.log; then \
	  echo "slvt_share passed an SLVT netlist"; exit 1; fi
	cat $(SIM)/bad_slvt.log

check-outline: $(STAMPS)/final.done
	$(PYTHON) scripts/check_outline.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --kit $(KIT)

check-outline-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	sed -f tests/cases/outline_die_grown.sed $(FINAL_DEF) > $(SIM)/bad_outline.def
	if $(PYTHON) scripts/check_outline.py --def $(SIM)/bad_outline.def --floorplan $(FLOORPLAN_DEF) --kit $(KIT) \
	  > $(SIM)/bad_outline.log; then echo "check_outline passed a grown die"; exit 1; fi
	grep 'FAIL outline' $(SIM)/bad_outline.log

clock-latency: $(STAMPS)/final.done
	mkdir -p $(SIM)
	$(CLOCK_LATENCY) > $(SIM)/clock_latency.log 2>&1 || { grep -E '^(PASS|FAIL)|clock_latency' $(SIM)/clock_latency.log; exit 1; }
	grep -E '^(FAIL|PASS (slow|fast): port)|insertion|port registers from|clock_latency' $(SIM)/clock_latency.log
	grep -q '^clock_latency: PASS' $(SIM)/clock_latency.log

clock-latency-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	if STAGE_EDIT=tests/cases/clock_macro_on_root.tcl $(CLOCK_LATENCY) > $(SIM)/bad_clock.log 2>&1; then \
	  echo "clock_latency passed a register file ahead of the tree"; exit 1; fi
	grep -E '^FAIL' $(SIM)/bad_clock.log

$(GATE_MODELS): scripts/gate_models.py $(STAMPS)/kit.done
	$(PYTHON) scripts/gate_models.py --kit $(KIT) --out $@

scan-flush: $(STAMPS)/final.done $(GATE_MODELS)
	$(PYTHON) scripts/scan_flush.py --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/scan --jobs 4 | tee $(SIM)/scan_flush.log | grep -v '^PASS chain'

scan-flush-bad: $(STAMPS)/final.done $(GATE_MODELS)
	sed -f tests/cases/scan_chain_broken.sed $(FINAL_NETLIST) > $(SIM)/bad_scan.v
	if $(PYTHON) scripts/scan_flush.py --netlist $(SIM)/bad_scan.v --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/scan_bad --jobs 4 > $(SIM)/bad_scan.log; then echo "scan_flush passed a broken chain"; exit 1; fi
	grep -E '^FAIL|scan_flush' $(SIM)/bad_scan.log

reset-unknowns: $(STAMPS)/final.done $(GATE_MODELS)
	$(PYTHON) scripts/reset_unknowns.py --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/reset --simulator '$(SIM_RUN)'

reset-unknowns-bad: $(STAMPS)/final.done $(GATE_MODELS)
	sed -f tests/cases/reset_output_undriven.sed $(FINAL_NETLIST) > $(SIM)/bad_reset.v
	if $(PYTHON) scripts/reset_unknowns.py --netlist $(SIM)/bad_reset.v --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/reset_bad --simulator '$(SIM_RUN)' > $(SIM)/bad_reset.log; then \
	  echo "reset_unknowns passed an undriven egress_valid"; exit 1; fi
	grep -E 'UNKNOWN|reset_unknowns' $(SIM)/bad_reset.log | head -5

# static drop with each register file at the specification's 2.0 mW, on the
# sign-off's own power of every other instance (SIGNOFF_POWER)
IR_DROP = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb PLATFORM_DIR=$(abspath $(KIT)) SOURCES=$(SIM)/ir \
  MACRO_W=0.002 LIMIT_PCT=3 SUPPLY=0.63 $(PNR_SCRIPT) scripts/ir_drop.tcl

ir-drop: $(STAMPS)/final.done $(STAMPS)/power.done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config signoff/dfr.toml --out $(SIM)/ir --supply 0.63
	POWER_TSV=$(SIGNOFF_POWER) $(IR_DROP) > $(SIM)/ir_drop.log 2>&1 || { grep -E '^(PASS|FAIL|total)|ir_drop|Error' $(SIM)/ir_drop.log; exit 1; }
	grep -E '^(PASS|FAIL|total)|ir_drop' $(SIM)/ir_drop.log

ir-drop-bad: $(STAMPS)/final.done $(STAMPS)/power.done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config signoff/dfr.toml --out $(SIM)/ir --supply 0.63
	$(PYTHON) tests/cases/power_tenfold.py $(SIGNOFF_POWER) $(SIM)/bad_power.tsv
	if POWER_TSV=$(SIM)/bad_power.tsv $(IR_DROP) > $(SIM)/bad_ir.log 2>&1; then \
	  echo "ir_drop passed ten times the power"; exit 1; fi
	grep -E '^FAIL' $(SIM)/bad_ir.log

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
.PHONY: mutant-proof
mutant-proof:
	scripts/mutant_proof.sh build/mutant-proof rtl/deskew_read.sv tests/cases/mutant_deskew_drop_position.sed \
	  deskew_read_ports tb/deskew_read_ports.sv 'u_deskew_read.g_last*entry' 'u_deskew_read.g_position*entry'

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

# the ten-context level's design check and its testbench runs, on its own kit
.PHONY: ci-dfr10
ci-dfr10:
	$(MAKE) --no-print-directory -f dfr10.mk kit
	signoff run signoff/dfr10.toml --only design -j 1 --out build/signoff-ci-dfr10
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

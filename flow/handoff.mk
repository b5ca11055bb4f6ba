# GDS, workload power, hand-off views, the whole sign-off and the checks of
# the final block, for the level that includes this file. It sets:
#   TOP               the top module, which names the views
#   LEVEL_CONFIG      the sign-off configuration
#   LEVEL_DESIGN      the design file, whose testbench gives the workload
#   LEVEL_SDC         the constraint files that the views are written from
#   MODE_SDC_PATTERN  each mode's constraints, % for the mode's name
#   SIGNOFF_POWER_DIR the sign-off's folder for its power check alone
#   SIGNOFF_OUT       the sign-off's folder for a whole run
#   PICTURE, PICTURE_GRID  the layout pictures; PICTURE_FLAGS further -rd options
#   OUTLINE_FLAGS     the outline check's further options (--die W H)
# and the flow's BUILD, STAMPS, KIT, ORFS, ORFS_RESULTS, FLOORPLAN_DEF,
# FINAL_DEF, FINAL_GDS, FINAL_NETLIST and VIEWS.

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
SIGNOFF_POWER ?= $(SIGNOFF_POWER_DIR)/power/instances.tsv

$(STAMPS)/power.hash: FORCE | $(STAMPS)/gds.done
	@flow/stage_hash.sh $@ $(STAMPS)/gds.hash $(LEVEL_CONFIG) $(LEVEL_DESIGN) tb/dfr_tb.sv tb/dfr_model_pkg.sv

$(STAMPS)/power.done: $(STAMPS)/power.hash
	signoff run $(LEVEL_CONFIG) --only power --out $(SIGNOFF_POWER_DIR) > $(BUILD)/signoff_power.log 2>&1 || true
	test -s $(SIGNOFF_POWER_DIR)/power/instances.tsv || { tail -20 $(BUILD)/signoff_power.log; exit 1; }
	touch $@

VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_RUN = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb PLATFORM_DIR=$(abspath $(KIT)) $(PNR_SCRIPT)
VIEW_INPUTS := flow/view_parasitics.tcl flow/handoff_sdc.tcl flow/views.tcl flow/abstract.tcl \
  scripts/bump_sites.tcl scripts/bump_sources.py scripts/ir_drop.tcl \
  $(LEVEL_SDC) $(LEVEL_CONFIG)

$(STAMPS)/views.hash: FORCE | $(STAMPS)/gds.done $(STAMPS)/power.done
	@flow/stage_hash.sh $@ $(STAMPS)/final.hash $(STAMPS)/gds.hash $(STAMPS)/power.hash $(VIEW_INPUTS) $(SIGNOFF_POWER)

$(STAMPS)/views.done: $(STAMPS)/views.hash
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/check_gds_layers.py --gds $(FINAL_GDS) --layer-map $(INSTALLED_LAYER_MAP)
	cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds
	grep -q SDFH $(FINAL_NETLIST)
	cp $(FINAL_NETLIST) $(VIEWS)/$(TOP).v
	VIEW_DIR=$(VIEWS) $(VIEW_RUN) flow/view_parasitics.tcl > $(VIEWS)/parasitics.log 2>&1 \
	  || { tail -5 $(VIEWS)/parasitics.log; exit 1; }
	for mode in $(VIEW_MODES); do \
	  MODE_SDC=$(subst %,$$mode,$(MODE_SDC_PATTERN)) VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc STAGE_SPEF=$(VIEWS)/$(TOP)_SS.spef \
	    $(VIEW_RUN) flow/handoff_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 || { tail -5 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_SDC=$(VIEWS)/$(TOP)_func.sdc \
	    VIEW_LIB=$(VIEWS)/$(TOP)_$$corner.lib $(VIEW_RUN) flow/views.tcl > $(VIEWS)/lib_$$corner.log 2>&1; \
	  grep -q '^views: done' $(VIEWS)/lib_$$corner.log || { tail -5 $(VIEWS)/lib_$$corner.log; exit 1; }; \
	done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config $(LEVEL_CONFIG) --out $(SIM)/ir --supply 0.63
	SOURCES=$(SIM)/ir VIEW_LEF=$(VIEWS)/$(TOP).lef $(VIEW_RUN) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/abstract.log; exit 1; }
	POWER_TSV=$(SIGNOFF_POWER) IR_VIEW=$(VIEWS)/$(TOP)_ir.csv $(IR_DROP) > $(VIEWS)/ir_drop.log 2>&1 \
	  || grep -q '^ir_drop: FAIL' $(VIEWS)/ir_drop.log || { tail -5 $(VIEWS)/ir_drop.log; exit 1; }
	grep -E '^(PASS|FAIL|total|ir view)' $(VIEWS)/ir_drop.log
	grep -q '^PASS power table' $(VIEWS)/ir_drop.log
	test -s $(VIEWS)/$(TOP)_ir.csv
	ls -l $(VIEWS)
	touch $@

# the committed copies of the views that [[rebuilt]] compares
.PHONY: views-update
views-update: $(STAMPS)/views.done
	mkdir -p views
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ir.csv $(VIEWS)/$(TOP)_*.lib $(VIEWS)/$(TOP)_*.sdc views/

# port paths timed flat and on the timing views, at the slow and the fast
# corner. The views' arcs are tables over input slew and load, with one arc a
# port for all the registers behind it, and they differed from flat timing by
# up to 1.6 ps on the layout of run 26; 3 ps is a tenth of the setup
# uncertainty.
PORT_TIMING := $(VIEWS)/port_timing
PORT_TIMING_TOLERANCE_PS := 3
PORT_TIMING_RUN = TOP=$(TOP) NETLIST=$(VIEWS)/$(TOP).v VIEW_SDC=$(VIEWS)/$(TOP)_func.sdc PLATFORM_DIR=$(abspath $(KIT)) \
  $(PNR_SCRIPT) scripts/port_timing.tcl

.PHONY: port-timing port-timing-bad views-check views-check-bad
port-timing: $(STAMPS)/views.done
	rm -rf $(PORT_TIMING)
	mkdir -p $(PORT_TIMING)
	for corner in SS FF; do for side in flat view; do \
	  CORNER=$$corner SIDE=$$side SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_LIB=$(VIEWS)/$(TOP)_$$corner.lib \
	    OUT=$(PORT_TIMING)/$${corner}_$$side.tsv $(PORT_TIMING_RUN) > $(PORT_TIMING)/$${corner}_$$side.log 2>&1 \
	    || { tail -5 $(PORT_TIMING)/$${corner}_$$side.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/port_timing.py --work $(PORT_TIMING) --corners SS FF --tolerance-ps $(PORT_TIMING_TOLERANCE_PS)

port-timing-bad: $(STAMPS)/views.done
	rm -rf $(PORT_TIMING)/bad
	mkdir -p $(PORT_TIMING)/bad
	$(PYTHON) tests/cases/liberty_arc_shifted.py $(VIEWS)/$(TOP)_SS.lib $(PORT_TIMING)/bad/$(TOP)_SS.lib
	for side in flat view; do \
	  CORNER=SS SIDE=$$side SPEF=$(VIEWS)/$(TOP)_SS.spef VIEW_LIB=$(PORT_TIMING)/bad/$(TOP)_SS.lib \
	    OUT=$(PORT_TIMING)/bad/SS_$$side.tsv $(PORT_TIMING_RUN) > $(PORT_TIMING)/bad/SS_$$side.log 2>&1 \
	    || { tail -5 $(PORT_TIMING)/bad/SS_$$side.log; exit 1; }; \
	done
	if $(PYTHON) scripts/port_timing.py --work $(PORT_TIMING)/bad --corners SS \
	  --tolerance-ps $(PORT_TIMING_TOLERANCE_PS) > $(PORT_TIMING)/bad/compare.log; then \
	  echo "port_timing passed a view with a shifted setup arc"; exit 1; fi
	grep '^FAIL' $(PORT_TIMING)/bad/compare.log

# the IR view against its drop run, and the abstract's supply pins against the
# grid's M7 straps at the bump sites
VIEWS_CHECK = $(PYTHON) scripts/views_check.py --def $(FINAL_DEF) --config $(LEVEL_CONFIG)

views-check: $(STAMPS)/views.done
	$(VIEWS_CHECK) --ir-view $(VIEWS)/$(TOP)_ir.csv --ir-log $(VIEWS)/ir_drop.log --lef $(VIEWS)/$(TOP).lef

views-check-bad: $(STAMPS)/views.done
	mkdir -p $(VIEWS)/bad
	$(PYTHON) tests/cases/lef_supply_pin_off_strap.py $(VIEWS)/$(TOP).lef $(VIEWS)/bad/$(TOP).lef
	if $(VIEWS_CHECK) --ir-view $(VIEWS)/$(TOP)_ir.csv --ir-log $(VIEWS)/ir_drop.log --lef $(VIEWS)/bad/$(TOP).lef \
	  > $(VIEWS)/bad/lef.log; then echo "views_check passed a supply pin beside its strap"; exit 1; fi
	grep '^FAIL abstract VDD' $(VIEWS)/bad/lef.log
	sed -f tests/cases/ir_log_other_power.sed $(VIEWS)/ir_drop.log > $(VIEWS)/bad/ir_drop.log
	if $(VIEWS_CHECK) --ir-view $(VIEWS)/$(TOP)_ir.csv --ir-log $(VIEWS)/bad/ir_drop.log --lef $(VIEWS)/$(TOP).lef \
	  > $(VIEWS)/bad/ir.log; then echo "views_check passed an IR view of another power"; exit 1; fi
	grep '^FAIL ir view' $(VIEWS)/bad/ir.log

# the whole sign-off, both modes; it takes some 36 GB at this size, and four
# cores keep it there. The views come first, since the sign-off compares the
# committed ones with them, and the project's own checks follow, whatever the
# verdict. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(STAMPS)/views.done
	status=0; signoff run $(LEVEL_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	$(MAKE) --no-print-directory -k final-checks final-checks-bad || status=1; \
	exit $$status

# checks of the final block
SIM := $(BUILD)/sim
GATE_MODELS := $(SIM)/cells.v
MACRO_MODEL := models/fakeregfile_128x64.sv
INSTALLED_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CLOCK_LATENCY = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb STAGE_SPEF=$(ORFS_RESULTS)/6_final.spef \
  SDC=$(subst %,func,$(MODE_SDC_PATTERN)) \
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
	QT_QPA_PLATFORM=offscreen klayout -z -rd def_path=$(FINAL_DEF) -rd lef_dir=$(KIT)/lef -rd config=$(LEVEL_CONFIG) \
	  -rd out=$(PICTURE) -rd grid=$(PICTURE_GRID) $(PICTURE_FLAGS) -r scripts/layout_picture.py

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
	if $(PYTHON) scripts/grid_share.py --def tests/cases/grid_narrow_spacing.def --kit $(KIT) > $(SIM)/bad_spacing.log; then \
	  echo "grid_share passed straps counted with the narrow-wire spacing"; exit 1; fi
	cat $(SIM)/bad_spacing.log

slvt-share-final: $(STAMPS)/final.done
	$(PYTHON) scripts/slvt_share.py $(FINAL_NETLIST)

slvt-share-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	sed -f tests/cases/netlist_all_slvt.sed $(FINAL_NETLIST) > $(SIM)/bad_slvt.v
	if $(PYTHON) scripts/slvt_share.py $(SIM)/bad_slvt.v > $(SIM)/bad_slvt.log; then \
	  echo "slvt_share passed an SLVT netlist"; exit 1; fi
	cat $(SIM)/bad_slvt.log

check-outline: $(STAMPS)/final.done
	$(PYTHON) scripts/check_outline.py --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --kit $(KIT) $(OUTLINE_FLAGS)

check-outline-bad: $(STAMPS)/final.done
	mkdir -p $(SIM)
	sed -f tests/cases/outline_die_grown.sed $(FINAL_DEF) > $(SIM)/bad_outline.def
	if $(PYTHON) scripts/check_outline.py --def $(SIM)/bad_outline.def --floorplan $(FLOORPLAN_DEF) --kit $(KIT) $(OUTLINE_FLAGS) \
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
	$(PYTHON) scripts/scan_flush.py --top $(TOP) --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/scan --jobs 4 | tee $(SIM)/scan_flush.log | grep -v '^PASS chain'

scan-flush-bad: $(STAMPS)/final.done $(GATE_MODELS)
	sed -f tests/cases/scan_chain_broken.sed $(FINAL_NETLIST) > $(SIM)/bad_scan.v
	if $(PYTHON) scripts/scan_flush.py --top $(TOP) --netlist $(SIM)/bad_scan.v --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/scan_bad --jobs 4 > $(SIM)/bad_scan.log; then echo "scan_flush passed a broken chain"; exit 1; fi
	grep -E '^FAIL|scan_flush' $(SIM)/bad_scan.log

reset-unknowns: $(STAMPS)/final.done $(GATE_MODELS)
	$(PYTHON) scripts/reset_unknowns.py --top $(TOP) --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/reset --simulator '$(SIM_RUN)'

reset-unknowns-bad: $(STAMPS)/final.done $(GATE_MODELS)
	sed -f tests/cases/reset_output_undriven.sed $(FINAL_NETLIST) > $(SIM)/bad_reset.v
	if $(PYTHON) scripts/reset_unknowns.py --top $(TOP) --netlist $(SIM)/bad_reset.v --models $(GATE_MODELS) --macro $(MACRO_MODEL) \
	  --work $(SIM)/reset_bad --simulator '$(SIM_RUN)' > $(SIM)/bad_reset.log; then \
	  echo "reset_unknowns passed an undriven egress_valid"; exit 1; fi
	grep -E 'UNKNOWN|reset_unknowns' $(SIM)/bad_reset.log | head -5

# static drop with each register file at the specification's 2.0 mW, on the
# sign-off's own power of every other instance (SIGNOFF_POWER)
IR_DROP = STAGE_ODB=$(ORFS_RESULTS)/6_final.odb PLATFORM_DIR=$(abspath $(KIT)) SOURCES=$(SIM)/ir \
  MACRO_W=0.002 LIMIT_PCT=3 SUPPLY=0.63 $(PNR_SCRIPT) scripts/ir_drop.tcl

ir-drop: $(STAMPS)/final.done $(STAMPS)/power.done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config $(LEVEL_CONFIG) --out $(SIM)/ir --supply 0.63
	POWER_TSV=$(SIGNOFF_POWER) $(IR_DROP) > $(SIM)/ir_drop.log 2>&1 || { grep -E '^(PASS|FAIL|total)|ir_drop|Error' $(SIM)/ir_drop.log; exit 1; }
	grep -E '^(PASS|FAIL|total)|ir_drop' $(SIM)/ir_drop.log

ir-drop-bad: $(STAMPS)/final.done $(STAMPS)/power.done
	mkdir -p $(SIM)/ir
	$(PYTHON) scripts/bump_sources.py --config $(LEVEL_CONFIG) --out $(SIM)/ir --supply 0.63
	$(PYTHON) tests/cases/power_tenfold.py $(SIGNOFF_POWER) $(SIM)/bad_power.tsv
	if POWER_TSV=$(SIM)/bad_power.tsv $(IR_DROP) > $(SIM)/bad_ir.log 2>&1; then \
	  echo "ir_drop passed ten times the power"; exit 1; fi
	grep -E '^FAIL' $(SIM)/bad_ir.log

# global placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)density.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl

# timing repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# the ten-context level's synthesis: gatesyn with the level's own script
SYNTH_RUN_DFR10 = $(GATESYN) tools/synth_dfr10.tcl

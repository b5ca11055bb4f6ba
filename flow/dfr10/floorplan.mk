# outline
# the flow's own sizing on the first synthesis at ten contexts (16,998 um2 of
# cells and macros): a core 1.5 times as wide as tall with them at 48% of it,
# 1.08 um inside the die, before the scan swap grows the flops. It is given as
# numbers so that the bump sites and feed points can follow it.
export DIE_AREA = 0 0 232.627 155.812
export CORE_AREA = 1.080 1.080 231.498 154.710
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# bumps
# the chip's 50 um bump grid, first VDD column and first row in the block's
# frame; centred on the die, so that the side bands of each rail match and
# the rows leave about 28 um to the north and south edges
export BUMP_ORIGIN_X = 16.3
export BUMP_ORIGIN_Y = 27.9

# macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_KEEPOUT_X = $(MACRO_ROWS_HALO_X)
export MACRO_KEEPOUT_Y = $(MACRO_ROWS_HALO_Y)

# power grid
# the M5 pairs' pitch and offset also place the macros' pin edges between
# pairs. The M6 straps stand every 37 tracks (2.368 um), the most that keeps
# them under 30% of the tracks. They carry VSS across the 66 um side bands
# beyond the outer VSS columns, where VDD has 16 um, so three straps in five
# are VSS, which evens the two rails' drop at the macros of the east and west
# edges.
export PDN_TCL = $(LEVEL_DIR)pdn.tcl
export GRID_M5_PITCH = 2.7
export GRID_M5_OFFSET = 0.3
export GRID_M6_TRACKS = 37
export GRID_M6_NETS = VSS VDD VSS VDD VSS

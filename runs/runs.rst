Runs
====

One row per run that decided something. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) unless a row says otherwise; hold is the worst of SS and FF.
Area is that of standard cells and macros.

===== ============================ ======== ======= ======== ======= ========= ====== ========= ====================================
Run   Stage reached                RTL      WNS ps  TNS ps   Hold ps Overflow  DRC    Area um2  Record
===== ============================ ======== ======= ======== ======= ========= ====== ========= ====================================
1     synthesis, CONTEXTS = 10     7d91406  -67     -9,810   n/a     n/a       n/a    16,184    r01_first_synthesis
1     synthesis, CONTEXTS = 8      7d91406  -64     -2,062   n/a     n/a       n/a    14,820    r01_first_synthesis
2     detailed placement           8a9569c  -29.8   -305     +6.1    n/a       n/a    n/a       r02_first_placement
3     global route                 2bb4cfc  +34     0        +10.0   85        n/a    19,016    r03_clock_tree_and_routing
4     global route                 2bb4cfc  +18.5   0        +10.0   1         n/a    18,433    r03_clock_tree_and_routing
7     global route                 2bb4cfc  +16.9   0        +10.0   2         n/a    18,626    r03_clock_tree_and_routing
9     detailed route               fce4f4c  +33.4   0        +10.0   1         1,151  18,605    r03_clock_tree_and_routing
11    detailed route               fce4f4c  +25.7   0        +10.0   0         1,098  n/a       r03_clock_tree_and_routing
12    GDS, after ECO               fce4f4c  +39.2   0        +6.6    0         0      n/a       r03_clock_tree_and_routing
13    detailed placement           9213b67  +39.4   0        +6.1    n/a       n/a    17,483    r04_placement_after_fixes
14    GDS, after ECO               5cb8573  +65.5   0        +9.7    4         0      n/a       r05_grid_scan_and_clocks
17    GDS, after ECO               5cb8573  +70.6   0        +9.8    4         0      n/a       r05_grid_scan_and_clocks
25    GDS, after ECO               5cb8573  +70.6   0        +9.8    4         0      n/a       r05_grid_scan_and_clocks
26    GDS, after ECO               5cb8573  +70.6   0        +9.8    4         0      n/a       r06_floorplan_grid_and_closure
27    GDS, after ECO               5cb8573  +46.1   0        +8.0    0         1      n/a       r06_floorplan_grid_and_closure
28    GDS, after ECO               5cb8573  +78.9   0        +7.3    2         0      n/a       r06_floorplan_grid_and_closure
29    GDS, after ECO               5cb8573  +78.9   0        +7.3    2         0      n/a       r06_floorplan_grid_and_closure
30    GDS, after ECO               d104c2d  +67.6   0        +7.2    4         0      n/a       r08_ring_overflow_and_release_1_1
31    GDS, after ECO               3648859  +62.1   0        +7.8    1         0      n/a       r09_rtl_readings_port_cells_release_1_2
32    GDS, after ECO               3648859  +54.0   0        +8.3    1         0      n/a       r09_rtl_readings_port_cells_release_1_2
33    synthesis, CONTEXTS = 10     3648859  -4      n/a      n/a     n/a       n/a    16,912    r10_slot_search_priority_release_1_3
34    GDS, after ECO               3871fff  +36.3   0        +9.8    1         0      n/a       r10_slot_search_priority_release_1_3
35    GDS, after ECO               32c1f70  +36.3   0        +9.8    1         0      n/a       r10_slot_search_priority_release_1_3
36    GDS, after ECO               32c1f70  +56.6   0        +6.7    1         0      n/a       r10_slot_search_priority_release_1_3
37    placement, dfr10, ideal      ff729be  +17.0   n/a      +6.1    n/a       n/a    n/a       r11_ten_context_level
38    global route, dfr10          ff729be  +35.2   0        +10.0   5         n/a    n/a       r11_ten_context_level
39    global route, dfr10          ff729be  +38.9   0        +10.0   5         n/a    n/a       r11_ten_context_level
40    global route, dfr10          ff729be  +43.2   0        +10.0   0         n/a    n/a       r11_ten_context_level
41    GDS, after ECO, dfr10        ff729be  +55.2   0        +9.7    0         0      n/a       r11_ten_context_level
42    GDS, after ECO, dfr10        32c1f70  +62.2   0        +9.7    0         0      17,125    r12_ten_context_sign_off
43    placement, grid trials       32c1f70  n/a     n/a      n/a     n/a       n/a    n/a       r13_gfp_resume_and_grid_share
44    GDS, after ECO               a716c21  +42.5   0        +8.9    6         0      18,779    r13_gfp_resume_and_grid_share
45    GDS, after ECO, dfr10        a716c21  +47.0   0        +6.4    0         0      20,817    r13_gfp_resume_and_grid_share
46    GDS, after ECO               32c1f70  +56.6   0        +6.7    1         0      18,341    r14_survivors_and_clock_insertion
47    GDS, after ECO               32c1f70  +57.8   0        +5.5    1         0      18,380    r14_survivors_and_clock_insertion
===== ============================ ======== ======= ======== ======= ========= ====== ========= ====================================

Runs 5, 6, 8, 10, 15, 16, 18 to 24 and 28b changed one setting each and are
described in their record only. Run 29 is the layout of release 1.0 (RTL
5cb8573). Run 30 is the layout of release 1.1, on the RTL with the
elastic-buffer write fix. Run 31 is its flow on the RTL with packed arrays,
and run 32, with each port's buffer at its pin, is the layout of release 1.2.
Run 33's slack is synthesis's estimate. Run 34 takes the RTL with the slot
search's priority for contexts with a Cm in force, and run 35, equal to it
byte for byte, the RTL with the GMP assertions' reset guard as well. Run 36
is run 35 with the FAx1 full adder barred, whose arc from CON to SN the timing
views leave out, and it is the layout of release 1.3. Runs 37 to 41 are the
level ``dfr10`` (CONTEXTS = 10, RTL 32c1f70 under the wrapper of ff729be),
whose flow commits each record names. Run 42 is run 41 with FAx1 barred, the
layout of ``dfr10``'s whole sign-off; its area is that at the floorplan. Run 43 is
the placed block of each level with each grid tried for its share of M6 and
M7 counted with the wide-strap spacing. Run 44 is ``dfr`` and run 45 ``dfr10``
on the RTL with the GFP resume, each with its new grid; run 44's overflow of 6
is on adjusted capacity (7 edges, each with a free track), and both areas are
final. Run 46 is run 36 built again from the files of commit 6667b4e, and run
47 the files of commit fb8961e (release 1.3's RTL with the grid of run 44),
both to find where the clock tree's insertion grew; their overflow is that of
the last pass of global routing and their areas are final.

Releases
--------

Each release is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of its commit, which rebuilds the layout from the committed files.

======= ======== ========== ====================================== ====================================
Release Commit   Layout run Verdict                                Record
======= ======== ========== ====================================== ====================================
1.0     e830eb6  29         SIGNOFF FAIL (``sdc``), ring overflow  r07_release_1_0
1.1     f4eb92d  30         SIGNOFF FAIL (``rtl``, 746 registers)  r08_ring_overflow_and_release_1_1
1.2     7d29b01  32         SIGNOFF OPEN, only ``ir`` (``tool:``)  r09_rtl_readings_port_cells_release_1_2
1.3     6667b4e  36         SIGNOFF OPEN, only ``ir`` (``tool:``)  r10_slot_search_priority_release_1_3
======= ======== ========== ====================================== ====================================

The RTL was frozen at commit 5cb8573. Later RTL changes, each with its reason:
d104c2d, the elastic-buffer write arbitration (ring overflow, DR24); 3648859,
four registered arrays declared packed (the ``rtl`` failure of release 1.1,
DR26); 3871fff, the slot search's priority (DV1); 9e73d67, the GMP
assertions' reset guard (the all-ones start).

A whole sign-off of commit f8f5474 (layout run 35) from a clean clone ended
SIGNOFF OPEN with only ``ir`` open, but its own port timing check failed at
``egress_ready``, so it was not released (runs record r10).

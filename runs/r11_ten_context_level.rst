The ten-context level dfr10
===========================

The level ``dfr10`` is the released RTL with CONTEXTS = 10 under the top
``dfr10_top`` (``rtl/dfr10_top.sv``), which holds ``dfr_top`` as ``u_dfr``
with 44 scan chains. Its flow is ``make -f dfr10.mk``, on the stage settings
of ``dfr`` with its own floorplan, grid and constraints, in ``build/flow10``.
The stages of ``dfr`` hash none of its files.

Synthesis and outline
---------------------

The first synthesis gave 89,203 cells, 25,819 of them flops (25,735 on
``clk``, in 43 chains of at most 600, and 84 on ``pclk`` in one chain), so
SCAN_CHAINS is 44. At 48% of cells and macros and 1.5 : 1 the die is
232.63 x 155.81 um. The bumps keep the 50 um pitch with the rows centred on
the die (first VDD column and row at 16.3 and 27.9 um), and the sign-off's
feed points come from ``scripts/bump_feed_points.py --origin``.

Grid (review DV2)
-----------------

On the grid of ``dfr`` the placed drop was 2.10% on VDD and 2.94% on VSS,
with 2.0 mW a register file, on an estimate of the cells' power (the timer's
spread at an input activity of 0.1, scaled to 22.2 mW, the 19.8 mW of
``dfr``'s cells on the workload times the ratio of cells). M6 straps every
2.16 um in place of 2.43 um, for the 66 um side bands beyond the outer VSS
columns, brought it to 1.93% and 2.70%, with M6 at 28.4% and M7 at 27.2% of
their tracks. The cells' power is an estimate until a power run on the
workload of ``dfr10`` exists.

Floorplan and routing
---------------------

The first global route left 16 tracks over capacity on 13 gcell edges at the
elastic-buffer banks' pin edges. Wider channels (22 um at banks 1 and 2,
15 um at bank 0) left 5 on 5 edges. The congestion map
(``scripts/congestion_map.py``, demand against free tracks of M4 to M7 in
20 x 15.6 um tiles) showed the accumulators and compactors north of the band,
above the elastic buffer, at up to 56% on M4 and M6, so the strip above the
buffer takes the band's density limit too, and the accumulators move beside
the banks (54% at most). Bank 0 then faces west into the band, back to back
with bank 1, so that the band's words no longer cross it on M6, and global
route ended with no overflow. A first detailed route left 986 markers along
bank 0's west pin edge, which stood 0.006 um from an M5 track. Each macro
column now keeps its first M5 track 0.018 um or more inside the pin edge.

===== ========================== ======= ======== ======= ======== =======
Run   Stage                      Commit  WNS ps   Hold ps Overflow Markers
===== ========================== ======= ======== ======= ======== =======
37    detailed placement, ideal  78a30ab +17.0    +6.1    n/a      n/a
38    global route, channels     3aba3c4 +35.2    +10.0   5        n/a
39    global route, band         74b2ee7 +38.9    +10.0   5        n/a
40    global route, bank 0 west  f62aca7 +43.2    +10.0   0        n/a
41    GDS, after ECO             b87cead +55.2    +9.7    0        0
===== ========================== ======= ======== ======= ======== =======

Run 41 has 104,730 cells in the final netlist, 2.6% of them SLVT, no slew,
capacitance or fanout violator, and reads 2.05% and 2.53% in the own drop
check on the same estimate of the cells' power. It was synthesised with FAx1
allowed. FAx1 is now barred at ``dfr10`` as at ``dfr`` (runs record r10), and
the level has not been laid out again since that change.

Testbench at ten contexts
-------------------------

The define DFR10 builds the testbench against ``dfr10_top``. In the project's
build (``make bench10``, commit 1d1d344) all twelve runs pass: ten ODU2 on all 80 slots give
``frame_cycles`` 1,020, the rings of contexts 8 and 9 on slots 65 to 80 fill
to 32 words with ``egress_ready`` low (review DV3), the activation of review
DV1 finds context 0 in slot 67 and passes, and the write-wait bound comes out
at 250 cycles to the bank write and 252 to the commit (DV4). 200 random slot
tables with up to ten contexts passed, on a local wrapper before
``rtl/dfr10_top.sv`` was in the checkout.

The sign-off's own build of the same bench (``signoff run signoff/dfr10.toml
--only design,bench``) fails 8 of the 12 runs:

::

    FAIL  bench        8 of 16 items passed, 313 s
            fail run/test=gmp: BENCH FAIL (33 errors), after: ERROR cycle 22988: CONTEXT_STATUS[0] Cm 0, expected 1
            fail run/test=workload: BENCH FAIL (20 errors), after: ERROR cycle 79333: alignment started at frame 77, after the group 0 of frame 40

The fault is in the simulator's handling of the testbench, not in the design.
The testbench keeps per-context queues as fixed arrays of queues
(``int lists[CONTEXTS][$]``). At ten entries the index is not a power of two,
so Verilator (5.046, and 5.032 alike) guards it with a range check and lowers
``lists[c].push_front(slot)`` through a scratch queue that is never loaded
from ``lists[c]``, so every element receives the pushes of all of them. At
eight entries the index is masked and the call acts on the element directly.
In ``gmp`` the first difference is the fifth APB write of the slot table
(slot 5 where the project's build writes slot 8), and each context then holds
every slot from its lowest up to 80. A 30-line copy of the slot dealing gives
the wrong counts at ten entries and the right ones at eight. The project's
own bench build runs on the simulator's own engine, not on Verilator, so it
never meets this lowering.

In a scratch copy of the testbench, the three dealing lines written as copy,
change and write back made ``gmp``, ``workload``, ``resize`` and
``ring_order`` pass in the sign-off's build. About 40 such calls remain in
twelve tasks (``core_reset``, ``apb_reset``, ``backpressure`` and ``review``
still fail), so the testbench is not changed yet. The K = 8 runs were not
rebuilt in the sign-off's Verilator build with the scratch change.

Not done
--------

No whole sign-off, no views, no power run on the workload and no mutant or
coverage check has run at ``dfr10``, and its outline is not frozen.

The ten-context level signed off
================================

This record covers the testbench's fault at ten contexts, layout run 42 of
``dfr10`` with FAx1 barred, its views and power on the workload, its own
checks and its whole sign-off, and the checks of ``dfr`` after the testbench
change.

The simulator's fault with arrays of ten queues
-----------------------------------------------

The sign-off builds the testbench with plain Verilator (5.046), which failed 8
of 12 runs at ten contexts (runs record r11). A module of a few lines showed
the cause: ``push_front``, ``push_back``, ``pop_front`` and ``sort`` on an
element of a fixed array of queues, chosen by an index that needs a range
check (an array of ten; of eight, none is needed), run on a scratch queue of
the call site that is never loaded from the element, and the result is written
back. From an empty queue a loop of pushes gave the right list; a push onto a
list of one entry left only the new entry.

::

    lists[c].push_back(1);   // '{1}
    lists[c].push_front(4);  // '{4}, not '{4, 1}

Every such call in the testbench now goes through five automatic helpers that
copy the element, change the copy and write it back (``list_push_back``,
``list_push_front``, ``list_sort``, ``stamp_push``, ``stamp_pop``), and a
deletion is an assignment of ``{}``. A check at time zero tries the helpers on
the last context and on one chosen at run time and fails the run if an entry
is lost. ``make queue-check-bad`` builds the bench at ten contexts with plain
Verilator from a copy whose helpers call the methods on the element
(``tests/cases/queue_methods_direct.py``): that run reports
``ERROR cycle 0: queue methods on an element of an array of queues lost
entries`` and ends in BENCH FAIL.

The bench's targets build with Poppy's engine unless ``BENCH_VERILATE`` names
another compiler; ``make bench10 BENCH_VERILATE=verilator`` passed 12 of 12
runs (``frame_cycles`` 1,020; rings of contexts 8 and 9 full at 32 words), and
``make bench-runs`` with Poppy's engine 12 of 12 at eight contexts. CI's part
for ``dfr10`` now also runs the sign-off's own build of the bench.

Layout run 42
-------------

Run 42 is ``make -f dfr10.mk final`` at eight threads with FAx1 barred in
synthesis and in every layout stage, on the floorplan, grid and settings of
run 41 (RTL 32c1f70 under ``rtl/dfr10_top.sv``). It took 5 minutes to the
final layout, and a clean clone of commit 3001b1c rebuilt it with the same
final DEF (same SHA-256).

========================== ======================================
Figure                     Run 42
========================== ======================================
cells after synthesis      90,983 (25,819 flops; 89,203 with FAx1)
cells and macros           17,125 um2, 48.4% of the core at the
                           floorplan, 57.9% final
final netlist              106,951 cells, 2.5% of them SLVT
setup slack, SS            +62.2 ps (flow's final report)
hold slack, FF             +9.7 ps
global route               no overflow
routing markers            0 after the eco stage
grid share                 M6 28.4%, M7 27.2%
========================== ======================================

The outline is frozen: the die of 232.627 x 155.812 um stands in the flow as
numbers since run 41, the first routed layout that held timing, and the
outline check holds the final DEF to it (``--die``; a die grown by 1,000 um
fails it).

Power and views
---------------

``make -f dfr10.mk views`` ran the sign-off's power check alone on the
layout (96.47 mW on the workload, 1,439 s) and wrote the views from it. The
own drop check with 2.0 mW a register file, on that power, read 2.30% on VDD
(beside deskew bank 1 at (68.8, 151.5) um) and 2.81% on VSS (north-west
corner, (3.5, 149.0) um), 41.32 mW a rail; the estimate of runs record r11
had given 2.05% and 2.53%. The views carry the cell name ``dfr10_top`` and
are committed in ``views/``.

The same views step on ``dfr`` after the change of the testbench and of the
views' scripts (the block's name now comes from the database) rebuilt all
seven committed views of ``dfr`` byte for byte, with 94.32 mW on the workload
as in release 1.3.

Own checks of dfr10
-------------------

``make -f dfr10.mk -k final-checks final-checks-bad`` in a clean clone of
commit 3001b1c (empty HOME, no standard input) rebuilt every stage (60
minutes with the power run) and ran every own check of the final block:

=============================== ======================================== ==========================================
Check                           Result on layout run 42                   Bad input
=============================== ======================================== ==========================================
layers                          no shape on V7 to V9                      1 shape on V7: fail
grid share                      M6 28.4%, M7 27.2%                        6 um M7 straps: fail
SLVT share                      2.5%                                      every cell SLVT: fail
outline                         die as frozen, 57.9% final                die grown by 1,000 um: fail
clock latency                   port registers within 16.4 ps (SS),       a register file on the clock port: fail
                                5.9 ps (FF) of the mean
scan flush                      44 chains, 25,819 flops, longest 599      one chain broken: fail
unknowns after reset            none on 12 control outputs                ``egress_valid`` undriven: fail
static drop, 2.0 mW a macro     VDD 2.30%, VSS 2.81%                      ten times the power: fail
equivalence, final netlist      EQUIVALENT (exit 0)                       (none)
port timing of the views        within 1.52 ps on every port and edge     a setup arc moved by 20 ps: fail
views check                     pass                                      supply pin off its strap, IR log of
                                                                          another power: fail
=============================== ======================================== ==========================================

Port timing first stopped with "No module dfr_top has been read": the make
rule did not pass the level's top to the script. Commit f722245 passes it, and
``make -f dfr10.mk -k port-timing port-timing-bad`` in the same clone then
passed and failed as above.

Whole sign-off of dfr10
-----------------------

``signoff run signoff/dfr10.toml -j 4 --record`` (version 1.6d) in the work
tree on layout run 42, with the files of commit 3001b1c, took 142 minutes and
ended SIGNOFF OPEN: 28 checks passed, ``ir`` open under its ``tool:`` reason
(6.12% on VDD and 6.81% on VSS at 7.4 mW a register file), and frozen,
antenna, levels, faults and record not applicable. The commits that followed
up to a2ca72a change the port-timing rule, documents and pictures, none of the
sign-off's inputs. ``runs/signoff.csv`` holds its figures under ``dfr10``.

========================== ======================================
Figure                     dfr10 sign-off
========================== ======================================
setup slack                +63.7 ps (SS, func)
hold slack                 +9.5 ps (FF)
cells                      90,973 after synthesis, 106,951 placed
power on the workload      96.47 mW
lines and branches         99.4%, 98.8%
mutants caught             26 of 30, 17 of 20 in control
testbench runs             112 s in all
frame cycles, rings        1,020; 32 and 32 words (contexts 8, 9)
========================== ======================================

The mutant draw at ``dfr10`` differs from that of ``dfr``, and seven draws
survive. They are read here from the sign-off's notes and the RTL, without a
new test or a proof:

===== ============================================================ ==========================================
Draw  Mutation                                                     Reading
===== ============================================================ ==========================================
5     lane framer 5: ``is_oa2[4]`` stuck at 0                       no run frames lane 5 at bit offset 4
12    context 6's read position (``offset_stored``) held in reset   no run depends on context 6's stored
                                                                   offset
28    bit 4 of a byte's context in the slot labeller stuck at 0     no context below 16 sets it; reads as
                                                                   equivalent
29    tributary 0: byte enables up to the word's end                later bytes overwrite them; reads as
                                                                   equivalent
98    tributary 4: a constant of the wrapped bytes' entry inverted  a gap of the context runs
105   lane framer 16: the miss count starts at 1 after a pattern    no run counts the misses to loss of frame
                                                                   on lane 16
106   tributary 3: next word's byte enables beyond the fill end     as for 29
===== ============================================================ ==========================================

The testbench was not changed for them in this record, since that would
change the bench of ``dfr``, whose whole sign-off was running.

dfr after the testbench change
------------------------------

The layout of ``dfr`` built from scratch in the work tree gave the figures of
run 36 (setup +56.60 ps, hold +6.72 ps in the flow). ``make views`` with the
scripts of commit f7047fd rebuilt all seven committed views byte for byte.
``signoff run signoff/dfr.toml --only bench,gatesim,mutants,coverage`` on the
new testbench passed each: bench 16 of 16 (1,020 frame cycles, 67 s), coverage
99.4% and 98.8%, gatesim 24 of 24, mutants 28 of 30 and 18 of 20 with the
survivors 12, 21, 107 and 108 of release 1.3. ``make -k final-checks
final-checks-bad`` passed every own check (drop 2.41% and 2.72%, port timing
within 3 ps) and failed each on its bad input.

``signoff run signoff/dfr.toml -j 4 --record`` in the work tree on that
layout, with the files of commit a2ca72a (after the ten-context level's
sign-off had ended), took 112 minutes and ended SIGNOFF OPEN: 28 checks
passed and ``ir`` open at 6.92% and 6.68%, as in release 1.3. Setup +61.4 ps,
hold +7.0 ps, 94.32 mW, coverage 99.4% and 98.8%, mutants 28 of 30 and 18 of
20 (survivors 12, 21, 107 and 108), bench 62.5 s. Its figures equal those of
``runs/signoff.csv``, which it left unchanged.

CI
--

A clean clone of commit b39618f ran ``.ci/run`` (empty HOME, no standard
input, eleven cores by ``taskset``) in 25.5 minutes, exit 0, beside the whole
sign-off of ``dfr10`` on the other cores: bench-ones 1.6 minutes, layout 3.7,
``dfr10`` (the sign-off's design check and bench, and ``make bench10``) 7.1,
the early sign-off 17.5 and the source checks 25.5.

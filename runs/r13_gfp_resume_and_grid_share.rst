GFP hunt after a failed core header, and the grid's share of M6 and M7
======================================================================

This record covers the delineator's resume after a failed core header, the
grid-share check's spacing beside a wide strap, the grid trials at placement
(run 43), and the layouts of both levels with both fixes (run 44, ``dfr``;
run 45, ``dfr10``).

The hunt after a failed core header
-----------------------------------

The delineator's second stage cleared a context to hunt on a wrong cHEC and
left the word. The next word's window reaches back three bytes only, so a good
core header in the rest of the word of the failed one was never tried. Idle
frames are four bytes, so after a bad header the next one usually lies in the
same word: the hunt then took a later header as presync and the next as sync,
and the client packet between them was lost (interface, LO framer and GFP: "In
the hunt state every byte position is tried").

Commit a716c21 resumes the hunt in the same word at the lowest good header past
the failed one, wherever the stage leaves a word after a failure (sync,
presync, a failing later header of a chain inside the word). The descrambler's
kept bytes, its 43-bit history count and the next frame's delivery check start
after the header found, and a resumed chain that fails again in the same word
resumes again. A failure whose resumed chain fails again in the same word
counts twice in ``HEC_ERROR_COUNT``. Synthesis of ``dfr`` grew from 80,556 to
82,913 cells (23,472 registers).

The testbench's model of the delineator now follows hunt, presync and sync
byte for byte with the 43-bit history. The sign-off's ``design`` check allows
at most 12 bench runs, and a first whole sign-off with the cases as a
thirteenth run failed there ("bench/runs: 13 runs (at most 12)") and was
stopped. The cases now run inside ``gfp_hunt`` after its idle frames, from LO
frame 12: a bad idle header at byte 0 of a word with a good header at byte 4;
a bad header at byte 13 whose successor lies in the next word; the same in
presync; a true header overlapping a bad one; each followed by a 186-byte
packet that must be delivered. On the RTL before a716c21, ``gfp_hunt`` reports
10 errors, each case's 186-byte packet lost; on the new RTL it passes in 24,368
cycles. The bench passed 12 of 12 runs at both levels on the RTL of a716c21.

At ``dfr10`` the resume tables bring the clk flops to 25,875, which need 44
chains of at most 600 beside the chain of ``pclk``: the stitch stopped with 45
chains needed and 44 ports, and ``dfr10`` now has 45 scan chains (commit
5748ec9).

The grid's share with the wide-strap spacing
---------------------------------------------

``scripts/grid_share.py`` counted a track as taken by a strap with the plain
``SPACING 0.032`` of M6 and M7, while the same LEF blocks ask 0.072 um beside
any shape 0.033 um or wider (``SPACINGTABLE PARALLELRUNLENGTH``), every
0.544 um strap included. Counted with the table, the grids of release 1.3 took
29.2% of M6 and 31.0% of M7 at ``dfr``, 32.8% and 30.8% at ``dfr10``. Commit
0fa484e takes the spacing for the strap's width from the table, and its bad
input ``tests/cases/grid_narrow_spacing.def`` passes with the plain spacing
(27%) and fails with the table's (33%).

Run 43: grid trials at placement
--------------------------------

Each trial is the placed block of each level with the trial's grid, the share
counted by the new script, and the drop solved with the timer's power spread
over the cells (not the workload's), at 2.0 mW a macro. The starting points
are the grids of release 1.3.

===== =================================================== ===== ===== ========= =========
Level Grid                                                M6    M7    Drop VDD  Drop VSS
===== =================================================== ===== ===== ========= =========
dfr   release 1.3                                         29.2% 31.0% 2.28%     2.65%
dfr   A: straps on tracks, M6 every 38 tracks, M7 between 28.6% 28.7% 2.31%     2.68%
      bundles at a 3.6 um pitch
dfr10 release 1.3                                         32.8% 30.8% 2.00%     2.53%
dfr10 C: as A, M6 every 37 tracks                         29.6% 28.0% 2.11%     2.86%
dfr10 C2: as C, M7 pitch 3.45 um                          29.6% 29.9% n/a       2.82%
dfr10 D: as C, M6 nets G S G S G S G                      29.6% 28.0% 2.40%     2.56%
dfr10 D2: as C, M6 nets G S G S G (three VSS in five)     29.6% 28.0% 2.45%     2.47%
dfr10 E: as D2, M5 pitch 2.16 um                          29.6% 28.0% no change no change
===== =================================================== ===== ===== ========= =========

Centring the straps on tracks takes 11 tracks a strap where an off-track strap
took 11 or 12. At ``dfr10`` the VSS drop rose with C, since the side bands of
66 um were fed by fewer VSS straps; D2 gives three M6 straps in five to VSS.
Grid A is committed for ``dfr`` and D2 for ``dfr10`` (commit fb8961e).

Runs 44 and 45
--------------

Run 44 is ``make gds`` of ``dfr`` at RTL a716c21 with grid A; run 45 is
``make -f dfr10.mk gds`` of ``dfr10`` with grid D2 and 45 chains. Figures are
the flow's final report and the project's own checks. Both were rebuilt
from an empty build folder with the files of commit 4f37862 and gave the same
final slack.

============================= ======================== ========================
Figure                        Run 44 (``dfr``)         Run 45 (``dfr10``)
============================= ======================== ========================
cells after synthesis         82,913 (23,472 flops)    94,370 (25,959 flops)
final cells, SLVT share       95,096, 2.8%             109,197, 3.2%
cells and macros, final       18,779 um2, 59%          20,817 um2, 59%
setup slack, SS               +42.45 ps                +46.98 ps
hold slack, FF                +8.88 ps                 +6.40 ps
global-route overflow         6 (adjusted capacity,    0 (1 adjusted edge)
                              7 edges, each with a
                              free track)
DRC after routing             0                        0
grid share M6, M7             28.6%, 28.7%             29.6%, 28.0%
drop, workload, 2.0 mW macro  VDD 2.44%, VSS 2.72%     VDD 2.76%, VSS 2.73%
workload power                94.48 mW                 96.88 mW
scan                          41 chains, longest 585   45 chains, longest 589
final netlist against RTL     equivalent               equivalent
============================= ======================== ========================

What this record does not show
-------------------------------

- ``make signoff SIGNOFF_FLAGS=--record`` of ``dfr`` on the files of commit
  4f37862 rebuilt run 44 and ended SIGNOFF OPEN, 28 checks passed, only
  ``ir`` open under its ``tool:`` reason (7.04% and 6.68% at 7.4 mW a register
  file); setup +39.9 ps and hold +8.4 ps in the sign-off, coverage 99.45% and
  98.83%, mutants 28 of 30 and 18 of 20. Its own checks and their bad inputs
  ran in the same command.
- ``make -f dfr10.mk signoff SIGNOFF_FLAGS=--record`` on the same files
  ended SIGNOFF OPEN on run 45, 28 checks passed, only ``ir`` open under its
  ``tool:`` reason (7.47% and 6.58%); setup +54.5 ps and hold +7.5 ps in the
  sign-off, coverage 99.45% and 98.83%, mutants 90 % (at least 85), 27 of 30 caught (0 others proved equivalent) and 85 % (at least 70), 17 of 20 caught (0 others proved equivalent).
  Its own checks passed and failed on their bad inputs, and its views were
  rebuilt byte for byte.
- No proof shows that the resume covers every arrangement of up to four
  headers in a word; the directed cases and the random GFP runs do.
- At ``dfr`` the clock tree's insertion at SS grew by about 45 ps against
  run 36 (the views' ``clk`` arrivals 298.2 to 347.4 ps); its cause was not
  traced.

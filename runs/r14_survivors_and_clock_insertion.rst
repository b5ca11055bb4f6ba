Mutant survivors of dfr10 and the clock tree's insertion at dfr
=================================================================

This record covers new testbench checks and unit proofs for the mutants that
survived the sign-off's draw at ``dfr10``, the growth of the clock tree's
insertion at ``dfr`` between layout runs 36 and 44 (runs 46 and 47), and a
new reading of the sign-off's static drop. No layout of either level changed:
runs 44 and 45 stand, and their views were rebuilt byte for byte from an empty
build folder with the files of commit 8f796b9.

Survivors at dfr10
------------------

The sign-off's mutant check on the files of commit 8f796b9 left six survivors
at ``dfr10`` (27 of 30, 17 of 20) and four at ``dfr`` (12, 21, 107 and 108, 28
of 30 and 18 of 20, with 108 proved by ``make mutant-proof``).

======= ============================================ =========================================
Draw    Change                                       Answer
======= ============================================ =========================================
5       lane framer 5 never finds the pattern at     run ``lanes``: every framer hunts again
        bit offset 4                                 at a second bit offset (caught)
105     lane framer 16 keeps one miss counted after  run ``lanes``: every lane misses five FAS
        a FAS in frame, so it leaves frame at the    and must stay in frame up to the fifth
        fourth miss                                  (caught)
98      tributary 4's bytes that wrap past a word    run ``two_rounds``: the wide CBR client
        go to another ring entry                     on context 4 (caught)
29      byte 2 of a phase-3 word (slot 27) loses     run ``lanes``: slots assigned to contexts
        bit 4 of its context                         the block does not have (caught)
106     tributary 3 writes byte 3 of the next word   proved to change no output of the
        slot beyond the fill end                     accumulator as the elastic-buffer write
                                                     sees it (``make mutant-proof``)
12      context 6's stored read offset loses the     no test can show it; a unit proof ended
        core reset                                   undecided (survivor)
======= ============================================ =========================================

In run ``lanes`` every logical lane now misses its FAS in five frames in turn
after it has seen one in frame. ``STATUS`` is read in the middle of each frame,
where no lane is near its FAS, and each lane must be in frame up to its fifth
missed FAS and out of frame from there until the second FAS after it
(interface, Lane input: out of frame after five lane frames without the FAS).
Each lane that leaves frame takes a new skew of p mod 8 bits beyond a whole
byte, for receive position p, without widening the spread between lanes, so
that framer p hunts again at bit offset (p + 7) mod 8. ``LANE_LOSS_COUNT``
reads 20. The run's simulated time grew by 19% (183 to 218 us). The
framers' faults were reproduced on copies of the RTL with
``tests/cases/mutant_framer_miss_count.sed`` (fails at frame 120 with the new
bench, passes with the old) and ``tests/cases/mutant_framer_offset4.sed``
(fails at frame 187 with the new bench, passes with the old).

Run ``two_rounds`` carries its wide CBR client (slots 29 to 75) on context 4
in place of 2, and checks that the client appended whole 16-byte words at all
16 fill levels of all three ring entries, so that every entry takes bytes
that wrap from the one before. The check records the stimulus; the egress
byte comparison is what fails on draw 98 ("egress context 4: cbr data differ
at byte 256").

Draw 106 writes a byte that the accumulator writes again before its word
completes, and a completion onto a slot that still holds a waiting word is an
overflow, which clears the context. The harness
``tb/tributary_accumulator_ports.sv`` clears the accumulator on its own
overflow, takes a word only while one waits and no clear is due, and shows
the word data only with that take, as the elastic-buffer write does. The
proof (Yosys and ABC's PDR, every register starting at zero) ends with
"Property proved" in about a second, and a stronger copy that writes all 16
bytes of the next slot at every completion is proved in 75 s. ``make
mutant-proof-bad`` runs the same proof on a copy that never writes byte 3 of
the next slot, and it finds the stale byte in three steps. The proof script
now turns the clocks into logic when a clock gate's latch remains after
flattening, removes the RTL's own assertions, and prints a counterexample by
step.

Draw 29 shows only when a slot holds a context number of 16 or more, which
the register file takes as written (five bits). The interface states that a
slot assigned to a context at or above CONTEXTS carries no client bytes, and no
run assigned one. Run ``lanes`` now assigns slots 2, 27, 41 and 80 to contexts
CONTEXTS, 16, 15 and 31 at the activation of its CBR context 0, in time that
the run already spent waiting, and context 0's stream is compared byte for
byte as before. The testbench's model fills those slots like unassigned ones.
On a copy of the RTL with ``tests/cases/mutant_labeller_context_bit4.sed``,
``lanes`` fails at both levels with "egress context 0: cbr data differ at byte
48: byte 48 is 74, expected 15, the byte of slot 27 (context 16) at byte 4162
of frame 212". Only five egress words of context 0 follow the activation, so
the margin is small, and only context 0 (a CBR client) sees such slots.

Draw 12 removes the core reset from context 6's stored read offset. While a
context holds no read position the offset reaches only the read address with
the read enable low, which the macros ignore, and the resolve that sets the
position writes the offset in both designs. A harness of the elastic-buffer
read that shows the address only with the read enable gave a miter of 3,292
latches (2,381 after ABC's register correspondence), and PDR ended undecided
after its limit of 1,800 s. A copy that also leaves the offset unwritten on a
resolve fails on the same harness (a counterexample after 312 s), so the
harness can see such a fault. An undecided proof is no proof, and draw 12
stays a survivor, without a test that could show it.

The sign-off's mutant check (``--only mutants``) before and after:

===== ========================= ========================= ======================
Level Files of 8f796b9          Files of e11c437          Survivors after
===== ========================= ========================= ======================
dfr   28 of 30, 18 of 20        28 of 30, 18 of 20        12, 21, 107, 108
dfr10 27 of 30, 17 of 20        29 of 30, 19 of 20        12, 106
===== ========================= ========================= ======================

Coverage stayed at 99.45% of lines and 98.83% of branches at both levels.

At ``dfr`` the new checks kill no new draw. Draws 9 and 92 moved to other
runs (``apb_reset`` and ``two_rounds``). Draw 12 (bank 0's write arbiter at a
fixed priority) differs only beyond the stated skew, and 21 and 107 change
only bytes that the interface leaves undefined (runs record r10).

The clock tree's insertion at dfr
---------------------------------

The views of run 44 refer ``clk`` to a mean arrival of 298 to 347 ps at SS,
against 274 to 318 ps in the views of release 1.3 (run 36). To find the cause, run 36 was built again from the files
of commit 6667b4e (run 46, the same final slack as run 36), and the files of
commit fb8961e, release 1.3's RTL with run 44's grid, were built as run 47.
``scripts/clock_latency.tcl`` read each final block with its own parasitics.

================================= ============== ============== ==============
Figure at SS                      Run 46         Run 47         Run 44
================================= ============== ============== ==============
RTL                               32c1f70        32c1f70        a716c21
grid                              release 1.3    run 44's       run 44's
registers on ``clk``              23,248         23,248         23,388
clock buffers from the tree       1,445          2,043          2,059
tree's own latency report         302.7-322.0    292.5-313.7    332.5-358.0
insertion at registers, mean      284.7 ps       280.5 ps       322.8 ps
insertion, earliest to latest     273.6-298.3    268.1-307.5    304.2-351.4
setup, hold (flow)                +56.6, +6.7    +57.8, +5.5    +42.5, +8.9
================================= ============== ============== ==============

The grid alone moved the mean by 4 ps. The growth came with the RTL of the
GFP resume, which adds 140 registers to the delineator: the tree builder then
chose a BUFx4 root in place of a BUFx8, the path to the core reset
synchroniser's last stage passes eight buffers in place of seven (341.5 ps
against 298.8 ps), and the builder's own report shows the 40 ps before any
repair. The latest registers are those of the slot labeller's shadow table
(351.4 ps). Every unit's mean arrival moved by
37 to 49 ps from run 47 to run 44, the tributary accumulators most. Timing still closes, the port registers stay within 24.0 ps of the
mean (limit 30), and the views carry the new arrivals, so the tree was left
as built.

Static drop in the sign-off
---------------------------

``signoff run signoff/dfr.toml --only ir`` on run 44, at sign-off version
1.6d, read 7.0438% on VDD and 6.6849% on VSS with 7.4 mW a register file,
equal to the figures in ``signoff/pending``. Its ``tool:`` rows stay, and
``make ir-drop`` at 2.0 mW a register file stands in.

Sign-off with the new testbench
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` of ``dfr`` with the files of commit
e11c437 on layout run 44 ended SIGNOFF OPEN, with 28 checks passed and only
``ir`` open under its ``tool:`` reason; setup +39.9 ps and hold +8.4 ps,
mutants 28 of 30 and 18 of 20, gatesim 24 of 24, and every figure equal to
``runs/signoff.csv``. Its own checks passed and failed on their bad inputs in
the same command. At ``dfr10`` the sign-off's design, bench, coverage,
mutant and gate-level checks passed with the same testbench on run 45
(``--only`` runs). A clean clone of e11c437 ran ``.ci/run`` with exit 0 in
705 s.

What this record does not show
-------------------------------

- The testbench's runs at ``dfr10`` take longer than 40 s in all; ``lanes``
  adds about 2.5 s.
- Run ``lanes`` hunts each framer at two of its eight bit offsets (40 of 160
  pairs of position and offset), so a fault at another pair could survive.
- The whole-word check of ``two_rounds`` covers context 4 only.
- The whole sign-off of ``dfr10`` was not run again on the new testbench.
- Draw 12 at ``dfr10`` has neither a test nor a proof. The proof would
  likely need the relation between a held position and equal offsets proved
  first as a lemma.

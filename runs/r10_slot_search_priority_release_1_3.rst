The slot search's priority, the all-ones start, the skew limit and release 1.3
==============================================================================

Slot search after a table activation
------------------------------------

Review finding DV1 (design review, ten-context derivative) describes a
context on slots 8 to 80 (Cm = 15,200) that runs unchanged while one
activation adds a one-slot context on each of slots 1 to 7. The testbench's
``review`` run now holds that case (also ``+test=activation_searches``), timed
so that the running context writes in slot 72 when the new table takes
effect. On the RTL of release 1.2 it failed 34 cycles after the activation:

::

    %Error: tributary_accumulator.sv:142: Assertion failed in dfr_tb.dut.g_tributary[0].u_tributary_accumulator

and, built without the RTL's assertions, at the ports:

::

    ERROR cycle 13348: egress context 0: packet cut short without a flush
    DROP_COUNT[0] reads 1, expected 0
    BENCH FAIL (9 errors)

The seven new contexts asked for 7 x (1 + L) searches at L = 3, and the one
round robin over all contexts gave the running context one answer in about
eight cycles while it entered a new four-word granule every 4.5 cycles. A
scratch copy of the bench that watched the context inside the block placed the
activation at ten points of its ring:

=========== ============================== ====================== ===========================
Build       Flushes (ring overflow)        Fullest 3-entry queue  Fewest slots known ahead
=========== ============================== ====================== ===========================
K = 8       5 of 10 points                 3 of 3                 0 of 3
K = 8, fix  0 of 10                        2 of 3                 2 of 3
K = 10      10 of 10                       3 of 3                 0 of 4
K = 10, fix 0 of 10                        2 of 3                 3 of 4
=========== ============================== ====================== ===========================

Commit 3871fff serves the searches of contexts with a Cm in force first, by
round robin among them, and the others only when none of those asks (reason:
review finding DV1). A context without a Cm writes nothing before the next
multiframe. The two round robins are formed side by side and one 2:1 select
chooses between them. With the fix, the running context received about 70
answers in the 400 cycles after the activation, against 7 to 11 before, and
``review`` passes.

The constructed slot tables of ``make eb-constructed`` (specification,
Elastic-buffer write) include this table and seven like it. Tables 1 to 4 and
8 overflowed a ring on the RTL of release 1.2; all fourteen pass on the RTL
with the priority, where the next slot was known at least 3 cycles before its
use. No proof covers every slot table.

The GMP assertion from all ones
-------------------------------

The level assertion of the GMP decision unit failed at 600 ps in every run
started from all ones, not only in ``lanes`` with seed 4: the first clock edge.
The core reset's synchroniser has no reset of its own, so from all ones it
holds the reset released for the first three edges, and the assertions, which
waited only for the reset to be low, checked registers at their power-up
values. No register's power-up value reaches function after the reset. Commit
9e73d67 lets the unit's two assertions wait for the first reset; the flag that
they read has no load in synthesis, and the unit's netlist is unchanged.
``make bench-ones`` (now part of CI) runs the twelve runs from all ones with
the assertions: 0 of 12 passed before, 12 of 12 after.

Skew limit
----------

The derivation of 9.5 groups left out the reader's own 43 cycles behind the
start lane (start, walk, restart and one round) and took K bytes of skew as
1.25 K cycles, where two lanes' group ends can lie K + ceil(K/4) + 1 cycles
apart. Corrected, it gives 148 bytes, 1,184 bits (211 ns), in every lane
arrangement (specification, Data flow). A scratch harness that measured each
read's margin before its overwrite held the worst arrangement at 1,184 bits
with a margin of 0 cycles and dropped it at 1,185, 1,192 and 1,200 bits. All 25
combinations of the physical lanes' valid phases held at 1,184 bits (margins
of 0 to 2 cycles), and so did 20 random arrangements (8 to 26 cycles). The
``lanes`` run holds the worst arrangement at 1,184 bits, and a copy set to
1,185 bits fails (``fec_tx frame 40 ended after 19 words``). The 1,200 bits
stated before was therefore too high in that arrangement. Not simulated:
uneven valid patterns at the input.

Mutants 21, 107 and 108
-----------------------

A mutant check on the RTL of release 1.2 (2,328 s) confirmed the survivors 12,
21, 107 and 108.

- Draw 108 (the deskew read's position on a drop) changes only the read
  address while no read is enabled. ``make mutant-proof`` builds a miter of
  the RTL and the mutant at a harness of the deskew read whose outputs are the
  read data path and the address qualified by its enable, and a property
  check proves that no output differs from a start of zeros (exit 0, 6
  minutes; the lines are in ``runs/mutant_proof_deskew.txt``). The same flow
  finds a difference in a mutant that the outputs do show. The equivalence
  checker on the same harness found no relation between the registers and
  ended without an answer (``tools/``).
- Draw 21 (an extra read of one elastic-buffer macro) and draw 107 (a dead
  word read from the macro) do change a port, but only in bytes that the
  interface leaves undefined: ``egress_data`` while ``egress_valid`` is low
  after a core reset that catches a read of another bank (seen in
  ``core_reset``), and the bytes of the marker word that closes a flushed
  packet (seen in a scratch run with a ring-full drop). No test can check
  them without pinning undefined bytes, and no proof can hold, so both stay
  listed as survivors.

Layout runs 34 and 35
---------------------

Run 34 is the flow of run 32 on the RTL with the search's priority, and run 35
the same on the RTL with the assertions' guard as well. Their synthesised
netlists and final DEFs are equal byte for byte.

================================ ================= =================
Figure                           Run 32            Run 35
================================ ================= =================
cells after synthesis            79,526            79,531
cells in the final netlist       92,909            93,035
setup at SS (flow, final)        +54.03 ps         +36.33 ps
setup at SS (flow, global route) +43.55 ps         +32.51 ps
hold at FF (flow, final)         +8.29 ps          +9.75 ps
global-route overflow            1                 1
routing markers after the eco    0                 0
utilization, final               58.1%             58.3%
SLVT share                       2.7%              2.6%
power on the workload            94.97 mW          94.96 mW
own drop, 2.0 mW a register file 2.47% / 2.80%     2.45% / 2.73%
grid share M6 / M7               25.9% / 27.1%     25.9% / 27.1%
port timing, view against flat   0.61 ps           5.30 ps (failed)
================================ ================= =================

The worst setup path of run 35 ends at bit 31 of a status counter. The
search's pick (``walk_from``) reads +41.4 ps at global route and is not among
the eight worst endpoints of the final report, which end at +48.3 ps.
Every own check of the final block passed except port timing, and each failed
on its bad input. Port timing failed on one port:

::

    FAIL SS egress inputs setup: 1 ports, worst slack 52.5 ps flat, largest difference +5.30 ps at egress_ready (view 57.83, flat 52.53)
    FAIL FF egress inputs setup: 1 ports, worst slack 69.3 ps flat, largest difference +3.68 ps at egress_ready (view 73.03, flat 69.35)

The worst flat path from a rising ``egress_ready`` runs through the egress
packer's fill count, a full-adder carry chain and an XNOR, to ``fill[4]``. At
FF the view's rising setup arc is 3.65 ps smaller than that path needs, and
its falling arc, whose worst path has no XNOR, agrees with flat timing within
0.1 ps. A small block with an input through a full-adder chain, an XNOR and
an AND gate into a register, on a propagated clock, gave views that agree
with its flat timing exactly.

The view writer's full-adder arc
--------------------------------

The views of the release run on layout run 35 were timed again, flat and as
views, for ``egress_ready`` alone. The view's pin capacitance includes the
wire (0.9107 fF at FF, equal to the flat net's load), clock reconvergence
pessimism is 0 on every path, and the XNOR made unate by case analysis leaves
the gap, so neither the load nor the clock nor the XNOR explains it. The
rising setup table matches, within 0.03 ps, the flat path with the full adder
``_125183_`` taken from CI straight to SN, where flat timing goes from CI to
CON and on to SN through the cell's own CON to SN arc:

::

    CI v -> CON ^ 16.629 ps, CON ^ -> SN v 8.632 ps    (flat, FF)
    CI v -> SN v 21.620 ps                              (the view's path)
    difference 3.641 ps, against the view's 3.651 ps

At SS the detour is 7.06 ps, and the view's rising arc is 7.12 ps early
(view 59.65, flat 52.53). The check showed 5.30 ps because it compared the
worse of the two edges, and the falling arc was the view's worse there. The
writer was run again with the CON to SN arc disabled on all 809 FAx1 cells
and wrote the same Liberty, and flat timing with that arc disabled agrees
with the view within 0.07 ps, so the writer does not use that arc. One FAx1
reproduces the miss with 5 fF on CON and not with CON unloaded, which is why
the small block above did not.

Two changes follow. Synthesis and every layout stage bar FAx1 (among the LVT
and SLVT cells only FAx1 and HAxp5, which was barred already, have two
outputs, by a search of the slow Liberty files), and the port
timing check compares the rising and falling edge of each port apart (review
finding DR28). On the views of run 35 the check by edge reads:

::

    FAIL SS egress inputs setup rise: 1 ports, worst slack 52.5 ps flat, largest difference +7.12 ps at egress_ready (view 59.65, flat 52.53)
    FAIL FF egress inputs setup rise: 1 ports, worst slack 69.3 ps flat, largest difference +3.68 ps at egress_ready (view 73.03, flat 69.35)

Layout run 36
-------------

Run 36 is the flow of run 35 with FAx1 barred. Its detailed route left three
markers (end-of-line spacing on M5) where ``wdata_in[32]`` and ``wdata_in[33]``
of deskew bank 0 low reach the macro's west pin edge from drivers 35 um to
the south, and the router's clean-up gave up on them. Routing the two nets
again changed nothing (more nets than tracks at that spot). The eco stage now
takes out the wires of every net whose guide passes within 1 um of a marker
that is left, 64 nets here, and routes them again, which cleared all three in
43 s, with setup and hold unchanged.

================================ ================= =================
Figure                           Run 35            Run 36
================================ ================= =================
cells after synthesis            79,531            80,566
cells in the final netlist       93,035            91,122
FAx1 cells                       809               0
setup at SS (flow, global route) +32.51 ps         +49.14 ps
setup at SS (flow, final)        +36.33 ps         +56.60 ps
hold at FF (flow, final)         +9.75 ps          +6.72 ps
global-route overflow            1                 1
routing markers after the eco    0                 0 (3 before the rerouting)
utilization, final               58.3%             57.9%
SLVT share                       2.6%              2.7%
power on the workload            94.96 mW          94.32 mW
own drop, 2.0 mW a register file 2.45% / 2.73%     2.41% / 2.72%
grid share M6 / M7               25.9% / 27.1%     25.9% / 27.1%
port registers' clock latency    6.8 / 7.8 ps      10.6 / 10.2 ps
port timing, view against flat   5.30 ps (failed)  0.81 ps, by edge
================================ ================= =================

Every own check of the final block passed on run 36, and each failed on its
bad input. ``egress_ready`` now agrees within 0.05 ps (SS) and 0.10 ps (FF) on
both edges.

The static drop items
---------------------

The sign-off adds ``macro_mw`` to each macro's own Liberty power, and a
register file's Liberty alone gives 5.51 to 5.52 mW on the workload (5.38 mW
internal, on ``wclk`` and ``rclk``). A scratch configuration of the layout of
run 32 with ``macro_mw.fakeregfile_128x64 = -3.5`` stopped both checks:

::

    ERROR power        0 of 1 items passed, 1178 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 1178 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

No figure that the sign-off accepts solves 2.0 mW a register file, so the two
``ir`` items keep their ``tool:`` reason, and the own drop check stands in.

Ten contexts
------------

Run 33 synthesised the RTL of release 1.2 with CONTEXTS = 10 (``make synth
RTL_PARAMETERS=CONTEXTS=10``): 88,845 cells, 25,819 of them registers, area
16,912 um2, with the clock missed by 4 ps by synthesis's estimate. At
CONTEXTS = 8 the same RTL gave 79,526 cells, so two contexts add about 4,660
cells each.

Sign-off of layout run 35
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit f8f5474,
with an empty HOME and no standard input, rebuilt run 35 exactly (setup
+36.33 ps, hold +9.75 ps) and ran the sign-off at version 1.6d in 101
minutes:

::

    PASS  bench        16 of 16 items passed, 2373 s
            note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
    OPEN  ir           0 of 2 items passed, 4408 s
            fail drop/VDD: 6.9529 % (at most 3), 43.8 mV at u_deskew_buffer.u_bank1_high.u_macro (58.072, 127.776) [open: tool: ...]
            fail drop/VSS: 6.6729 % (at most 3), 42 mV at u_elastic_buffer.u_bank2_high.u_macro (204.142, 92.304) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 5199 s
    PASS  mutants      2 of 2 items passed, 6062 s
    SIGNOFF OPEN dfr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The ``ir`` items, tried again at this version, read as before. The mutant
check caught 28 of 30 draws and 18 of 20 in control logic, with survivors 12,
21, 107 and 108 as listed above. The own checks that followed all passed
except port timing (``port_timing: FAIL within 3 ps``), which is why this
build was not released and run 36 was made.

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 6667b4e,
with an empty HOME and no standard input, rebuilt layout run 36 exactly (the
same final DEF, setup +56.60 ps and hold +6.72 ps in the flow) and ran the
sign-off in 112 minutes:

::

    PASS  slack        36 of 36 items passed, 2769 s
    PASS  rtl          7 of 7 items passed, 3581 s
    OPEN  ir           0 of 2 items passed, 4829 s
            fail drop/VDD: 6.9227 % (at most 3), 43.6 mV at u_deskew_buffer.u_bank1_high.u_macro (58.072, 127.776) [open: tool: ...]
            fail drop/VSS: 6.6837 % (at most 3), 42.1 mV at u_elastic_buffer.u_bank2_high.u_macro (204.142, 92.304) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 6196 s
    PASS  mutants      2 of 2 items passed, 6718 s
    SIGNOFF OPEN dfr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

========================== ============================
Figure                     Release 1.3 run
========================== ============================
setup slack, SS            +61.4 ps
hold slack                 +7.0 ps
cells after synthesis      80,556 (91,122 placed)
power on the workload      94.32 mW
lines and branches covered 99.4%, 98.8%
mutants caught             28 of 30, 18 of 20 in control
testbench runs             55 s in all
========================== ============================

The survivors are draws 12, 21, 107 and 108, as on run 35. ``runs/signoff.csv``
holds the figures of this run.

The own checks that followed in the same run all passed (layers, grid share,
SLVT share, outline, clock latency, scan flush, unknowns after reset, static
drop at 2.41% and 2.72%, equivalence of the final netlist, port timing by
edge within 0.81 ps, the views' check), and each failed on its bad input.

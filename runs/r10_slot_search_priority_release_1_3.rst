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
with its flat timing exactly, so the fault was not reproduced, and its cause
was not traced further. The miss stands in ``signoff/pending``.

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

Ring overflow fix, layout run 30 and release 1.1
================================================

Cause
-----

The testbench run ``eb_overflow`` (one context on 71 slots, one on 8, one on
slot 52, ``egress_ready`` high) failed on the frozen RTL with the
accumulator's overflow assertion at cycle 21,114. A trace of the write side
showed two steps. The large context completes a word in every cycle of a
payload burst, and had one word waiting when the one-slot context, also with
one word waiting, won their shared bank by round robin. The large context
then held two words. Three cycles later it entered a four-word granule and
asked for its next slot in the same cycle as the 8-slot context, which the
search's round robin picked first. Its answer came one cycle after the
granule's last word needed it, the context was not eligible in that cycle,
and it completed a third word with two still waiting.

::

    21109 c0 waiting=1 completing  bank 2 granted to c2 (waiting=1)
    21110 c0 waiting=2
    21111 c0 waiting=2 words_left=3 walk requests c0,c1, pick c1
    21112 c0 waiting=2 words_left=2 pick c0
    21114 c0 waiting=2 words_left=0 next unknown, not eligible -> overflow

A sweep of random slot tables with three contexts, one on 68 to 75 slots,
overflowed in 11 of 140 tables on the frozen RTL.

Fix
---

Commit d104c2d changes the write arbitration (reason: review table, DR24, and
the failing run). A bank serves first a context whose third word completes
with two waiting, then one that would hold two counting the word that
completes at this edge, then the rest, by round robin within each class. Each
context keeps (CONTEXTS + 6) / 4 slots ahead of its position (three at
CONTEXTS = 8) and asks the shared search for the next one as soon as it moves
on, so an answer comes before the context needs it. The specification derives
the depth and states what the argument leaves out.

================================ ================= =================
Random tables, ``make eb-tables`` Frozen RTL        RTL d104c2d
================================ ================= =================
200 tables, one context on 60    185 passed, 15    200 passed
to 77 slots, one to seven small  overflowed
================================ ================= =================

The twelve design runs pass on the new RTL. ``review`` now ends with the table
of ``eb_overflow``, and fails on the frozen RTL with the same assertion.

Layout run 30
-------------

The flow and settings of run 29, on the new RTL.

================================ ================= =================
Figure                           Run 29            Run 30
================================ ================= =================
cells after synthesis            77,301            79,652
cells in the final netlist       89,299            91,394
setup at SS (flow, final)        +78.94 ps         +67.58 ps
hold at FF (flow, final)         +7.26 ps          +7.18 ps
global-route overflow            2                 4
routing markers after the eco    0                 0
utilization, final               57.1%             57.8%
SLVT share                       1.9%              2.6%
power on the workload            94.68 mW          94.22 mW
own drop, 2.0 mW a register file 2.42% / 2.71%     2.39% / 2.67%
================================ ================= =================

Release 1.1
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f4eb92d, beside the working checkout. It rebuilt layout run 30 exactly
(setup +67.58 ps at SS, hold +7.18 ps at FF in the flow's report), the power
run, the views (``rebuilt`` 7 of 7 against the committed ones) and the whole
sign-off with ``-j 4``. The continuous-integration run of a clean clone of
1f9fe19 shared the machine with the last 20 minutes of it.

::

    SIGNOFF FAIL dfr (not signed off): 27 passed; failed: rtl; open: ir;
    not applicable: frozen, antenna, levels, faults, record
    figures: bench_frame_cycles=1020 synth_cells=79642 die_area_um2=32493
    core_area_um2=31674 cell_area_um2=15359 wire_length_um=6.4733e+05
    power_mw=94.224 period_ns=1 setup_slack_ns=0.072112 hold_slack_ns=0.006831
    timed_endpoints=96985 exceptions=18 excepted_endpoints=1696 max_delays_ns=3.5

================== ========================================= =========================================
Check              Release 1.0 (run 29)                      Release 1.1 (run 30)
================== ========================================= =========================================
slack              36 of 36, +78.6 / +5.1 ps                 36 of 36, +72.1 / +6.8 ps
sdc                failed (scan port entry missing)          21 of 21
rtl                passed, 26 of 70,951 points on random     failed, 746 registers (below)
ir (open, tool:)   6.93% VDD, 6.66% VSS                      6.90% VDD, 6.66% VSS
mutants            27 of 30, 15 of 20                        28 of 30, 17 of 20
bench              16 of 16, 84 s of runs                    16 of 16, 54 s of runs
every other check  passed                                    passed
================== ========================================= =========================================

The surviving mutants are the four of release 1.0 (deskew fixed priority,
extra elastic-buffer read, the read side's dead-word guard, the deskew drop
condition) and a new draw, 109, an inverted ``frame_last`` in the OMFI
update of ``otu4_overhead``. The four old ones were studied again: the fixed
priority changes ``fec_tx`` timing only for some lane phases near the skew
limit, which led to review finding DR25, and three equivalence runs (the
read side in small harnesses, and the whole top) ended without a proof
(exit 2).

The rtl failure
---------------

::

    FAIL  rtl          5 of 6 items passed, 8212 s
        fail registers: 746 of 23050 registers' next states differ from the RTL:
        u_eb_read.g_context[0].next_stored[0], ...
        note: 322 registers of the RTL have no partner: u_gfp_delineator.stage1_term[62], ...
        note: 282 registers of the final netlist have no partner:
        u_eb_read.group_first_stored[0][0], ...

Both groups of registers are unpacked arrays in the RTL (``group_first_stored``
of ``eb_read``, ``stage1_term`` of ``gfp_delineator``). The netlist names each
bit by element and bit (``stage1_term[0][0]``), and the check's reading of the
RTL flattens the array (``stage1_term[62]``), so the check must pair them by
its own search, and the next states of the registers that they feed
(``next_stored``) rest on that pairing. This is the failure of run 25.

The same netlist passed the check run alone on the release clone, unloaded::

    PASS  rtl          7 of 7 items passed, 1184 s
        note: not a full proof: 27 of 71743 compare points rest on 20000 random cycles

In the whole run the check also read the RTL a third way (its log stayed
empty for 45 minutes) and ended with the registers unpaired, so its verdict on
one netlist depends on how far its search gets. The equivalence checker proves
the final netlist equal to the RTL (``make equiv-final``, exit 0). The
configuration now lists the two arrays under ``[[retimed]]`` with this reason,
so that what they feed rests on the check's random runs instead of on the
search. The rtl check alone with that entry: passed, 7 of 7 items in 993 s, with 27 of 71,782 points on random cycles. No whole run has
followed, so release 1.1 stands not signed off. Declaring the two arrays
packed, so that both sides name their bits alike, would remove the cause; it is
an RTL change and needs its own layout and sign-off.

Own checks
----------

In the release run, on layout run 30, every own check passed and each failed
on its bad input:

======================================= ===============================================
Check                                   Result
======================================= ===============================================
no shape on V7 or above                 none on V7, M8, V8, M9 or V9
grid share                              25.9% of M6 tracks, 27.1% of M7 tracks
SLVT share                              2.6% (2,404 of 91,394 cells)
outline                                 as at the floorplan, 57.8% of the core
clock latency                           port registers within 11.5 ps of the mean at SS
static drop, 2.0 mW a register file     VDD 2.39% (15.1 mV), VSS 2.67% (16.8 mV)
scan flush                              41 chains, 23,332 flops, longest 582
unknowns after reset                    0 unknown samples of 12 control outputs
final netlist against the RTL           equivalent (exit 0), scan_en held at 0
port timing of the views                within 3 ps of flat timing at SS and FF
views check                             IR totals equal the drop run's, supply pins
                                        on the M7 straps at the bump sites
======================================= ===============================================

Continuous integration on a clean clone of 1f9fe19 (``.ci/run``, empty HOME,
no standard input) ended with exit 0 in 17.0 minutes.

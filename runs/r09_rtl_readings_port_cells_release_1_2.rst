The rtl check's readings, port cells, layout runs 31 and 32 and release 1.2
==========================================================================

The rtl check in the whole run
------------------------------

The check's folder of the release 1.1 run shows how its failure differed from
the passes alone. Run alone, the check read the RTL once, called its solver
within minutes (the last call with a conflict limit of 3,000), and ended after
its random runs. In the whole run, its solver was first called 80 minutes
after the same reading, with a limit of 100, and in place of a further call
the check read the RTL a second way, optimised before mapping, and compared
against that reading. Its log does not say why it moved on. In that reading every register
loaded from a whole unpacked array carries a flat index (``stage1_term[62]``),
where the netlist names element and bit (``stage1_term[15][2]``).
``points.txt`` of that run lists exactly those registers without a partner:

=========================================== ============= ==================
Registers                                   RTL only      final netlist only
=========================================== ============= ==================
``u_gfp_delineator.stage1_term``            64            64
``u_gfp_delineator.stage3_byte``            128           128
``u_gfp_delineator.stage3_shift``           60            60
``u_eb_read.group_first_stored``            30            30
``u_gmp_decision.once`` (constant bits)     40            0
=========================================== ============= ==================

The 746 registers whose next states differed (``next_stored`` of the
elastic-buffer read, the delineator's state entries and data) all lie behind
the first four arrays. The bits of ``once`` that synthesis found constant
had no partner either, and nothing behind them differed.

Fix
---

Commit 3648859 declares the four arrays packed and loads them element by
element (reason: the release 1.1 rtl failure; review table, DR26). Each bit
now has one name in the netlist and in either reading. The ``[[retimed]]``
entry that covered them is removed. Function is unchanged: the design and
bench checks pass (16 of 16 items), and the equivalence checker proves the
final netlist of run 31 equal to the RTL.

Layout run 31
-------------

The flow and settings of run 30, on the RTL of commit 3648859.

================================ ================= =================
Figure                           Run 30            Run 31
================================ ================= =================
cells after synthesis            79,652            79,536
cells in the final netlist       91,394            91,219
setup at SS (flow, final)        +67.58 ps         +62.13 ps
hold at FF (flow, final)         +7.18 ps          +7.82 ps
global-route overflow            4                 1
routing markers after the eco    0                 0
utilization, final               57.8%             57.8%
SLVT share                       2.6%              1.8%
power on the workload            94.22 mW          94.40 mW
own drop, 2.0 mW a register file 2.39% / 2.67%     2.42% / 2.69%
================================ ================= =================

Two own checks failed on it at first:

- The floorplan check stopped chain 12 after 457 flops. The chain continues
  through a clock inverter of the kit (``CKINVDCx16``) that repair had put
  on the data net, which the check did not follow. The check now follows
  those inverters too; all 41 chains trace to their ports, and the scan flush
  of the final netlist passed.
- Port timing of the views differed from flat timing by more than its 3 ps:

::

    FAIL FF fec inputs hold: 130 ports, worst slack 14.2 ps flat, largest
    difference +3.24 ps at fec_rx_data[4] (view 25.76, flat 22.52)
    FAIL FF egress inputs setup: 1 ports, worst slack 114.1 ps flat, largest
    difference -3.08 ps at egress_ready (view 111.03, flat 114.11)

The buffer of ``fec_rx_data[4]`` stood 60 um from its pin, and
``egress_ready`` had lost its buffer, so its net ran 79 um to two gates.
Global placement pulls each port buffer toward its loads: after it, 140
port buffers of the lane, FEC, egress and APB groups stood more than 10 um
from their pins, up to 120 um. The views carry a port's pin capacitance but
not such a wire, which loads the outside driver in flat timing, and the
largest differences came on the longest input nets. On the view, the hold
slack of ``fec_rx_data[4]`` was 3.24 ps better than flat, which a parent
would take as real.

Layout run 32
-------------

After global placement, each port's buffer or inverter is put at its pin,
inside the core, and kept from repair's removal and resizing
(``flow/global_place_post.tcl``). After placement every one of the 624 port
cells stands within 10 um of its pin, and so it does in the final layout. Hold
repair put a delay cell between the pin and the buffer on three FEC and three
lane inputs, each within 2.4 um of its pin.

================================ ================= =================
Figure                           Run 31            Run 32
================================ ================= =================
cells in the final netlist       91,219            92,909
setup at SS (flow, final)        +62.13 ps         +54.03 ps
setup at SS (flow, global route) +50.10 ps         +43.55 ps
hold at FF (flow, final)         +7.82 ps          +8.29 ps
global-route overflow            1                 1
routing markers after the eco    0                 0
utilization, final               57.8%             58.1%
SLVT share                       1.8%              2.7%
power on the workload            94.40 mW          94.97 mW
own drop, 2.0 mW a register file 2.42% / 2.69%     2.47% / 2.80%
port timing, view against flat   3.24 ps (failed)  0.61 ps
================================ ================= =================

Run 32 ends with 8 ps less setup slack and 1,690 more cells. Neither was
traced to its cause, since the final netlist of run 31 was not kept. The VSS
drop rose by 0.11 points, and its worst point stays at a leaf buffer of the
clock tree by the west edge.

Mutant 109
----------

Draw 109 of the mutant check takes the OMFI update of the overhead unit
(``omfi_next``) on every cycle but the frame's last. It differs from the RTL
only where the kept OMFI must follow the received values (the third counting
frame after reset, or the third frame after a jump) and ``fec_rx`` idles in
the cycle after the frame's last word: the kept OMFI then steps by one
instead of following. The run ``gmp`` jumps the OMFI several times but idles
at random 2% of cycles, so no gap fell there. It now idles one cycle ahead of
each such frame, and checks ``OMFI_ERROR_COUNT`` against the model before its
corrupted frame. On a copy of the RTL with the mutant, built without the RTL's
assertions as the check builds it, ``gmp`` fails for seeds 1 to 4 and from all
ones (34 errors with seed 1, the first being the table activation still
pending after the multiframe boundary), and on the RTL it passes for seeds 1
to 8. Its simulated time is unchanged. The release 1.2 run predates this
change, so its mutant figures still count 109 as a survivor.

Skew limit and the other survivors
----------------------------------

Draw 12 makes deskew bank 0's write arbiter a fixed priority. Round robin and
fixed priority share the worst wait of 9 cycles, so they differ only where the
round robin's last grant sets which lane waits. With bank 0's ten lanes in one
byte phase, one lane half a group off (written alone, so that each burst
starts at the first lane in the round robin), the latest lane first and the
earliest lane in bank 1, the mutant drops the alignment at 1,208 bits and the
RTL holds it. But the RTL also drops it at 1,208 bits in another arrangement,
and at 1,216 bits (the 9.5 groups stated before) in ``lanes`` with seed 3.
The documents now state 1,200 bits (214 ns), and ``lanes`` holds bank 0 in
the arrangement above at 1,200 bits: it passes on the RTL for seeds 1 to 3,
and so does the mutant, which thus survives within the stated skew.

Draws 107 and 108 were read against the RTL and found unable to change any
port. Draw 108 leaves the deskew read's position unchanged on a drop, but the
drop also sends the read side to idle, where no read starts and no data is
valid, and the only way out of idle reloads the position. Draw 107 removes the
elastic-buffer read's guard against a context flushed two cycles before; the
release that it lets through is guarded by the context's fill count, which
the flush has cleared, and no word of the context can complete before a new
Cm is in force a frame later. Neither argument was checked by an equivalence
run of the whole block; the earlier runs on small harnesses ended without a
proof. Draw 21 (an extra read of one elastic-buffer macro) was not studied
again.

Release 1.2
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 7d29b01. It rebuilt layout run 32 exactly (setup +54.03 ps at SS, hold
+8.29 ps at FF in the flow's report), the power run, the views (``rebuilt`` 7
of 7) and the whole sign-off with ``-j 4``. Continuous integration of the same
commit shared the machine for its first ten minutes, and testbench studies on
two cores at low priority for its first half hour.

::

    SIGNOFF OPEN dfr (not signed off): 28 passed; open: ir; not applicable:
    frozen, antenna, levels, faults, record
    figures: bench_frame_cycles=1020 synth_cells=79526 die_area_um2=32493
    core_area_um2=31674 cell_area_um2=15469 wire_length_um=6.5987e+05
    power_mw=94.975 period_ns=1 setup_slack_ns=0.061279 hold_slack_ns=0.008336
    timed_endpoints=96984 exceptions=18 excepted_endpoints=1694 max_delays_ns=3.5

    PASS  rtl          7 of 7 items passed, 4394 s
        note: not a full proof: 26 of 71766 compare points rest on 20000 random cycles

This time the check read the RTL once, as in its runs alone: its solver ran
first with a limit of 100, 5 minutes after the reading, then with 3,000, and
the random runs followed.

================== ========================================= =========================================
Check              Release 1.1 (run 30)                      Release 1.2 (run 32)
================== ========================================= =========================================
slack              36 of 36, +72.1 / +6.8 ps                 36 of 36, +61.3 / +8.3 ps
rtl                failed, 746 registers                     7 of 7, 26 of 71,766 points on random
ir (open, tool:)   6.90% VDD, 6.66% VSS                      6.97% VDD, 6.68% VSS
mutants            28 of 30, 17 of 20                        28 of 30, 17 of 20
bench              16 of 16, 54 s of runs                    16 of 16, 57 s of runs
every other check  passed                                    passed
================== ========================================= =========================================

In the release run, on layout run 32, every own check passed:

======================================= ===============================================
Check                                   Result
======================================= ===============================================
no shape on V7 or above                 none on V7, M8, V8, M9 or V9
grid share                              25.9% of M6 tracks, 27.1% of M7 tracks
SLVT share                              2.7% (2,530 of 92,909 cells)
outline                                 as at the floorplan, aspect 1.493
clock latency                           port registers within 7.3 ps of the mean at SS,
                                        6.3 ps at FF
static drop, 2.0 mW a register file     VDD 2.47% (15.5 mV), VSS 2.80% (17.6 mV)
scan flush                              41 chains, 23,332 flops, longest 582
unknowns after reset                    0 unknown samples of 12 control outputs
final netlist against the RTL           equivalent (exit 0), scan_en held at 0
port timing of the views                within 0.61 ps of flat timing at SS and FF
views check                             passed
======================================= ===============================================

Each failed on its bad input in the same run, and ``make signoff`` ended with
exit 0. ``runs/signoff.csv`` holds the figures of this run.

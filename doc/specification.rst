Gedrite-DFR specification
=========================

Gedrite-DFR is the receive deframer of one 400G line port. It takes the four
OTL4.4 lanes of an OTU4 from the SerDes gearbox, bit-deinterleaves them into 20
logical lanes, frames and deskews them, sends the aligned and descrambled OTU4
through the neighbouring RS(255,239) decoder, and demaps up to ``CONTEXTS``
lower-order tributaries (ODU2, ODU2e, ODUflex) from the corrected ODU4 by GMP.
ODU2 and ODUflex tributaries carry GFP-F, which the block delineates into
packets. ODU2e passes as constant bit rate data. Everything leaves on one
128-bit egress stream. The chip carries four copies, one per line port.

The block is one flat hardened level, ``dfr``, with top module ``dfr_top``, in
ASAP7 reduced to seven metal layers, at 1.0 GHz. What is seen at the ports and
registers is defined in the interface document, which this specification does
not repeat.

Rates and sizes
---------------

The OTU4 line rate is 111.81 Gbit/s. A 16-byte word per cycle needs 873.5 M
words per second, so the 1.0 GHz clock leaves 14.5% for gaps. Each logical lane
carries 5.59 Gbit/s, one 16-byte group every 22.9 ns. With the lanes valid 80%
of the time, 20 logical lanes bring exactly 128 bits per cycle, which is the
test condition for one word per cycle.

========================================= ==================================
Quantity                                  Value
========================================= ==================================
OTU4 frame                                4 x 4,080 bytes, 1,020 words
OTU4 row                                  255 words: 1 overhead, 237 full
                                          payload, 1 with 8 payload bytes and
                                          8 fixed stuff, 16 FEC
slot bytes per row, per frame             3,800, 15,200
GMP rounds per frame, per multiframe      190, 15,200
ODU2/ODUflex frame                        4 x 3,824 bytes, 956 words
ODU2/ODUflex row                          239 words, the first is overhead
deskew buffer                             12 groups x 20 lanes, 240 x 128 bits
elastic buffer                            384 words of 128 bits
egress FIFO                               16 words
========================================= ==================================

Data flow
---------

The units below follow the data. Each is one module in one file.

``lane_input``
  Registers the four 40-bit lane words and their valids at the west edge and
  splits each into five 8-bit logical-lane streams, each with its valid. The
  stream of receive position 5n + k is bits k, k+5, ..., k+35 of physical lane
  n, earliest bit first.

``lane_framer`` (20 instances)
  Keeps the last 15 bits of its stream and forms the 8 possible bytes. It hunts
  for F6 F6 F6 28 28 at all 8 bit offsets, counts lane frames of 16,320 bytes,
  and goes in frame and out of frame as the interface document says. In frame,
  it assembles 16-byte groups aligned to the FAS, numbers each group k (0 to
  1,019, the FAS group being 0) and captures the LLM. A finished group waits in
  a second 128-bit register for its bank, since 10 lanes share a bank write
  port and a group can wait up to 9 cycles.

``deskew_write``
  Receive positions 0 to 9 write bank 0 and positions 10 to 19 bank 1. Each bank
  takes one group per cycle, by round robin among the framers holding a finished
  group. The address is 12 x (position in bank) + (k mod 12). Since 1,020 = 85 x
  12, the ring slot of a group follows from its number alone.

``deskew_buffer``
  Four macros, two banks of 128 entries x 128 bits (a low and a high 64-bit
  half each). 120 entries of each bank are used.

``deskew_read``
  Keeps, for each logical lane, its receive position and the number of its last
  written group. It reads the OTU4 in group order: group g of the frame whose
  group 0 lies on lane s comes from lane L = (g + s) mod 20 and is that lane's
  group k = 51 x ((s - L) mod 20) + floor(g / 20). Once all lanes are in frame
  with distinct numbers, a 23-cycle sweep builds the table of lane numbers. At
  the next group 0 written by any lane, the reader walks the first 20 groups of
  that frame without reading, to learn the latest lane, and then starts at group
  0 with that lag, so that it reads one group per cycle with no gap afterwards.
  A group is overwritten 12 groups (240 cycles) after it was written, and its
  read must be issued at least 2 cycles before that write. The skew limit is
  derived at the test condition, with every physical lane valid four cycles in
  five. Every lane then finishes a group every 20 cycles, each write port
  repeats its order every 20 cycles, and the reader keeps the lag that it takes
  at the start. The walk ends 22 cycles after the start lane's write of group
  0, the first read follows 2 cycles later and the last read of the round 19
  cycles after that. Every lane is read last in one frame of 20, so its read
  trails the start lane's write of the same round by up to 43 cycles, and the
  start lane's write may come at most 240 - 2 - 43 = 195 cycles after that of
  any other lane. Where the latest lane is not the start lane, the walk waits
  for it at a later place, which leaves more room. A write follows the end of
  its group by 2 cycles and a wait of 0 to 9 cycles for the bank's write port,
  so the group ends of two lanes may lie at most 186 cycles apart. A skew of at most 8K
  bits moves the group ends by at most K valid cycles, which span at most K +
  ceil(K / 4) cycles, and the valid phases of two physical lanes can add one
  cycle more, so K may be 148. The block therefore absorbs 1,184 bits of skew
  (9.25 groups, 211 ns at the OTU4 rate) in every lane arrangement. An input
  with fewer valid cycles, spread as evenly, has more cycles per group for the
  same overheads, so the test condition is the worst case. The limit is
  reached with the latest lane starting the alignment and served last by its
  bank's write port, the earliest lane in the other bank with no wait, and the
  valid phases that part their group ends furthest. The run ``lanes`` holds
  that arrangement at 1,184 bits, and at 1,185 bits the same arrangement drops
  the alignment in the first round.
  A lane more than 11 groups ahead is an overrun. The rare write that lands just
  before its read is caught at the data stage: the word and those behind it are
  suppressed, and the alignment is dropped and counted, as it is when a lane
  leaves frame. A reader that waits for one group through 512 group writes also
  drops the alignment, so a stopped lane cannot hang it. The read side writes 28
  back into the sixth byte of group 0.

``otu4_descrambler``
  Removes the frame synchronous scrambler of ITU-T G.709, clause 11.2, 128 bits
  per cycle. The scrambler sequence of a whole frame is fixed, so the state at
  each word follows from the word number alone; the unit advances a 16-bit state
  by 128 bits each word and reloads it at word 0. The six FAS bytes pass
  unchanged.

``fec_port``
  The ``fec_tx`` output registers and the ``fec_rx`` input registers, placed at
  the north edge. Nothing else is in this unit.

``otu4_overhead``
  Counts the word number from ``fec_rx_sof``, marks overhead, fixed stuff and FEC
  bytes, takes JC1 to JC3 of rows 1 to 3 and the OMFI of row 4, and keeps the
  OMFI flywheel. It gives each word its first slot-byte index in the frame.

``slot_labeller``
  Holds the shadow and active slot tables and context types, makes the
  activation at the multiframe boundary, and labels each byte of the word with
  its context, its slot, and whether it belongs to the current or the next GMP
  round. It marks the contexts whose slots or type changed at an activation.

``gmp_decision``
  For every context, takes Cm from the JC bytes of its highest slot and checks
  the CRC-8. It keeps (j x Cm) mod 15,200 for the current round by adding Cm at
  each round, so no multiplier is needed. The level is held as level + Cm and
  level + 2 Cm, so that the up to two decisions of a word are compares of
  registers. At every frame start the level is loaded from the kept OMFI f of
  that frame as 190 x ((f x Cm) mod 80), since 15,200 = 190 x 80, so that the
  rounds follow the kept OMFI even after it jumps inside a multiframe. One
  engine shared by all contexts prepares these values by shift and add, 9 cycles
  per context, after the row 4 OMFI byte of the frame before. A frame restarted
  by an early ``fec_rx_sof`` keeps its OMFI and reloads the same level. Its
  output is one 16-bit data mask per context.

``payload_compactor`` (``CONTEXTS`` instances)
  Packs the bytes of its context's mask to the low end of a word, in order, with
  their count (0 to 16).

``tributary_accumulator`` (``CONTEXTS`` instances)
  Appends the packed bytes at the fill level in one cycle (the only one-cycle
  loop of the demapper) and hands a completed 16-byte word to the bank write
  queue.

``eb_write``
  Keeps each context's write position as a slot and an offset in that slot's
  granule, and walks the context's slots in order. It writes one word per bank
  per cycle, and commits each context's words to the read side in order.

``elastic_buffer``
  Six macros, three banks of 128 words of 128 bits. Word address a lies in bank
  a / 128. Slot s (1 to 80) owns the words from 5 (s - 1) for slots 1 to 64, and
  from 320 + 4 (s - 65) for slots 65 to 80.

``eb_read``
  Picks one context per cycle, by round robin, among those with a committed word
  and a free egress credit, and reads its next word. The read position walks the
  granules as the write position does.

``lo_framer``
  Time-shared over all contexts. Keeps each context's previous word, finds the
  ODU FAS at 16 byte offsets of the 32 bytes of the previous and present words,
  rotates the stream so that the frame starts at byte 0, counts 956 words a
  frame, and removes the overhead word of each 239-word row.

``gfp_delineator``
  Time-shared. Checks the cHEC at all 16 byte positions (with the last three bytes
  of the previous word), follows up to four core headers in one word, removes
  idle frames, descrambles the payload area and marks packet starts and ends.
  When a header of the word fails its cHEC, the hunt resumes in the same word
  at the lowest good header that starts after the failed header's first byte,
  and again after each later failure in the word. The descrambler history
  and the delivery check of the next packet count from the header found. A
  word can hold two failures in sync, and ``HEC_ERROR_COUNT`` then counts
  two.

``context_state``
  Holds each context's LO framer and GFP state and forwards it between
  back-to-back words of one context, so that a context can use every cycle.

``egress_packer``
  Builds the egress marks, drops words with no client byte, passes CBR words,
  and holds the 16-word egress FIFO with the output registers. ``egress_ready``
  enables the load of the output registers from the FIFO head in the same
  cycle, and the FIFO gives a credit back to ``eb_read``, one cycle later, for
  every word that leaves it.

``apb_bridge``, ``register_file``, ``status_counters``
  The APB slave in ``pclk`` with its half of the crossing, and the core half,
  the registers and the counters in ``clk``.

Demapping pipeline
------------------

Cycle n is the clock edge n after the ``fec_rx`` word is sampled at edge 1.

===== ============================================================================
Edge  Stage
===== ============================================================================
1     ``fec_rx`` input register
2     word number, overhead flags, slot-byte index, JC and OMFI capture; slot label
      of each byte (context, current or next round)
3     GMP data flags: one 16-bit mask per context
4     compaction of each context's bytes, with their count
5     append at the fill level and fill update (the elastic-buffer write)
6     a completed word enters the bank write queue
7 on  macro write after bank arbitration
===== ============================================================================

The requirement of at most 9 cycles from a word's return to the elastic-buffer
write is read as the append into the write accumulator, which belongs to the
buffer's write side and counts in its fill level. That is fixed at 5 cycles. A
byte of a one-slot context waits about 80 cycles for its 16-byte word to fill, so
no buffer of per-tributary words can bring every byte into a macro within 9
cycles. The macro write follows later, after bank arbitration, as the next
section describes. The README states this reading.

Elastic-buffer write
~~~~~~~~~~~~~~~~~~~~

Each accumulator is a ring of three 16-byte entries: the word being filled and
up to two completed words that wait in place. Only a context's oldest waiting
word asks for its bank, so each context's words are written, and committed, in
ring order without a reorder stage. A word whose last byte is appended at edge 5
is written to its macro, and committed, at edge 7 if its bank is free.

A context would overflow its ring if it completed a word while two others
still waited. Each bank grants one word per cycle, and serves the contexts
that ask for it in three classes, by round robin within a class:

1. two words waiting and a third completing at this edge, which overflows
   unless it is granted;
2. two words waiting, or one waiting and a second completing at this edge;
3. one word waiting.

The round robin moves on past the context granted, in every class. A context
that fills a word in nearly every cycle is in the second class whenever it
has a word waiting, so a context of a few slots no longer takes its bank from
it while it has slack.

The last word of a granule asks only once its context knows the slot that
follows. One search, shared by all contexts, finds the slot after the last
one that a context knows, for one context per cycle by round robin among
those that know fewer than L = (K + 6) / 4 slots ahead (rounded down, 3 at
K = 8). It answers three cycles after the pick, so every answer comes within
K + 2 cycles of the request. A context writes at most one word a cycle
through granules of at least four words. When it moves on to a new granule
and asks for the slot L ahead, it needs that slot 4L - 1 cycles later at the
soonest, which is not before the answer since K + 2 <= 4L - 1. A search
that waits behind the context's own earlier search is not covered by this
argument.

The search serves first the contexts that have a Cm in force (``cm_valid`` of
the GMP decision unit), by round robin among them, and the others only in a
cycle in which none of those asks. A context without a Cm in force writes no
word before the next multiframe starts, so it loses nothing by waiting. The
priority matters at a table activation, after which the contexts that it adds
or changes need up to (K - 1)(1 + L) searches in a row. With one round robin
among all contexts, a running context then received about one answer in K
cycles while it moved to a new granule every 4.5 cycles, ran out of known slots
and overflowed its ring, although its own slots did not change. That happened
with one context on slots K to 80 at Cm = 15,200 and one new context on each of
the slots 1 to K - 1, activated while the running context wrote in slots 65 to
80, at K = 8 and at K = 10. A context that is not flushed by an activation
keeps its Cm, so the activation's searches no longer compete with it.

With K = CONTEXTS, the wait of a word for its bank follows from the frame,
not from the arbitration. A context in a higher class goes first for as long
as it keeps completing words in the same bank, so a word of the third class
has no bound from the rules alone.

* In a window of T cycles up to T + 15K/16 words can complete, while a bank
  takes one write per cycle, so a bank never holds more than B = 15K/16 + 1
  words (rounded down).
* Each row ends with 17 words that hold no slot byte (16 FEC words and the
  overhead word of the next row), in which no word completes. In those 17
  cycles every search finishes within K + 2 cycles and the bank writes one
  word per cycle, so it is empty after max(B, K + 3) cycles. That is 11
  cycles at K = 8, and it fits in the 17 words for K up to 14.

A word that completes with the first payload word of a row can be passed over
until the FEC words of that row begin, 237 cycles later, and is then written
within 11 cycles. At CONTEXTS = 8 a word therefore waits at most 248 cycles,
and is committed at most 250 cycles after its last byte is appended. The
testbench derives the bound from its CONTEXTS as 237 + max(B, K + 3) + 2
and checks it in every run while ``egress_ready`` is held high, on every CBR
word and on every GFP word of a context that was never flushed, from the append
of its last byte (for a GFP word, from the append that completes the
elastic-buffer word holding its last byte) to its transfer on the egress. It adds 12 cycles for the
stages of the read side and 2 x K for two rounds of the read round robin. The derivation counts one ``fec_rx`` word
per cycle. For K above 14 a bank is not always empty by the end of the 17 words,
and no bound has been derived. A decoder that restarts frames early with
``fec_rx_sof`` removes the 17 words. Only the waiting context's own slots then
bound the wait, because no other context's bytes take them, to
80 x (B - 1 + 15 (K - 1) / 16) / n cycles for a context of n slots, which is
about 1,100 cycles for one slot at K = 8.

No proof shows that a ring never overflows for every slot table. An overflow
needs two contexts of the first class in one bank and one cycle, or a context
held back by a search. The RTL asserts that it never happens, and should it
happen, the context is flushed and counted as a drop. Under the earlier
arbitration (two classes, one slot known ahead) one context on 71 slots, one
on 8 and one on slot 52 overflowed (testbench run ``eb_overflow``, repeated at
the end of ``review``), as did 15 of 200 random tables with one context on 60
to 77 slots (``make eb-tables``). All 200 tables pass with the arbitration
above.

Constructed slot tables drive each of the two conditions as hard as the bank
arbitration and the search allow, with ``egress_ready`` held high. They are
run ``eb_tables`` with ``+table=1`` to ``+table=14``, and ``make
eb-constructed`` runs them all. Every context is CBR at Cm = 15,200 unless
stated otherwise.

Tables 1 to 8, 13 and 14 load the search. In each, an ODUflex GFP context on
73 slots (Cm = 15,200) writes close to one word a cycle, and in the four-word
granules of slots 65 to 80 it needs a new slot about every 4.4 cycles. In
tables 1 to 8 an activation leaves it unchanged and adds one-slot contexts on
slots 1 to 7, at a chosen word of its ring near the start of slots 65 to 80.
Table 1 is the table of finding DV1 (Design review). In tables 13 and 14 the
seven one-slot contexts are present from the start, on consecutive slots, so
that they change granules within a few cycles of one another every 400
cycles and ask for their next slots together. These two left the least time
between an answer and its use in a search over tables of this kind.

Tables 9 to 12 load one bank. Their fast contexts take interleaved slots, so
they pass through the banks together and complete words in the same cycles.
Tables 11 and 12 were found by a search over such tables for the most
contexts with two words waiting in one bank.

===== ================================================ =================================
Table Slot table                                       Closest approach
===== ================================================ =================================
1     7 contexts added, large context 0 at ring word   next slot known 4 cycles ahead
      292 (slot 66)
2     as 1, ring word 281 (slot 64)                    3 cycles ahead
3     as 1, ring word 304 (slot 69)                    5 cycles ahead
4     as 1, ring word 315 (slot 72)                    6 cycles ahead
5     as 1, ring word 326 (slot 75)                    3 cycles ahead
6     as 1, ring word 337 (slot 78)                    3 cycles ahead
7     6 contexts added on slots 1 to 6, ring word 315  8 cycles ahead
8     as 1 with the large context numbered 7           4 cycles ahead
9     8 contexts of 10 slots, slot s to context        8 words waiting in one bank
      (s - 1) mod 8
10    4 contexts of 18 slots on slots 1 to 72 by slot  4 contexts of the second class
      mod 4, 4 contexts of 2 slots on slots 73 to 80   in one bank, 3 with two waiting
11    searched, pattern 3 3 0 0 3 3 2 0 1 on slots 1   1 context of the first class in
      to 74, Cm 15,100 to 15,200                       14 cycles, 2 with two waiting
12    searched, slots and Cm (14,303 to 15,056) as     1 context of the first class in
      the testbench lists them                         21 cycles, 3 with two waiting
13    large context 0, one-slot contexts on slots 18   3 cycles ahead
      to 24
14    large context 4, one-slot contexts on slots 26   3 cycles ahead
      to 32
===== ================================================ =================================

All fourteen tables pass. The closest approach was measured by a monitor
bound into the write arbitration, in a build of the bench of its own. For
the search it is the least time from an answer to the cycle in which the last
word of the granule before it was ready to be written. No table put two
contexts into the first class in one bank and cycle, and no large context
ever waited for a slot. Without the priority for contexts with a Cm in
force, tables 1 to 4 and 8 overflowed the large context's ring at the
accumulator's assertion, with the activation at ring words 281 to 315 (slots
64 to 72), and the other tables passed.

These tables are evidence, not a proof for every slot table. No table
reached the first condition, which shows that it is hard to reach, not that
it cannot happen. For the second condition the argument above covers one
request from a context whose known slots are complete, and no bound has been
derived for requests from every context with a Cm in force at once. The 3
cycles of margin in tables 13 and 14 come from a search, not from a
derivation.

Table activation
~~~~~~~~~~~~~~~~

Every byte carries the activation count with which it was labelled. The flush of
a changed context takes effect at the stage where each of its words is, so a
word labelled under the old table never lands in a ring that has moved.

Egress path
-----------

The egress needs at most one word per cycle, since a word is sent only when the
elastic buffer gives one and no packet is shifted. The credit loop from
``eb_read`` through the macro read, the LO framer, GFP, the packer and the FIFO
is covered by 16 credits, one per free FIFO entry, so the read continues at one
word per cycle while the receiver is ready.

Memories
--------

All ten macros are the kit's two-port 128 x 64 register file behind the wrapper
``sram_2p_128x64``, both ports clocked by ``clk``. The read data appears 218 ps
after the clock and goes straight into a register. Every input has a 50 ps hold
requirement. The macro's Liberty view is typical only, so timing derates it by
10%, and every figure that rests on it is an estimate. A read and a write of one
address in one cycle never happen: a deskew group is read at least one group
after it is written, and an elastic-buffer word only after its commit. The
simulation model returns unknown data in that case.

Clocks and resets
-----------------

``clk`` clocks everything except the APB slave, which runs on ``pclk``. Each
domain has a ``reset_sync`` of three flops, and every flop has a synchronous
reset from it. An access crosses into ``clk`` by a four-phase level handshake.
The request level passes a ``sync_2ff``, and the held address and write data are
sampled only after it (a qualified crossing). The acknowledge level, with an
error flag, and the read data return the same way. Both halves leave reset with
their levels low. The core acts only on a request that it has seen low and then
high since its own reset ended, and answers a request that it saw high first
with an error. The bridge starts an access only when the returned acknowledge is
low. The core's reset state reaches the bridge through its own ``sync_2ff``.

Clock gates (``clock_gate``, with ``scan_en`` as test enable) gate every register
group with an enable: lane groups, accumulators, context state, slot table and
counters. Each gate's enable includes its domain's reset, so that a reset reaches
gated registers while traffic is idle.

Scan
----

Every flop is on a scan chain of at most 600 flops, the ``pclk`` flops on chains
of their own, so no chain mixes clocks and no lockup latch is needed. The scan
flops are swapped in after the floorplan and the chains stitched by location
after global placement.

The chains shift at 100 MHz, with ``clk`` and ``pclk`` both at 10 ns and
``scan_en`` high. The chip's test logic drives and samples the scan ports on
the same shift clock as the chain, with the budget below, counted from the
mean arrival of that clock at the block's flops. Each chain's ends are timed
against it in the shift mode at both corners, hold included, so that a chain's
first flop cannot take the new bit early.

============================ ============== ===========
Scan port                    Latest (max)   Earliest (min)
============================ ============== ===========
``scan_in`` settles after    3.0 ns         0 ns
``scan_out`` is sampled      3.0 ns before  0 ns after
                             the next edge  the edge
============================ ============== ===========

In the functional mode the chains carry no test data, and the scan ports are
bounded to 2 ns like asynchronous ports.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, sized for 48% utilization
of cells and macros at the floorplan. The lanes enter on the west edge, the FEC
port lies on the north edge (``fec_tx`` on the west half, ``fec_rx`` on the east
half), the egress on the east edge, and clocks, resets, APB and scan on the south
edge.

The lane framers lie along the west edge. The deskew macros stand in two columns
of two (67.2 um tall) east of them, back to back with a 2.2 um gap, with the
deskew read, descrambler and ``fec_tx`` registers beyond. The ``fec_rx``
registers, overhead, labeller and GMP lie in the north-east, the compactors and
accumulators below them at a lower placement density, and the elastic-buffer
macros in three columns of two towards the east edge, with the egress at that
edge and the elastic-buffer read, LO framer, GFP and context state along the
south. The macros stand upright, since their pins are all on one 33.6 um edge
on M4, and each column faces the logic that it serves: deskew bank 0 west to
the lane framers, deskew bank 1 east to the read side, elastic-buffer banks 0
and 1 east and bank 2 west. Banks 1 and 2 face each other across one channel of
18.9 um that holds the logic of both, and bank 0 has a channel of 13.2 um of its
own. Every pin edge stands midway between two of the core grid's M5 pairs, whose
via stacks would otherwise block access to the M4 pins.

Each port of the lane, FEC, egress and APB groups has its buffer at its pin,
placed there after global placement and left in place by repair. The load that
a port presents outside is then one cell's input and a short wire, as its
timing view gives it.

The outline is frozen at RTL freeze (die 220.225 x 147.544 um, core 1.08 um
inside it) and given to the flow as numbers, so that no change of the netlist
can move it.

Power grid
----------

M1 and M2 follow the rows. M4 and M5 straps reach the cells and the macros' M4
supply pins, the M5 straps over each macro at twice the width and four times the
density of the core's. M6 horizontal and M7 vertical straps carry the current
from the bumps, each under 30% of its layer's tracks. The bumps lie on a 50 um
grid with the rails alternating by column, VDD columns 100 um apart and VSS
columns halfway between.

Every M6 and M7 strap is 0.544 um wide, the widest in the deck's width table
(the M6 and M7 maximum is 640 nm). A signal wire must keep 0.072 um from a shape
wider than 0.033 um (the layers' spacing table), so a strap closes every track
whose wire would come within 0.072 um of it: 11 tracks of 0.064 um when the
strap is centred on a track, 12 when it is centred between two. The M6 straps
and the M7 straps between the bundles are therefore centred on tracks. The M6
straps alternate between the rails every 38 tracks (2.432 um), and the M5 pairs
stand every 2.7 um. Each bump column carries a bundle of nine M7 straps of its
rail, 1.088 um apart and centred on the column, 9.2 um wide in all, on which the
bump's pad lands, so that a pad touches one rail only. Between the bundles the
M7 straps alternate about every 3.75 um. The grid takes 28.6% of the M6 tracks
and 28.7% of the M7 tracks.
Static drop is at most 3% per rail at SS, 0.63 V, 100 C, with 2.0 mW for each
macro.

The strap pitches follow from the drop. The block draws about 39 mW at SS with
the macros at 2.0 mW (the sign-off's power of the cells on the workload), so
each of the nine VDD bumps carries about 7 mA and each of the six VSS bumps
about 10 mA. The VSS columns lie 60 um from the west and east edges, and the
top bump row 37 um below the north edge, so the current of those bands travels
furthest. With seven straps a bundle, M6 every 2.7 um and M5 every 5.4 um the
drop reached 3.10% on VSS at the east edge (layout run 25) and 3.28% beside the
north end of the deskew columns once the columns had moved (run 27). Nine-strap
bundles carry the north band up from the top row, and the denser M6 and M5
carry the edge bands sideways and reach the cells between the straps. The runs
record gives the drop maps before and after.

Reduced stack
-------------

The product's stack ends at M7. A build-time script derives the kit from the
installed ASAP7 by removing V7, M8, V8 and M9 from the technology LEF, the
extraction rules, the router's layer resistances and the layer map, with the
vias, via rules and layer connections that name them. The pad layer is removed
from the technology LEF as well, because the extractor stopped with signal 11
while the pad layer stood above M7 as a routing layer with no extraction rules.
Nothing else changes, and V9 stays, unreachable. Signals route on M2 to M7 and
the grid uses M1 to M7.

RTL freeze
----------

The RTL is frozen at commit 5cb8573, the RTL of layout run 25 and of its whole
sign-off. The floorplan is frozen with it: die 220.22 x 147.54 um (32,493 um2),
core 31,674 um2, 90,413 cells in the final netlist. After the freeze, a change
to the RTL needs a reason from a report, a review or a failing test, named in
its commit. Four have followed: the elastic-buffer write arbitration (commit
d104c2d, DR24), four registered arrays declared packed (3648859, DR26), the
slot search's priority for contexts with a Cm in force (3871fff, DV1) and the
GMP decision unit's assertions waiting for the first reset (9e73d67).


Ten-context level
-----------------

The level ``dfr10`` serves a line port of a 10x10G muxponder, which maps ten
ODU2 of eight slots each into all 80 slots. Its top ``dfr10_top`` holds
``dfr_top`` as ``u_dfr`` with ``CONTEXTS`` = 10 and ``SCAN_CHAINS`` = 45, set
by the level's build, so the RTL's defaults stay those of ``dfr``. Ports,
clocks, modes, constraints, port budgets, memories and the carving of the
elastic buffer by slot are the same. What follows from K = 10:

============================================ ============================== ==============================
Quantity                                     ``dfr`` (K = 8)                ``dfr10`` (K = 10)
============================================ ============================== ==============================
slots a context knows ahead, L               3                              4
words a bank can hold, B                     8                              10
bank empty after                             11 cycles                      13 cycles
word's wait for its bank write, at most      248 cycles                     250 cycles
append to commit, at most                    250 cycles                     252 cycles
flops, scan chains                           23,472 on 41 chains            25,959 on 45 chains
cells after synthesis                        82,923                         94,380
============================================ ============================== ==============================

The search's answer still comes in time (K + 2 = 12 <= 4L - 1 = 15), and every
bank is empty within the 17 words of a row that hold no slot byte.

The outline follows the rule of ``dfr``: 1.5 times as wide as tall, with the
cells and macros of the first synthesis at 48% of the core. It is frozen at a
die of 232.627 x 155.812 um (36,246 um2) since the first routed layout held
timing, and the outline check holds the final layout to it. The floorplan
keeps the data flow of ``dfr`` and is computed from the core and the macros,
not copied: lanes on the west edge, the FEC port on the north edge
(``fec_tx`` west of ``fec_rx``), the egress on the east edge, clocks, resets,
APB and scan on the south edge, the deskew columns west of centre and the
elastic-buffer columns in the east facing their logic. The accumulator band
holds ten accumulators, the block's densest wiring.

The power grid keeps the 50 um bump pitch, the alternation of the rails by
column and the nine-strap bundles. The bump offset of (16.3, 27.9) um centres
the rows on the die. The side bands beyond the outer VSS columns are 66 um
wide, where VDD has 16 um, so the M6 straps stand every 37 tracks (2.368 um)
and three in five are VSS. The grid takes 29.6% of the M6 tracks and 28.0% of
the M7 tracks.

Gedrite-DFR interface
=====================

This document gives everything that is seen at the ports of ``dfr_top`` and in
its registers, at the level of detail that a testbench needs. The internal
structure is in the specification. Byte 0 of every 128-bit bus is the first byte
in transmission order and sits in bits 127 to 120, byte 15 in bits 7 to 0. The
first bit of a byte in transmission order is its most significant bit, as in
ITU-T G.709, clause 15.1 (bit and byte transmission order).

Ports
-----

========================= ====== ======= =====================================================
Port                      Dir    Clock   Function
========================= ====== ======= =====================================================
``clk``                   in             core clock, 1.0 GHz
``rst_n``                 in     async   core reset, active low
``pclk``                  in             APB clock, 100 MHz, asynchronous to ``clk``
``presetn``               in     async   APB reset, active low
``lane_data[159:0]``      in     clk     physical lane n in bits 40n+39 to 40n
``lane_valid[3:0]``       in     clk     physical lane n carries 40 new bits
``fec_tx_data[127:0]``    out    clk     aligned, descrambled OTU4 word to the decoder
``fec_tx_valid``          out    clk     ``fec_tx_data`` holds a word
``fec_tx_sof``            out    clk     the word is word 0 of an OTU4 frame
``fec_rx_data[127:0]``    in     clk     corrected OTU4 word from the decoder
``fec_rx_valid``          in     clk     ``fec_rx_data`` holds a word
``fec_rx_sof``            in     clk     the word is word 0 of an OTU4 frame
``egress_data[127:0]``    out    clk     egress word
``egress_valid``          out    clk     a word is transferred in this cycle
``egress_ready``          in     clk     the receiver takes the word shown in this cycle
``egress_context[4:0]``   out    clk     context (tributary) of the word
``egress_sop``            out    clk     a packet starts in this word
``egress_first[3:0]``     out    clk     byte index of the first byte of that packet
``egress_eop``            out    clk     a packet ends in this word
``egress_last[3:0]``      out    clk     byte index of the last byte of that packet
``egress_error``          out    clk     the packet ending here is cut short, or a CBR gap
``egress_cbr``            out    clk     the word is constant bit rate data (ODU2e)
``apb_paddr[11:0]``       in     pclk    APB address
``apb_psel``              in     pclk    APB select
``apb_penable``           in     pclk    APB enable
``apb_pwrite``            in     pclk    APB write
``apb_pwdata[31:0]``      in     pclk    APB write data
``apb_prdata[31:0]``      out    pclk    APB read data
``apb_pready``            out    pclk    APB ready
``apb_pslverr``           out    pclk    APB error
``scan_en``               in             scan shift enable, low in functional mode
``scan_in[N-1:0]``        in             scan chain inputs
``scan_out[N-1:0]``       out            scan chain outputs
========================= ====== ======= =====================================================

``N`` is the parameter ``SCAN_CHAINS``. In the RTL the scan inputs are not read
and the scan outputs are low. ``CONTEXTS`` sets the number of tributary
contexts (8 to 20). Contexts are numbered from 0. Every input with a budget is
sampled by a register at the block edge, and every output with a budget comes
from a register.

Lane input
----------

Each of the four physical lanes carries five logical lanes of OTL4.4, bit
interleaved (ITU-T G.709, Annex C). When ``lane_valid[n]`` is high,
``lane_data[40n+39:40n]`` holds 40 new bits of physical lane n, and bit 40n is
the earliest. Bits k, k+5, ..., k+35 of the word (k = 0 to 4) belong to one
logical lane, so each valid word brings 8 bits of each of five logical lanes.
Which logical lane rides on which physical lane, and in which bit position, is
free, and so is the skew between logical lanes up to the limit below.

The OTU4 frame has 4 rows of 4,080 bytes, 1,020 groups of 16 bytes. Group g of
the OTU4 frame with lane frame count f goes to logical lane (g + f) mod 20, so
each logical lane carries 51 groups of every frame and the lane that carries
group 0 advances by one every frame (ITU-T G.709, Annex C, lane rotation). Group
0 starts with the frame alignment signal OA1 OA1 OA1 OA2 OA2 OA2 (F6 F6 F6 28 28
28 hexadecimal), except that its sixth byte carries the logical lane marker
(LLM), which is f mod 240. The logical lane number of a lane is LLM mod 20. Each
logical lane therefore sees the frame alignment signal once every 1,020 of its
own groups (16,320 bytes). All of the frame except the six FAS bytes of group 0
is scrambled, as the next section says, before the LLM is written.

A logical lane is in frame once it has shown the pattern F6 F6 F6 28 28 at one
bit offset in two consecutive lane frames exactly 16,320 bytes apart, and out of
frame after five consecutive lane frames without it. Lane n's logical lane
number is taken from the LLM byte when the lane goes in frame.

The block aligns the 20 logical lanes once every lane is in frame with 20
different lane numbers. It absorbs 211 ns of skew between logical lanes at the
OTU4 rate (1,184 bits, 9.25 groups), above the required 180 ns, in every lane
arrangement. Skew beyond that, a lane leaving frame, or two lanes with one
lane number, stop the aligned stream, count in ``DESKEW_ERROR_COUNT`` and start a
new alignment.

FEC port
--------

``fec_tx`` carries the aligned OTU4 stream, one 16-byte word per cycle with
``fec_tx_valid``, at most 1,020 cycles per frame when the lanes deliver 128 bits
per cycle on average (80% valid). The words are descrambled: the frame
synchronous scrambler of ITU-T G.709, clause 11.2 (generator 1 + x + x^3 + x^12 +
x^16, set to all ones at the first bit of the byte after the FAS) is removed, and
the sixth FAS byte is restored to 28. ``fec_tx_sof`` marks word 0 of each frame.
Word w of a frame holds bytes 16w to 16w+15 of the frame in row order. Columns
3,825 to 4,080 (the FEC redundancy) are descrambled like the rest of the frame
and otherwise passed unchanged.

The decoder returns corrected words on ``fec_rx`` in the same format, with any
fixed latency and with gaps (``fec_rx_valid`` low) anywhere. The frame position
on the receive side comes from ``fec_rx_sof`` alone. A word with ``fec_rx_sof``
always restarts the count at word 0. A frame cut short in this way, before its
1,020th word, does not count in ``FRAME_COUNT`` and its JC and OMFI bytes are not
used, but the slot bytes that arrived before the cut are demapped as usual.

Demapping
---------

The OTU4 overhead, ODU4 overhead and OPU4 overhead occupy columns 1 to 16 (word
0 of each row, words 0, 255, 510 and 765). Columns 3,817 to 3,824 are fixed
stuff, and columns 3,825 to 4,080 are FEC. The remaining 3,800 bytes of each row
are tributary slot bytes. Byte k of a frame's slot bytes (k = 0 to 15,199,
counted in row order) belongs to tributary slot (k mod 80) + 1 and to GMP round
floor(k / 80) of the frame (ITU-T G.709, clause 19, 80 tributary slots of 1.25
Gbit/s). Even rows therefore start at slot 41, and a 16-byte word can hold the
end of one round and the start of the next.

The OPU4 multiframe indicator (OMFI, row 4, column 16) counts 0 to 79. The block
keeps its own OMFI, one more than the last frame's, and uses it for the whole
frame, since the OMFI byte arrives after the bytes that it governs. The kept OMFI
follows the received OMFI only when three received values in consecutive full
frames count up (v, v + 1, v + 2) and each disagrees with the kept value. The
next frame then takes v + 3. Frames cut short are skipped.
A single corrupted OMFI therefore changes nothing and counts in
``OMFI_ERROR_COUNT``. From reset the first three consecutive, counting received
values set the kept OMFI. The kept OMFI steps only at the end of a full frame,
so the frame that follows a frame cut short takes the same OMFI, and its GMP
rounds start again from the first round of that OMFI. A received OMFI that went on counting
across the cut disagrees with the kept value in the next three frames, which
count in ``OMFI_ERROR_COUNT``, and the kept OMFI then follows it.

A context is a set of slots from the active slot table. Its GMP round j of the
multiframe is j = 190 x OMFI + (round in frame) + 1, from 1 to 15,200, and the
round carries data when (j x Cm) mod 15,200 < Cm, stuff otherwise (ITU-T G.709,
Annex D, with Pm,server = 15,200 and a GMP word of one byte per slot). A data
round gives one client byte from each of the context's slots, in slot order.

Cm comes from the justification control bytes of the context's highest slot s,
in the frame whose OMFI is s - 1 (the last slot of the ODTU4.ts carries its
justification overhead): JC1 (row 1, column 16) carries Cm bits 13 to 6,
JC2 (row 2, column 16) Cm bits 5 to 0 followed by the II and DI bits, and JC3
(row 3, column 16) is the CRC-8 of JC1 and JC2 with generator x^8 + x^3 + x^2 + 1
and a zero start (ITU-T G.709, Annex D). II and DI, and JC4 to JC6 in column 15,
are not used. A Cm received in one multiframe is in force for the next. A JC3
mismatch keeps the previous Cm and counts in ``JC_ERROR_COUNT``. A context has no
client bytes until it has received a good Cm. Cm of 0 is a valid value and gives
no client bytes.

A byte of a context enters the elastic buffer (its write accumulator) at the
fifth rising edge of ``clk``, counting the edge that samples the ``fec_rx`` word
that carries it as the first, so 5 cycles after the word is presented. The specification
gives the bound on the later macro write.

Slot table and contexts
-----------------------

Software writes the shadow slot table and the shadow context types, then writes
``TABLE_CONTROL``. At the next multiframe boundary (the first word of the frame
whose kept OMFI is 0), the shadow table and types become active and the
activation count toggles. A context whose slot set or type changed is flushed:
its stored words, its Cm, its LO frame and GFP state and its open packet are
dropped, and it starts again as from reset. Every other context carries on
without losing a byte. A write to the shadow in the cycle in which the copy is
made (in the ``clk`` domain) reaches the shadow only and waits for the next
activation. A second ``TABLE_CONTROL`` write while one is pending does nothing
more.

Each slot owns a fixed part (granule) of the elastic buffer: slots 1 to 64 five
words each, slots 65 to 80 four words each, 384 words in all. A context's ring
is made of its slots' granules, five words for each of its slots in 1 to 64 and
four for each in 65 to 80, so an ODU2 on eight slots holds 32 to 40 words: 40
with all its slots in 1 to 64, 32 with all of them in 65 to 80.
When a context's ring is full and another word completes, the context is
flushed as above and ``DROP_COUNT`` of the context counts once.

LO framer and GFP
-----------------

A context of type GFP carries an ODU2 or an ODUflex, a frame of 4 rows of 3,824
bytes, whose frame alignment signal F6 F6 F6 28 28 28 starts the frame. The block
searches every byte position of the context's byte stream. After one FAS it
expects the next exactly 15,296 bytes later at the same position; finding it
puts the context in frame. While a candidate waits for its confirmation, no
other FAS is taken. Five consecutive missing FAS take it out of frame.
While in frame, columns 1 to 16 of each row are removed and the remaining 3,808
bytes of every row (the OPU payload, columns 17 to 3,824) form a continuous GFP
stream (ITU-T G.709, clause 17.4, GFP mapping into OPUk).

GFP-F delineation follows ITU-T G.7041, clause 6 (core header, core header
error check, frame delineation, payload area scrambling). The core header is
the 16-bit payload length indicator (PLI) and its cHEC (CRC-16, generator x^16 +
x^12 + x^5 + 1, zero start), and the four bytes are transmitted exclusive-ORed
with B6 AB 31 E0. In the hunt state every byte position is tried. A correct
cHEC moves the context to presync, and a correct header at the next expected
position (4 + PLI bytes later) moves it to sync (DELTA = 1). In sync a header
with a wrong cHEC returns the context to hunt and counts in
``HEC_ERROR_COUNT``. Loss of the LO frame returns GFP to hunt. Single-error
correction of the core header is not done.
The payload area is descrambled with the self-synchronous x^43 + 1 descrambler,
which runs over payload area bits only and holds its state across core headers.

Frames with PLI 0 (idle frames) are removed. Frames with PLI 1 to 15 are removed
without a count. Every other frame in sync leaves the egress as a packet of PLI
bytes: the payload area, descrambled, with its type header and, when present,
its payload FCS (the packet processor checks both). The frame whose header took
the context from presync to sync is the first that can be delivered. Because the
descrambler is self-synchronous, a frame is delivered only once at least 43 bits
of payload area have passed through it since the context entered presync, so
that its history is right. Otherwise the frame is removed without a count. In
hunt the descrambler is not fed.

A context of type CBR carries an ODU2e. Its bytes leave the egress as they were
demapped, 16 bytes a word, with ``egress_cbr`` high and no framing. No byte is
removed: the ODU2e overhead, its frame alignment signal included, leaves with
the payload, whatever the LO framer's state, so that the client mapper finds
the frame itself and the rate that Cm describes is the rate delivered.

Egress
------

A word is transferred at the end of every cycle in which ``egress_valid`` and
``egress_ready`` are both high. Once ``egress_valid`` is high, it and every other
egress output hold their values until the word is transferred. ``egress_valid``
never depends on ``egress_ready`` in the same cycle, and the receiver may hold
``egress_ready`` high or low in any cycle. ``egress_ready`` is the one input
with a budget that does not go straight into a register: it decides at the same
edge whether the output registers load the next word, through a short path of
gates that the port's budget of 450 ps covers.

A word carries bytes of one context. For a GFP context, the bytes of a word keep
the positions that they have in the context's GFP stream, and no packet is
shifted. A word can hold the end of one packet and the start of the next: with
``egress_eop`` the packet ends at byte ``egress_last``, and with ``egress_sop``
a packet starts at byte ``egress_first``. When both are set and ``egress_first``
is greater than ``egress_last``, the word ends one packet and starts the next;
when ``egress_first`` is 0 and ``egress_last`` is 15, the word holds a whole
16-byte packet. With neither mark, all 16 bytes belong to the open packet. Bytes
outside a packet are not valid. Apart from the closing word of a packet cut
short, words that hold no packet byte are not sent.

A packet cut short (its context flushed, or the LO frame lost, in mid-packet)
ends with a word of its own that holds no packet byte, with ``egress_eop``,
``egress_error`` and ``egress_last`` 15, and its bytes are not meaningful. For a
CBR context ``egress_error`` marks the first word after a flush, since bytes
were lost before it. On a CBR word ``egress_sop`` and ``egress_eop`` are low,
and ``egress_first`` and ``egress_last`` have no meaning. ``egress_context`` is
the context number. ``egress_sop``, ``egress_eop`` and ``egress_error`` are low whenever
``egress_valid`` is low.

The egress absorbs the full rate of the elastic buffer. With ``egress_ready``
held high, a ring is not expected to overflow: the write arbitration serves
first a context that would otherwise complete a third word with two waiting
(Gedrite-DFR specification, Elastic-buffer write). No proof covers every slot
table, and an overflow, should one happen, flushes the context and counts a
drop.

APB
---

The slave follows the AMBA APB protocol (version 2.0, with ``pready`` and
``pslverr``). Every access waits at least 4 ``pclk`` cycles of its access
phase with ``apb_pready`` low while it crosses into the core. Addresses are
byte addresses of 32-bit registers, ``apb_paddr[1:0]`` are ignored, unused addresses read 0 and ignore
writes, without an error. A write of a read-only register does nothing.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk`` alone (``rst_n`` low) clears the datapath, the slot table,
the context types and every counter, and the core ignores the lanes and
``fec_rx``, keeps ``fec_tx_valid`` and ``egress_valid`` low, and serves no APB
access. An access that meets a core reset (the core in reset at any time between
its setup phase and its ``apb_pready``, or not yet seen by the slave to have left
reset) ends with ``apb_pslverr`` set, unless the core served it in full after
its reset had ended, in which case the access ends normally. A short core reset
(a few ``clk`` cycles) can fall between two ``pclk`` edges and go unseen by the
slave, so either outcome can follow it. A write ended with ``apb_pslverr`` may
or may not have taken effect, and a read so ended returns 0. An access that
the core completed before its reset returns its correct result (the core's
returned data and response are not cleared by its reset), or ends with
``apb_pslverr`` where the slave sees the reset first. A core reset repeats no
access and invents none, and no read returns another access's data. The slave sees the core
leave reset at most 8 ``pclk`` cycles after ``rst_n`` rises. A core reset ends
no open packet on the egress. The receiver drops a packet that is open when the
block is reset.

A reset of ``pclk`` alone (``presetn`` low) clears only the APB slave and its half
of the crossing. ``apb_pready`` stays low while it lasts. The core keeps
running, and a write that had already reached the core may take effect. An
access whose setup phase falls in the reset is served after the reset ends. The
slave keeps no memory across its reset, so an access that was under way when the
reset began, and that the master still presents after it, is served again in
full. A write that had already reached the core then takes effect twice, which
is seen only for ``TABLE_CONTROL`` (the activation count). No read returns
another access's data.

Registers
~~~~~~~~~

Counters are 32 bits wide, wrap, and are cleared only by a core reset. Each
count event increments by one. c stands for the context number (0 to
CONTEXTS - 1) and s for the slot number minus 1 (0 to 79). Addresses of contexts
at or above CONTEXTS read 0.

================ ================== ====== ===============================================
Address          Name               Access Content
================ ================== ====== ===============================================
0x000            ID                 RO     bits 31 to 8: 0x444652; bits 7 to 0: CONTEXTS
0x004            STATUS             RO     bits 19 to 0: logical lane in frame, by receive
                                           position; bit 20: lanes aligned; bit 21:
                                           ``fec_rx`` frame count running (a full frame
                                           seen since the last short one); bit 22: OMFI
                                           kept value set; bit 23: activation pending
0x008            TABLE_CONTROL      RW     write 1 to bit 0: activate the shadow table at
                                           the next multiframe boundary; read: bit 0
                                           activation pending, bit 8 activation count
                                           (toggles at each activation)
0x100 + 4s       SLOT[s]            RW     shadow slot table entry of slot s + 1: bit 7
                                           assigned, bits 4 to 0 context. A slot assigned
                                           to a context at or above CONTEXTS carries no
                                           client bytes
0x300 + 4c       CONTEXT_TYPE[c]    RW     shadow type: bit 0 = 1 CBR (ODU2e), 0 GFP-F
                                           (ODU2 or ODUflex)
0x380 + 4c       CONTEXT_STATUS[c]  RO     bits 13 to 0: Cm in force; bit 16: Cm valid;
                                           bit 17: LO frame in frame; bit 18: GFP in sync
0x400 + 4c       CONTEXT_FILL[c]    RO     bits 8 to 0: words stored in the ring
0x500 + 4c       PACKET_COUNT[c]    RO     packets whose last word was transferred on the
                                           egress (with or without error)
0x580 + 4c       JC_ERROR_COUNT[c]  RO     JC CRC-8 mismatches
0x600 + 4c       HEC_ERROR_COUNT[c] RO     cHEC mismatches in sync
0x680 + 4c       DROP_COUNT[c]      RO     flushes because the ring was full
0x700            LANE_LOSS_COUNT    RO     a logical lane went out of frame
0x704            FRAME_COUNT        RO     full OTU4 frames received on ``fec_rx``
0x708            OMFI_ERROR_COUNT   RO     frames whose received OMFI differed from the
                                           kept value (none before the kept OMFI is set)
0x70C            DESKEW_ERROR_COUNT RO     alignments lost (none while no alignment
                                           exists)
================ ================== ====== ===============================================

The ODU2e client mapper's clock recovery reads ``CONTEXT_STATUS`` (Cm) and
``CONTEXT_FILL`` of its context once per multiframe (about 93 us), which the APB
serves many times over.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
APB write to the shadow table in the cycle of   the copy takes the shadow as it was; the
an activation                                   write waits for the next activation
TABLE_CONTROL written while pending             no further effect
read of a counter in the cycle it counts        returns the value before or after the count;
                                                the count is never lost
several contexts complete a word for one bank   one write per bank per cycle; the order
                                                between contexts is free; each context's
                                                words reach the read side in order
contexts contend for the elastic-buffer read    round robin among contexts with a stored word,
                                                one read per cycle
an access caught by a core reset                ``apb_pslverr``, as above
=============================================== ==============================================

Scan
----

``scan_en`` high shifts every chain by one bit per clock edge, with both clocks
at 10 ns. Each chain holds flops of one clock only and at most 600 flops. The
chains are stitched after placement, so ``scan_in`` and ``scan_out`` connect in
the netlist only. ``scan_en`` also opens every clock gate.

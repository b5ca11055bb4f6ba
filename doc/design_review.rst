Design review
=============

The implementation plan was reviewed against the requirements before design
work began, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below names its failing case,
its severity, the fix taken (or the reason for none) and the testbench run or
flow run that covers it. Runs are the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR1
     - With a two-entry skid buffer as the only egress storage, the credit loop
       of 6 to 8 cycles lets at most 0.25 to 0.33 words per cycle leave, against
       0.78 needed by ten ODU2 at line rate, and every ring overflows within the
       first OTU4 frame.
     - serious
     - 16-word egress FIFO, one read credit for each free entry.
     - ``workload`` (no overflow, ``frame_cycles`` at most 1,020),
       ``backpressure``
   * - DR2
     - Starting every packet at byte 0 needs 1.016 egress words per cycle for
       back-to-back 65-byte frames on an 80-slot ODUflex.
     - serious
     - An egress word can carry the end of one packet and the start of the
       next, so no packet is shifted.
     - ``short_frames``
   * - DR3
     - Contiguous buffer regions in context order move every later context's
       buffer when one context is resized (context 2 from 8 to 16 slots moves
       contexts 3 to 8 by 38 words).
     - serious
     - Each slot owns a fixed granule (64 of 5 words, 16 of 4); a context's ring
       runs through its slots' granules; an activation flushes only changed
       contexts; words in flight carry the activation count.
     - ``resize``
   * - DR4
     - Taking the macro write as the elastic-buffer write, four contexts of one
       bank completing in one word are written in cycles 7 to 10, and 20
       contexts of 4 slots reach cycle 13.
     - serious
     - No fix is possible for every byte, since a byte of a one-slot context
       waits about 80 cycles for its word to fill. The elastic-buffer write is
       read as the append into the write accumulator, fixed at 5 cycles. The
       later macro write is bounded at 248 cycles of wait (specification,
       Elastic-buffer write), which the testbench checks end to end.
     - RTL assertions in every run (the append edge, and no context completing
       a third word while two wait); the append-to-egress bound, derived from
       CONTEXTS, in every run while ``egress_ready`` is held high; ``ring_order``
   * - DR5
     - A toggle handshake loses step when one domain is reset alone: the core
       repeats the last access, an access started during the core's reset runs
       after it, and later reads return the previous read's data.
     - serious
     - Four-phase level handshake, both halves leaving reset low; the core acts
       only on a request seen low then high since its reset; the bridge starts
       only with the acknowledge low; the core's reset state is synchronised
       into ``pclk``; interrupted accesses end with ``apb_pslverr``.
     - ``core_reset``, ``apb_reset``
   * - DR6
     - With traffic idle, a reset leaves the slot table, counters and context
       state unchanged, because their clock gates stay closed.
     - serious
     - Each clock gate's enable includes its domain's reset.
     - ``core_reset`` (idle reset, then read-back)
   * - DR7
     - Four upright deskew macros stack to 134.4 um in a core about 127 um
       tall, and six elastic-buffer macros to 201.6 um.
     - serious
     - Deskew macros in two columns of two, elastic-buffer macros in three
       columns of two, each pin edge facing its logic.
     - floorplan and the placement check
   * - DR8
     - An M7 strap pattern whose period divides 50 um puts the VSS bump 50 um
       from a VDD bump on a VDD strap.
     - serious
     - Rails alternate by bump column, 100 um apart per rail; each bump column
       carries a bundle of seven M7 straps of its rail, with alternating straps
       between the bundles (the first fix, straps every 20 um with VSS offset by
       10 um, put the right rail under each bump but left the drop near each
       bump over 3%).
     - static drop run with the bump sites as sources; grid share script
   * - DR9
     - An ODU2 on slots 1 to 4 and 77 to 80 with Cm = 14,650 gets data of one
       GMP round and stuff of the next in one word (row 2, columns 609 to 624,
       OMFI 0), 540 times per multiframe.
     - serious
     - The labeller follows the row parity, and the GMP stage makes up to two
       decisions per word.
     - ``two_rounds``
   * - DR10
     - The OMFI arrives in row 4, after the JC bytes and payload of rows 1 to 3
       that it governs; one uncorrectable codeword could hand one tributary's
       JC bytes to another.
     - medium
     - A kept OMFI that follows the received value only after three
       consecutive counting frames that disagree with it.
     - ``gmp`` (one corrupted OMFI)
   * - DR11
     - A ring that crosses a bank boundary can have word k+1 written before
       word k, so a write counter announces a word not yet stored (five 4-slot,
       one 24-slot, three 8-slot and one 12-slot contexts).
     - medium
     - Each context's words are committed to the read side in order.
     - ``ring_order`` (12 frames after data starts)
   * - DR12
     - Idle frames are 4 bytes, so a word can hold four core headers, and
       forbidding back-to-back words of one context caps it at 0.5 words per
       cycle.
     - medium
     - The context state forwards between back-to-back words, and the
       delineator follows up to four headers in a word.
     - ``gfp_hunt`` (idle-filled 80-slot ODUflex)
   * - DR13
     - The size left out the lane framers' second group register (2,560 flops)
       and the macros' hold buffers.
     - minor
     - Both are counted in the size and the outline.
     - first synthesis and placement records in runs/
   * - DR14
     - The ODU2e client mapper had no rate information for its clock
       recovery.
     - minor
     - Each context's Cm and fill level are readable over APB, once per
       multiframe or more often.
     - interface document; register read-back in ``workload``
   * - DR15
     - With ``egress_ready`` allowed into a register only, the block learns of
       ready one cycle too late to decide whether the shown word is taken at
       the next edge, so against an ordinary valid/ready receiver a word is
       lost or sent twice.
     - serious
     - ``egress_ready`` enables the load of the output registers at the same
       edge (one clock gate enable and a few control flops); valid and the
       word hold until taken.
     - ``backpressure`` (stalls of 1 to 20 cycles, outputs held and stable)
   * - DR16
     - A core reset of 5 ns falls between two ``pclk`` edges, the slave never
       sees it, and the core after its reset ignores the request that is still
       high, so ``apb_pready`` never rises.
     - serious
     - Already handled: the core answers a request that it has not seen low
       since its reset with an error acknowledge, and the access ends with
       ``apb_pslverr``, or normally where the core served it after its reset.
     - ``review`` (5 ns resets at 24 phases of reads and writes)
   * - DR17
     - A context flushed by a slot-table change, or losing LO frame alignment,
       in mid-packet leaves the packet without an end on the egress.
     - serious
     - Already handled: the flush and the loss of frame each close an open
       packet with ``egress_eop`` and ``egress_error`` before any new start.
     - ``review`` (slots removed, type changed, five lost frames), ``resize``
   * - DR18
     - An ODU2e run through the LO framer's overhead removal leaves as 952 of
       956 words a row set, without its frame alignment signal, and at a rate
       0.42% below the one that Cm describes.
     - serious
     - Already handled: CBR words bypass the LO framer's removal, and every
       demapped byte leaves in order; the interface document now says so.
     - ``review`` (bytes in and out counted from the generator, FAS found)
   * - DR19
     - A core reset clears the held read data after the acknowledge has
       risen, and the slave returns zeros without ``apb_pslverr``.
     - serious
     - Already handled: the returned data and response have no reset and
       change only when the core acknowledges a new access.
     - ``review`` (reads across a core reset at every ``pclk`` phase)
   * - DR20
     - The scan ports were bounded to 2 ns with their hold check dropped in
       every mode. In shift mode they are the ends of the chains, and a hold
       miss at a chain's first flop corrupts every pattern.
     - serious
     - ``scan_in`` and ``scan_out`` are timed in shift mode against their
       chain's own clock with the tester's budget of the specification (Scan),
       hold included, and the flow repairs their hold against the same budget.
     - sign-off ``slack`` in shift mode at SS and FF, layout run 29
   * - DR21
     - Elastic-buffer banks 0 and 1 faced west while logic they serve lay
       east, and every grid denser than run 25's left routing faults at the
       west pin edge of a deskew macro, where a pair of the core grid's M5
       straps stood 0.13 um from the pins with a via stack in every row.
     - moderate
     - Banks 0 and 1 face east, every pin edge stands midway between two M5
       pairs, and the deskew columns stand 2.2 um apart; the router's via
       barrier at the pin edges is no longer needed and is gone.
     - layout runs 27 and 28 (runs record): 0 routing markers without the
       barrier, 2 with it
   * - DR22
     - The own drop check read 3.10% on VSS at the east edge (run 25) and
       3.28% beside the north end of the deskew columns once they had moved,
       against 3% with 2.0 mW a register file.
     - serious
     - Nine-strap bump bundles, M6 every 38 tracks (2.432 um) and M5 pairs
       every 2.7 um, chosen from drop runs of seven grids; the M6 straps and
       the M7 straps between the bundles (about 3.75 um apart) centred on
       tracks, 28.6% of the M6 tracks and 28.7% of the M7 tracks at the
       spacing that a wire keeps from a wide strap.
     - ``make ir-drop`` and ``scripts/grid_share.py`` on layout run 44
   * - DR23
     - The reduced kit kept the pad layer as a routing layer above M7, and the
       extractor stopped with signal 11 on every layout.
     - serious
     - The reduced-stack script removes the pad layer as well and keeps V9.
     - layout run 29 and the sign-off's ``parasitics``
   * - DR24
     - With ``egress_ready`` held high and one context on 71 slots, one on
       eight and one on slot 52, the 71-slot context loses its bank to another
       context, or waits a cycle behind another context's next-slot search,
       and completes a third word while two still wait for the bank. It is
       flushed and counted as a drop, against the interface's promise that no
       ring overflows.
     - serious
     - The bank arbitration serves in three classes (a third word completing
       with two waiting, then two waiting or a second completing, then the
       rest), and each context knows (CONTEXTS + 6) / 4 slots ahead, so that a
       search answers before the context needs it. No proof covers every
       slot table.
     - ``eb_overflow``, now among the design's runs; ``make eb-tables``
       (random tables with one context on most slots)
   * - DR25
     - With the ten lanes of deskew bank 0 in one byte phase, the alignment
       was dropped at 1,232 bits of skew (9.6 groups), against the 10 groups
       (229 ns) that the interface promised. The derivation left out the
       bank write port's wait of up to 9 cycles. The 9.5 groups derived next
       were dropped at 1,208 bits in another arrangement.
     - minor
     - The 9.5 groups (190 cycles) left 4 cycles too many, since the reader
       trails the start lane by 43 cycles after its walk and a read must come
       2 cycles before the write that overwrites it. They also took a skew of
       K bytes as 1.25 K cycles, where two lanes' group ends can lie K +
       ceil(K / 4) + 1 cycles apart. The specification now derives 1,184 bits
       (211 ns) for every lane arrangement, above the required 180 ns. The RTL
       is unchanged.
     - ``lanes`` (the derived worst arrangement at 1,184 bits, where 1,185
       bits drops the alignment)
   * - DR26
     - The bits of four registered unpacked arrays (``stage1_term``,
       ``stage3_byte`` and ``stage3_shift`` of the GFP delineator,
       ``group_first_stored`` of the elastic-buffer read) were named by element
       and bit in the netlist, and by one flat index in one of the sign-off's
       readings of the RTL. Where the whole sign-off used that reading, 746
       registers that they feed failed its ``rtl`` check.
     - moderate
     - The four arrays are declared packed and loaded element by element, so
       each bit has one name in the netlist and in every reading of the RTL;
       the ``[[retimed]]`` entry that covered them is gone.
     - the whole sign-off of release 1.2 (runs record r09)
   * - DR27
     - Global placement pulled 140 port buffers more than 10 um from their
       pins, up to 120 um, and on layout run 31 one input lost its buffer.
       The timing views leave those wires out, and port timing on the views
       differed from flat timing by up to 3.24 ps, with hold at
       ``fec_rx_data[4]`` better on the view than flat.
     - moderate
     - Each port's buffer is put at its pin after global placement and kept
       from removal and resizing.
     - ``make port-timing`` on layout run 32: within 0.61 ps
   * - DR28
     - On layout run 35 the views gave ``egress_ready``'s rising setup 7.12 ps
       more slack than flat timing at SS. The view writer leaves out the FAx1
       full adder's arc from CON to SN, which the worst flat path takes in
       the egress packer's fill count. The check compared the worse of both
       edges only, and showed 5.30 ps.
     - moderate
     - FAx1 is barred in synthesis and in every layout stage, and the port
       timing check compares each edge apart.
     - ``make port-timing`` on layout run 44: within 1.16 ps on every port
       and edge

Ten-context derivative
----------------------

The plan's derivative with CONTEXTS = 10 was reviewed in the same way, with
cases worked through at K = 10 and, where they apply, at K = 8.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DV1
     - Context 0 on slots K to 80 (Cm = 15,200) runs unchanged while one
       activation adds a one-slot context on each of slots 1 to K - 1. Their
       (K - 1)(1 + L) slot searches share one round robin with context 0,
       which runs out of known slots in slots 65 to 80 and overflows its ring
       about 34 cycles after the activation. The testbench's case failed at
       K = 8 (``DROP_COUNT[0]`` read 1) and in a scratch build at K = 10.
     - serious
     - The search serves contexts with a Cm in force first, by round robin
       among them. A context without one writes nothing before the next
       multiframe.
     - ``review`` (the activation case, context 0 writing in slot 72 at the
       activation)
   * - DV2
     - On the derivative's larger outline one side band of the VSS bump
       columns spans at least 65 um for any bump offset, and about 70 um with
       the offset of ``dfr``, where the drop grows to about 3%.
     - serious
     - The derivative's bump offset centres the rows, and its grid is shown
       under 3% and within 30% of the M6 and M7 tracks at placement.
     - layout run 45 of ``dfr10``: own drop check 2.76% on VDD and 2.73% on
       VSS on the sign-off's workload power, grid 29.6% of M6 and 28.0% of
       M7 counted with the wide-strap spacing
   * - DV3
     - With ten ODU2 on slots 8n - 7 to 8n, contexts 8 and 9 sit in slots
       65 to 80, whose granules hold four words, so their rings hold 32
       words, not the 38 to 40 stated.
     - minor
     - The integration notes state the ring depth by slot assignment, and a
       run holds ``egress_ready`` low on that table.
     - ``backpressure`` at K = 10 (rings of contexts 8 and 9 fill at 32
       words); integration notes, Egress handshake
   * - DV4
     - The testbench's write-wait bound was the K = 8 figure (250 cycles) as
       a constant, which a legal word at K = 10 (252) could exceed.
     - minor
     - The testbench derives the bound from CONTEXTS as
       237 + max(floor(15K/16 + 1), K + 3) + 2.
     - every run with ``egress_ready`` held high
   * - DV5
     - The derivative's size estimate came from an early RTL.
     - minor
     - A synthesis of the RTL of release 1.2 at CONTEXTS = 10 gave 88,845
       cells (79,526 at CONTEXTS = 8).
     - runs record r10

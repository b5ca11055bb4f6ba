Gedrite-DFR integration notes
=============================

The chip carries four copies of ``dfr``, one per line port. Each copy is a hard
macro on the seven-layer stack, delivered as GDS, netlist, parasitics, timing
constraints, LEF abstract, Liberty timing views and an IR view. This document
states what the chip must provide around a copy. Port functions are defined in
the Gedrite-DFR interface document, and the design in the Gedrite-DFR
specification.

Outline and layers
------------------

The die is 220.22 um wide and 147.54 um tall, with its origin at the lower left
corner, and the core spans (1.08, 1.08) to (219.13, 146.34) um. Signals are
routed on M2 to M7 and the power grid uses M1 to M7. The routed block holds no
shape on V7 or above.

The product's stack ends at M7, and the block occupies every layer up to M7
across its whole area, so no chip wire can cross a copy. The LEF abstract
obstructs every layer that the block uses. Chip routing between the copies and
their neighbours runs in the channels around them.

Pins
----

The pins of each interface lie on the edge that faces its neighbour. Positions are those of the final layout in the
block's frame. The LEF abstract gives the exact shapes.

======= ====== ========================================================= ===============================
Edge    Layer  Pins                                                      Position (um)
======= ====== ========================================================= ===============================
west    M4     ``lane_data[159:0]``, ``lane_valid[3:0]``                 y = 1 to 107
north   M5     ``fec_tx_data[127:0]``, ``fec_tx_valid``, ``fec_tx_sof``  x = 1 to 42 (west half)
north   M5     ``fec_rx_data[127:0]``, ``fec_rx_valid``, ``fec_rx_sof``  x = 110 to 217 (east half)
east    M4     every ``egress_`` pin                                     y = 1 to 28
south   M5     ``pclk``, ``presetn``, ``clk``, ``rst_n``                 x = 69.7, 69.9, 76.2, 156.8
south   M5     ``apb_`` pins                                             x = 65 to 78
south   M5     ``scan_en``                                               x = 98.8
south   M5     ``scan_in[40:0]``, ``scan_out[40:0]``                     x = 2 to 216
area    M7     ``VDD``, ``VSS``                                          straps of the full height
======= ====== ========================================================= ===============================

``apb_paddr[1:0]`` and ``apb_pwdata`` bits 5, 6 and 8 to 31 are not read by the
block. Their pins are spread along the south edge, and they may be tied off.

Every other pin of these groups drives or is driven by one buffer or inverter
within 10 um of it, and on three FEC and three lane inputs a hold delay cell
stands between the pin and the buffer. The Liberty views' pin capacitance is
that cell's input. On layout run 44 port timing on the views stays within
1.16 ps of flat timing at every port, for each edge apart.
The netlist holds no FAx1 full adder, because the view writer leaves out that
cell's arc from CON to SN.

Power
-----

Bump map and offset
~~~~~~~~~~~~~~~~~~~

The block has no power ring. The chip's power bumps land directly on its M7
straps. The bumps stand on a 50 um grid whose columns alternate between the
rails, so that VDD columns are 100 um apart with the VSS columns halfway
between. Each bump column carries a bundle of nine M7 straps of its rail, each
0.544 um wide and 1.088 um apart, 9.2 um across in all, centred on the column.
The nearest strap of the other rail begins about 7.3 um from the column's
centre line, so a pad under 14 um across touches its own rail only.

In the block's frame the bump sites are:

====== ======================= ===================
Rail   Columns (x, um)         Rows (y, um)
====== ======================= ===================
VDD    10, 110, 210            10, 60, 110
VSS    60, 160                 10, 60, 110
====== ======================= ===================

This gives nine VDD bumps and six VSS bumps a copy. The block's drop figures
feed each bump at its bundle's nine straps at three heights: at the bump's
centre and 3 um above and below it. The figures hold only for these sites.

Every copy must therefore stand at the same offset to the bump grid. A copy's
origin lies at x = X_VDD - 10 um (mod 100 um) and y = Y_bump - 10 um (mod 50 um),
where X_VDD is the x of any VDD bump column and Y_bump the y of any bump row.
Copies placed side by side at 300 um, for example, keep that offset and leave a
channel of 79.78 um between them. The drop has been analysed for unmirrored
copies (R0) only, and a mirrored or rotated copy needs its own analysis.

Share of the static drop
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of the 0.63 V supply (18.9 mV) per rail at SS, 100 C, from the
bump to the cell, with 2.0 mW for each register file. The drop inside the block
and the drop of the chip's supply network up to the bump add, so the chip may
add no more than the difference between 3% and the block's figure on each rail.
The block's figures are those of layout run 44, on the sign-off's power of its
instances on the testbench's workload (39.3 mW on each rail, register files
included at 2.0 mW each):

====== =================== ========================= ========================= =============================
Rail   Power (mW)          Worst drop in the block   Location of the worst     Left for the chip
                                                     drop (um)
====== =================== ========================= ========================= =============================
VDD    39.3                15.4 mV (2.44%)           deskew bank 1 high,       3.5 mV (0.56%)
                                                     (58.1, 127.8)
VSS    39.3                17.1 mV (2.72%)           west edge, (5.0, 138.2)   1.8 mV (0.28%)
====== =================== ========================= ========================= =============================

The current of each bump site is given in the IR view. The largest is 11.2 mA on
VDD, at (10, 110), and 18.4 mA on VSS, at (60, 110). Each rail draws 62.4 mA in
all.

Clocks and port budgets
-----------------------

``clk`` and ``pclk`` are asynchronous to each other, and the only crossing
between them lies inside the APB slave. Each has its own clock tree inside the
block.

====== =================== ================ ============================ ============================
Clock  Period, functional  Period, shift    Latency, SS / TT / FF (ps)   Mean arrival, SS / TT / FF
                                                                         (ps)
====== =================== ================ ============================ ============================
clk    1.0 ns              10 ns            290-360 / 216-267 / 174-216  298-347 / not given / 178-205
pclk   10 ns               10 ns            86-95 / 64-71 / 52-57        109-134 / not given / 62-74
====== =================== ================ ============================ ============================

The figures are those of the views handed off with layout run 44. The
latency, from the clock pin to the registers, is the range given by the clock
tree path arcs of ``clk`` and ``pclk`` in each corner's Liberty view, for a
rising clock with a 20 ps transition at the pin. The mean arrival is the mean latency of the domain's registers, given here as the
early to late arrival at the register that the hand-off SDC refers each clock
to (its header lines); the TT arrival is not computed. The budgets below
count from it, and not from the clock pin. Sign-off holds the registers on port
paths within 30 ps of the mean at every corner, and the clock latency check of
the final block (``make clock-latency``) reports the mean of ``clk``.

The budget is the part of the period that belongs to the chip, outside the
block. The block keeps the rest, less 30 ps of setup uncertainty. Every budget
has a minimum of 0 ps, so the block takes its inputs, and holds its outputs, as
if the outside changes no earlier than the clock edge at the mean arrival.

================= ===================================== ======= ============================
Interface         Ports                                 Edge    Budget outside the block
================= ===================================== ======= ============================
lanes             ``lane_*`` (inputs)                   west    400 ps
FEC, to decoder   ``fec_tx_*`` (outputs)                north   650 ps
FEC, from decoder ``fec_rx_*`` (inputs)                 north   650 ps
egress            every ``egress_`` pin                 east    550 ps each way
APB               every ``apb_`` pin (``pclk``)         south   4.0 ns each way
================= ===================================== ======= ============================

Every port with a budget is registered at the block edge, except
``egress_ready``, described below.

FEC loop
~~~~~~~~

The RS(255,239) decoder lies on the north edge. The block sends the aligned OTU4
from its ``fec_tx`` registers and takes the corrected words into its ``fec_rx``
registers. The decoder has 650 ps from the clock edge to capture ``fec_tx``
and 650 ps from the clock edge to deliver ``fec_rx`` at the pins, which leaves
the block 350 ps each way for two 128-bit buses. To fit, the decoder must feed
the words straight into its syndrome logic and drive the corrected words from
its correction stage. Both halves end in registers inside the block, so each is
timed on its own. The decoder may have any fixed latency and may leave gaps
(``fec_rx_valid`` low), and the frame position on the return side is taken
from ``fec_rx_sof`` alone (Gedrite-DFR interface, FEC port).

Egress handshake
~~~~~~~~~~~~~~~~

A word is transferred at the end of every cycle in which ``egress_valid`` and
``egress_ready`` are both high. Once ``egress_valid`` is high, it and every other
egress output hold their values until the word is transferred. ``egress_valid``
never depends on ``egress_ready`` in the same cycle, and the receiver may hold
``egress_ready`` high or low in any cycle. ``egress_ready`` is the one input with
a budget that does not go straight into a register. It decides at the same edge
whether the output registers load the next word, through a short path of gates
in the 450 ps that its budget leaves.

The packet processor must take words at the rate at which the elastic buffer
gives them. While ``egress_ready`` stays low the rings fill, and a context whose
ring is full when another word completes is flushed and counted in
``DROP_COUNT`` (Gedrite-DFR interface, Slot table and contexts). A ring holds
five words for each of its context's slots in 1 to 64 and four for each in 65
to 80:

=============================================== ========== ====================
Slots of an ODU2 (eight)                        Ring       Traffic it holds
=============================================== ========== ====================
all in 1 to 64                                  40 words   about 510 ns
n in 65 to 80, the rest in 1 to 64              40 - n     about 12.7 ns a word
all in 65 to 80 (slots 65 to 72 or 73 to 80)    32 words   about 410 ns
=============================================== ========== ====================

With ten ODU2 on slots 8n - 7 to 8n, as a 10x10G muxponder fills the ODU4 at the
ten-context level, the contexts on slots 65 to 72 and 73 to 80 have rings of 32
words, and the other eight of 40.

Resets
------

Both resets are asynchronous and active low. Each enters a synchroniser of three
flops in its own domain, and every flop of the domain takes a synchronous reset
from it, so the domain's clock must run while its reset is low. The reset
reaches the domain three edges after the pin falls and ends three edges after
it rises. A pulse that covers no rising edge of the clock is not seen. The
shortest resets that the testbench applies are 5 ``clk`` cycles on ``rst_n``
and 4 ``pclk`` cycles on ``presetn``.

A reset of one domain alone is allowed at any time. At power-up ``rst_n`` must
stay low until ``presetn`` has been low for three rising edges of ``pclk``. Each
reset applied alone has this effect:

=========== ======= ==========================================================================
Reset       Clock   Effect when applied alone
=========== ======= ==========================================================================
``rst_n``   clk     The datapath, the slot table, the context types and every counter are
                    cleared. The core ignores the lanes and ``fec_rx``, keeps
                    ``fec_tx_valid`` and ``egress_valid`` low and serves no APB access. An
                    access that meets the reset ends with ``apb_pslverr``. The APB slave
                    sees the core leave reset at most 8 ``pclk`` cycles after ``rst_n``
                    rises.
``presetn`` pclk    Only the APB slave and its half of the crossing are cleared, and
                    ``apb_pready`` stays low. The core keeps running and passes traffic.
                    An access that was under way when the reset began, and that the master
                    still presents after it, is served again in full.
=========== ======= ==========================================================================

The interface document gives the outcome of every access that meets a reset
(Gedrite-DFR interface, Reset of one domain alone).

Scan
----

Every flop is on one of 41 chains, each of at most 600 flops. A chain holds the
flops of one clock only, so no chain needs a lockup latch. ``scan_in[n]`` and
``scan_out[n]`` are the ends of chain n. The chains are stitched by location
after placement, so they exist only in the final netlist and its views.

=================================== ==============================
Item                                Value
=================================== ==============================
chains on ``clk``                   40 (``scan_in[0]`` to ``[39]``)
chains on ``pclk``                  1 (``scan_in[40]``), 84 flops
longest chain                       585 flops
``scan_in`` budget, shift mode      settles within 3.0 ns of an edge, held until the edge
``scan_out`` budget, shift mode     sampled 3.0 ns before the next edge, may change at the edge
=================================== ==============================

``scan_en`` high selects shift in every scan flop and opens every clock gate.
In shift mode both clocks run at 10 ns and ``scan_en`` is held high. Each
``scan_in`` and ``scan_out`` is timed against the mean arrival of its own
chain's clock with the tester's budget, which the specification gives
(Gedrite-DFR specification, Scan). The shift mode's constraints
(``constraints/shift.sdc``, scan ports) set it, and the standalone shift SDC
carries it. While the chains
shift, the functional ports carry no data and are bounded like asynchronous
ports. No capture mode is timed, so the timing of ``scan_en`` around a capture
cycle is not given by the block and is left to the chip's test plan. ``scan_en``
must be low in functional mode.

The kit's scan flop has only an inverted output, so a chain can return the
shifted data inverted. The pattern generator must take each chain's order and
inversion from the final netlist.

Demapping latency (open point)
------------------------------

The requirement is that a corrected word's return on the FEC port reaches the
elastic-buffer write in at most 9 cycles, because the client mapper's clock
recovery assumes a short, fixed demapping delay. The block reads the
elastic-buffer write as the append into the tributary's write accumulator. That
append is fixed at the fifth rising edge of ``clk``, counting the edge that
samples the ``fec_rx`` word as the first. The write into a register file
follows after bank arbitration, by an amount that varies. The longest wait from
a word's completion to its commit seen in simulation was 9 cycles with eight
contexts (Gedrite-DFR specification, Elastic-buffer write).

The ODU2e client mapper reads ``CONTEXT_STATUS`` (Cm) and ``CONTEXT_FILL`` of
its context once per multiframe, about every 93 us. Whether a fixed 5-cycle
append with a varying register-file write meets its clock recovery's assumption
is open, and must be confirmed by the client mapper's owners.

Views and their use
-------------------

``make views`` builds every view into ``build/flow/views/`` from the final
database. The abstract, the Liberty views, the SDC files and the IR view are
also committed under ``views/`` (``dfr_top.lef``, ``dfr_top_SS.lib``,
``dfr_top_TT.lib``, ``dfr_top_FF.lib``, ``dfr_top_func.sdc``,
``dfr_top_shift.sdc``, ``dfr_top_ir.csv``), and the sign-off compares them with
the ones just built. The GDS (``dfr_top.gds``), netlist (``dfr_top.v``) and
parasitics (``dfr_top_SS.spef``, ``dfr_top_TT.spef``, ``dfr_top_FF.spef``) are
built only.

================ ================================ ==================================================
View             Corners or modes                 Use
================ ================================ ==================================================
LEF abstract     one                              chip floorplan, pin access and routing around the
                                                  copies
Liberty          SS, TT, FF                       chip timing with each copy as one cell, and the
                                                  clock latency of the block
netlist          one                              gate-level simulation, flat timing, equivalence,
                                                  scan pattern generation
SPEF             SS with maximum RC, TT with      flat timing of the chip, read with ``-path`` for
                 nominal RC, FF with minimum RC   each copy
SDC              func, shift                      timing of the block alone and of its ports in
                                                  flat timing, with no other file to source
GDS              one                              the chip's GDS merge, DRC and LVS
IR view          SS                               the chip's drop analysis: power per rail and
                                                  current per bump site
================ ================================ ==================================================

Each Liberty view is written in a session with its corner alone, because with
several corners loaded the fast view takes the slow clock-to-output. The
constraints that they are written from have no driving cell on the ports, so
the chip's own drivers count on the chip's side. The register files have a
typical view only and are derated by 10%, so every figure that rests on them is
an estimate. The Liberty views hold no derate, so the chip applies its own 5%
on-chip variation to them. A gate-level simulation of the netlist needs the
register file's model in ``models/``, since the kit's own model has wrong ports.

The kit's extraction rules hold one model, and the sign-off extracts every
corner with it, so the three SPEF files hold the same parasitics; the corner
changes only the cells' delays. The SDC files state the port budgets as
numbers counted from the clock ports, exact for setup at SS and hold at FF, and
each file's header gives the clock arrivals that it folds in.

Reduced stack
-------------

The chip uses the same seven-layer kit, derived from the installed ASAP7 by
``flow/reduce_stack.py``::

    python3 flow/reduce_stack.py derive $FLOW_HOME/platforms/asap7 TARGET
    python3 flow/reduce_stack.py check $FLOW_HOME/platforms/asap7 TARGET

``derive`` copies the installed platform into TARGET, removes V7, M8, V8, M9 and
the pad layer from four files and then runs ``check``. ``check`` compares TARGET with the
installed platform, prints a FAIL line for every layer left or file changed
beyond the removal, and exits with 1 on any failure. ``make kit`` runs
``derive`` into ``build/flow/platform/asap7``.

=============================== ===========================================================
File                            Removed
=============================== ===========================================================
technology LEF                  the layers V7, M8, V8, M9 and Pad, and every via and via
                                rule that names one of them (VIA78, VIA89, VIA9Pad, M8_M7,
                                M9_M8, Pad_M9)
extraction rules                every rule above M7, with the layer count set to 7
``setRC.tcl``                   the via resistances of V7 and V8 (the installed file gives
                                M8 and M9 none)
KLayout layer map               the four layers' map entries, with their labels and pins,
                                their symbols, and the connections M7-V7-M8, M8-V8-M9 and
                                M9-V9-Pad
=============================== ===========================================================

V9 stays in the technology LEF and the layer map, where nothing can reach it.
The pad layer is removed from the technology LEF beyond the four metal and cut
layers because the extractor stopped with it. Left as a routing layer above M7,
with no extraction rules of its own, it gave::

    [INFO RCX-0435] Reading extraction model file .../rcx_patterns.rules ...
    Signal 11 received
     2# rcx::extMain::calcRes0(double*, unsigned int, unsigned int, unsigned int, int, int)

and the same extraction finished once the layer was gone. It has no entry in
the layer map, so the map loses nothing more. The check that the routed GDS
holds no shape on V7 or above is unchanged. Every other file of the platform is
copied unchanged.

Ten-context level
-----------------

A line port that serves a 10x10G muxponder (ten ODU2 on all 80 slots) takes the
ten-context level ``dfr10``: the same RTL with ``CONTEXTS`` = 10, in its own
outline, with its own views. Its top ``dfr10_top`` holds ``dfr_top`` as
``u_dfr`` and has the same ports, so everything above holds for it except
what this section states. Its views carry the cell name ``dfr10_top``, so that
a chip cannot take one level's abstract for the other's.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 232.63 um wide and 155.81 um tall (36,246 um2), with the core 1.08
um inside it. The pins keep the edges of ``dfr`` at other positions, which the
final layout gives (layout run 45):

======= ====== ========================================================= ===============================
Edge    Layer  Pins                                                      Position (um)
======= ====== ========================================================= ===============================
west    M4     ``lane_data[159:0]``, ``lane_valid[3:0]``                 y = 32 to 122
north   M5     ``fec_tx_data[127:0]``, ``fec_tx_valid``, ``fec_tx_sof``  x = 25 to 80 (west of centre)
north   M5     ``fec_rx_data[127:0]``, ``fec_rx_valid``, ``fec_rx_sof``  x = 116 to 203 (east of centre)
east    M4     every ``egress_`` pin                                     y = 1 to 19
south   M5     ``rst_n``, ``presetn``, ``pclk``, ``clk``                 x = 46.0, 47.1, 50.2, 74.5
south   M5     ``apb_`` pins that the block reads or drives              x = 1 to 55
south   M5     ``scan_en``                                               x = 101.6
south   M5     ``scan_in[44:0]``, ``scan_out[44:0]``                     x = 2 to 228
area    M7     ``VDD``, ``VSS``                                          straps of the full height
======= ====== ========================================================= ===============================

Bumps and drop
~~~~~~~~~~~~~~

The bump grid, its pitch, the alternation of the rails by column and the
bundles of nine M7 straps are those of ``dfr``. The offset differs: the rows
are centred on the die, so that each rail's side bands match.

====== ======================= ===================
Rail   Columns (x, um)         Rows (y, um)
====== ======================= ===================
VDD    16.3, 116.3, 216.3      27.9, 77.9, 127.9
VSS    66.3, 166.3             27.9, 77.9, 127.9
====== ======================= ===================

A copy's origin therefore lies at x = X_VDD - 16.3 um (mod 100 um) and
y = Y_bump - 27.9 um (mod 50 um). The side bands beyond the outer VSS columns
are 66 um wide, where VDD has 16 um, so the M6 straps stand every 37 tracks
(2.368 um), the most that stays under 30% of the tracks, and three in five
are VSS. The grid takes 29.6% of the M6 tracks and 28.0% of the M7 tracks.

On layout run 45, with the sign-off's power of its instances on the
testbench's workload and 2.0 mW a register file, each rail carries 41.7 mW and
66.3 mA. The worst drop in the block is 17.4 mV (2.76%) on VDD, at deskew
bank 1 high (60.8, 136.2) um, and 17.2 mV (2.73%) on VSS, at the west edge
(2.7, 122.6) um, which leaves the chip 1.5 mV (0.24%) on VDD and 1.7 mV
(0.27%) on VSS. The largest bump current is 11.6 mA on VDD at (16.3, 127.9) and
18.3 mA on VSS at (66.3, 127.9). The IR view ``views/dfr10_top_ir.csv`` gives
every site.

Rings, latency, scan and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ten ODU2 on slots 8n - 7 to 8n, the contexts on slots 65 to 72 and 73 to 80
have rings of 32 words, about 410 ns of traffic (Egress handshake above). A
word waits at most 250 cycles for its bank write at ten contexts (248 at
eight), and the append stays at the fifth edge. The 25,959 flops lie on 45
chains: 44 on ``clk`` (``scan_in[0]`` to ``[43]``) and one of 84 flops on
``pclk`` (``scan_in[44]``), the longest of 589 flops.

The clocks of the views handed off with layout run 45, given as for ``dfr``
(Clocks and port budgets):

====== ============================ ============================
Clock  Latency, SS / TT / FF (ps)   Mean arrival, SS / TT / FF
                                    (ps)
====== ============================ ============================
clk    276-316 / 206-235 / 163-191  276-323 / not given / 165-191
pclk   78-89 / 59-66 / 48-53        98-119 / not given / 55-65
====== ============================ ============================

Views
~~~~~

``make -f dfr10.mk views`` builds them into ``build/flow10/views/``, and
``views/`` holds the committed copies (``dfr10_top.lef``,
``dfr10_top_SS.lib``, ``dfr10_top_TT.lib``, ``dfr10_top_FF.lib``,
``dfr10_top_func.sdc``, ``dfr10_top_shift.sdc``, ``dfr10_top_ir.csv``), which
its sign-off compares with those built.

..
   ===========================================================================
   specification.rst : design, floorplan and clocking of dcmp
   ===========================================================================

===========================
Rowlock-DCMP specification
===========================

1. Design
=========

``dcmp`` is the LZ decompression engine of the data center compression
accelerator. It takes each tenant stream's sequences (literal run, match
length, offset) and literals from the entropy decoder on a 256-bit
AXI4-Stream and returns plaintext on a 128-bit AXI4-Stream, 16 bytes per
beat. The history of a stream is a trained dictionary of up to 4 KB followed
by the stream's output, so a copy can start in the dictionary and run on into
the stream's window. The behaviour at the ports is given in the Rowlock-DCMP
interface specification. This document describes how the block is built.

The block is one flat level in ASAP7 with eight ``fakeram_256x128`` macros and
about 50,000 standard cells (an estimate). Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF.

1.1 Clock frequency
-------------------

The chip carries 800 Gb/s of network traffic over six engines. The clock
follows from that share as shown in the table below.

==================================  ============  ===========================
Quantity                            Value         Derivation
==================================  ============  ===========================
Traffic per engine                  133.3 Gb/s    800 Gb/s / 6
Beat rate per engine                1.042 G/s     133.3 Gb/s / 128 bit
Clock at 0.9 beats per cycle        1.157 GHz     1.042 G/s / 0.9
Clock chosen                        1.2 GHz       833 ps period
Beats per cycle needed at 1.2 GHz   0.868         1.042 G/s / 1.2 GHz
==================================  ============  ===========================

The required sustained rate of 0.9 beats per cycle therefore leaves 3.7% of
headroom over the traffic at 1.2 GHz.

1.2 Size
--------

The number of stream contexts is the RTL parameter ``NUM_STREAMS``, planned 8
and allowed 4 to 8. It moves the cell count more than any other choice,
because each context holds two lines of flip-flops and adds an input to the
context select of stage 7. The memory map keeps eight windows whatever its
value, and the throughput does not depend on it.

Synthesis of the RTL at SS (``make syn``, LVT cells and the SLVT twins of the
combinational cells) gave the counts in the table below, for the first
synthesis (run r01) and for a copy with the parameter set to 4.

===============  ==========  ==========  ============  ==========
``NUM_STREAMS``  Cells       Registers   Clock gates   SLVT share
===============  ==========  ==========  ============  ==========
8                50,056      11,730      20            5.8%
4                49,121      10,558      16            6.2%
===============  ==========  ==========  ============  ==========

The count at 8 lies 56 cells above the 50,000 planned and the count at 4
lies 879 below, so the RTL is built at 8. The RTL as built synthesizes to
48,733 cells with 11,969 flip-flops (run r30).

2. Units
========

The block contains one module per unit, listed in the table below. The top
``dcmp`` only connects them.

=====================  ===================================================
Module                 Contents
=====================  ===================================================
``dcmp_ingress``       Ingress register with a one-beat skid register,
                       beat parser, sequence queue (four entries), literal
                       buffer (four beats of 256 bits), dictionary beat
                       register, literal run read
``dcmp_dict``          Slot table (loaded, length, open count), stream open
                       table, command decisions, count of CLOSEs in flight
``dcmp_sched``         Record take, offset check, stream positions, step
                       split, bank requests and grant, write-buffer and
                       egress credits, events
``dcmp_align``         Lane masks and per-lane source indices, bank and
                       bypass select, literal rotation, context merge
``dcmp_stage``         Stream contexts, completed-line register, write
                       buffers
``dcmp_egress``        Output register, egress FIFO (eight beats), event
                       output register
``dcmp_bank``          ``fakeram_256x128`` with its input register
``dcmp_clock_gate``    ICG cell with the test enable on ``scan_en``
``dcmp_sync``          Two-stage synchronizer for ``rst_n`` and release
                       register
``dcmp``               Top level, connections only
=====================  ===================================================

3. Pipeline
===========

A production step makes up to 16 bytes of one stream. The stages of a step
are listed in the table below, counted from the ingress handshake of the
sequence beat that starts it.

=====  ============  =====================================================
Cycle  Unit          Stage
=====  ============  =====================================================
0      ingress       Handshake, beat captured in the ingress register, or
                     in the skid register while parse waits
1      ingress       Parse: SEQ beat into the sequence queue, LIT beat
                     into the literal buffer, CFG beat decided by
                     ``dcmp_dict``, DICT beat into the dictionary register
2      sched         Take: record or command into the record register,
                     offset check, start position
3      sched         Issue: next step, source lines, one-hot bank masks,
                     literal pick, egress credit
4      sched         Grant per bank, write-buffer credit, bank input
                     registers
5      bank, align,  SRAM access, literal run read, lane masks, bypass
       stage         choice per bank in the strip, next stream's context
                     selected ahead
6      align         Bank data or the chosen buffer entry into two line
                     registers, per-lane source indices, literal rotation
7      align, stage  Per-lane byte select and merge into the stream's
                     context. Beat into the output register or the egress
                     FIFO, completed line into its register
8      egress        ``m_axis_tvalid`` high. Completed line into its
                     bank's write buffer
=====  ============  =====================================================

Parse packs the valid records of a SEQ beat to the front of its queue entry
and adds two sums to each, the offset less ``litlen`` and ``litlen`` plus
``matlen``, so that the take can compare the stream position directly.
Beside each entry the queue keeps whether its literal limit is closed, the
limit as a byte count and a buffer pointer, whether a LIT beat with
``s_axis_tlast`` closed it, and whether it ends its packet. The take checks
the offset with three comparisons against the stream's 17-bit position,
whose top bit is sticky and stands for any position past 65,535. It also
reads the next record's literal count ahead for the trailing literals of
section 5.1.

A sequence that reaches an idle engine is taken in cycle 2 and its first beat
is on ``m_axis`` in cycle 8, six cycles after the take. The next record is
taken in the cycle in which the last step of the record before it issues, so
the records of a packet follow each other without a bubble. A packet whose
last step carries ``m_axis_tlast`` needs no step of its own to end
(section 5.7).

Only parse, take, issue and grant can wait. Parse waits for room in the
sequence queue, the literal buffer or the dictionary register, and a LOAD or
OPEN waits for the CLOSEs in flight (section 5.8). Issue waits for an egress
credit and for literal bytes that have not arrived. Grant holds a step for a
cycle when a bank that it reads has a full write buffer, or when the line
that it completes finds no write-buffer credit, and the step retries in the
next cycle. Stages 5 to 8 never freeze, so the bank data and the bypass
entries that a step needs are still in place when it reaches stage 6.

Two loops set the timing. The grant loop runs from the step register through
the per-bank grant to the commit of issue and the bank input registers. It
closes in one cycle because the requests are registered one-hot masks and
issue computes its next record state before the grant is known. The stage 7
loop runs from the selected context lines through the 2:1 line select and
the per-lane 32:1 byte select back to the context, because a short-offset
step replicates the line that the step before it produced. The 8:1 select
of the stream's context is made a cycle ahead, with the merge result
forwarded when the step before is of the same stream, so it stays out of
the loop.

4. Memory map
=============

4.1 Banks
---------

Eight ``fakeram_256x128`` macros (256 words of 128 bits, 16.72 x 84.0 um, pins
on one long edge on M4) hold 32 KB. A line is 16 bytes and one bank word. The
macro has no write mask, and only whole lines are written. The testbench uses a
whole-word model of the macro, because the kit's behavioural model ORs writes
into the word.

4.2 Regions
-----------

Each bank is divided into the regions given by the table below.

=========================  =======================  =========================
Region                     Words in each bank       Content
=========================  =======================  =========================
Dictionary slot s (0-3)    ``32s`` to ``32s + 31``  256 lines of the slot's
                                                    4 KB image
Window w (0-7)             ``128 + 16w`` to         Output lines of stream w,
                           ``128 + 16w + 15``       128 lines (2 KB)
=========================  =======================  =========================

4.3 History lines
-----------------

The history of a stream is numbered in lines. Dictionary lines are 0 to 255,
and output line ``k`` is history line ``256 + k``. The addresses follow from
the formulas in the table below, where ``q`` is the output position of the
match's first byte, ``s`` the stream's slot and ``w`` its stream ID. Divisions
are integer divisions.

=================================  ========================================
Quantity                           Formula
=================================  ========================================
History byte of match byte ``i``   ``b = 4096 + q + i - offset``
History line and lane              ``h = b / 16``, lane ``b mod 16``
Bank                               ``h mod 8``
Word, dictionary line (h < 256)    ``32s + h / 8``
Word, output line ``k = h - 256``  ``128 + 16w + (k / 8) mod 16``
=================================  ========================================

The two lines that an unaligned 16-byte read needs are consecutive and
therefore lie in different banks, including the step from dictionary line 255
(bank 7) into output line 0 (bank 0).

Output line ``k - 128`` shares its bank and word with line ``k``. It is
overwritten only when line ``k`` is complete and leaves its write buffer,
after the steps that produce into line ``k`` have read their sources. An
offset of 2,048 into the output is therefore served at any alignment. The
valid offsets are those of the interface specification, section 4.2.

5. Step rules
=============

5.1 Steps
---------

A step produces lanes ``a`` to ``b`` of one destination line of one stream,
with ``a`` the output position modulo 16. It holds at most one match segment.
Literal bytes can stand on either side of it: the leading literals of the
current record before the match, and after a match that ends inside the line,
leading literals of the next record of the same packet (trailing literals).
The next record's match starts in a later step. A step never crosses a
packet boundary.

A step takes trailing literals only when all of the conditions below hold.
It then takes as many of them as fit in the line.

* The step holds no literal byte of its own record.
* The current record is not known to end the packet.
* The next record's literal run is at most 16 bytes, and every byte that the
  step could take has arrived.
* The next record lends all its literal bytes only when it has a match and
  is not the last record of its SEQ beat. Otherwise it keeps one, so that a
  record that could end the packet writes its own last literal byte and its
  step can carry ``m_axis_tlast``.

5.2 Copy sources
----------------

The source of a match depends on its offset ``d``, as shown in the table
below, for a step that produces into line ``k``.

============  ====================  ======================================
Offset        Source lines          Taken from
============  ====================  ======================================
1 to 15       ``k - 1`` and ``k``   Context previous and partial lines
16 to 31      ``k - 2``, ``k - 1``  Bank or bypass, context previous line
32 and more   ``k - 2`` and older   Bank or bypass, two lines
============  ====================  ======================================

The context previous line is written in stage 7 and already holds the
output of the step one cycle ahead when the next step reads it in its own
stage 7. An OPEN preloads the previous line with dictionary line 255 of its
slot by a control step that reads bank 7, so that line 255 serves as the
previous line of output line 0.

5.3 Short offsets
-----------------

A match with ``d`` under 16 reads no bank. Its source is the 32-byte vector
``V``, the context previous line followed by the partial line with this
step's leading literals merged. In the step where the match starts at lane
``m``, lane ``j`` (``m`` or above) takes
``V[16 + m - d + ((j - m) mod d)]``. Later steps of the match start at lane 0,
and lane ``j`` takes ``prev[16 - d + (j mod d)]``, which holds the same byte
as the copy rule. Because the source is always in the context, a short-offset
match of any length does not read a window line that the window has since
overwritten. The 5-bit source index of each lane is computed in stage 5, with
``(j - m) mod d`` taken from a table of 256 entries, which leaves stage 7 a
32:1 byte select per lane.

5.4 Bank and bypass
-------------------

A copy step with an offset of 16 or more reads the lines that section 5.2
gives from their banks, and the OPEN step reads dictionary line 255 the same
way. The bypass compares physical addresses (bank and word), so the same
bypass serves window lines and freshly loaded dictionary lines. For a read
granted in cycle ``g``, the macro is read in cycle ``g + 1`` and returns the
line if its write was granted before ``g``. Otherwise the line is, in cycle
``g + 2``, in one of the places below, the youngest taking precedence:

1. the completed-line register of stage 8,
2. the bank's write buffer, the newer entry first,
3. the buffer entry that drained in cycle ``g + 1``.

Each bank's write buffer is a ring of two entries with head and tail
pointers. A drained entry keeps its line in place, and the credit rule
lets no push reach it before the cycle after it drained, so the entry that
drained in ``g + 1`` still holds its line in ``g + 2``. The bank input
registers therefore drive only the macro and feed no bypass, which keeps
every bypass source in the strip below the band.

The choice is made in cycle ``g + 1``, in the strip, for each bank: the
granted step's read words are compared with the waiting entries and with
the lines pushed in that cycle, and the completed-line register of cycle
``g + 2`` is foreseen from the merge stage. The result is registered per
bank, so stage 6 keeps only an AND-OR select of the macro output or one
entry in each bank, then across the banks. The context previous line covers
line ``k - 1``, which is the only line of the same stream that the step one
cycle ahead can be completing.

5.5 Write buffers
-----------------

Each bank has a write buffer of two lines, drained in order, and two
credits. Reads take the bank first, and a buffer drains in any cycle in which
its bank is not read. A full buffer takes its bank: a step that reads a bank
whose buffer holds two lines waits in grant, and the buffer drains. A step
that completes a line of bank ``b`` takes a credit of bank ``b`` at grant,
or waits there if none is left, and the credit returns when the line drains.
The credits count lines present and reserved, while a full buffer counts
only lines present. A step that waits in grant requests no bank.

A DICT beat carries two lines, for banks ``2p`` and ``2p + 1`` with ``p``
the beat number modulo 4. It waits in the dictionary register until both
banks have a credit, and the next DICT beat waits at parse. A dictionary
line takes its credit ahead of a step's grant in the same cycle, and a
buffer can take a completed line and a dictionary line in one cycle.

5.6 Egress credits
------------------

The egress FIFO holds eight beats and the output register one, which gives
nine credits. Every data step takes a credit at issue. A step that leaves no
beat returns it in stage 7, and a beat returns it through a register when it
leaves on ``m_axis``. Back-pressure on ``m_axis_tready`` therefore stops
issue and does not hold a step in flight.

5.7 Packet end
--------------

Each stream keeps a mask of the lanes produced but not yet sent. The end of
a packet is a flag on its last SEQ entry. A separate END entry is queued only
for a packet without a SEQ beat, for a packet in which an event entry
follows the last SEQ entry, and for a packet whose ``s_axis_tlast`` beat is
a beat of the wrong kind. Each entry also carries a flag that the packet's
literal beats were discarded as excess (section 5.9).

The last step of a packet's last record carries ``m_axis_tlast`` when the
record is known to be the packet's last, by the rule of the interface
specification, section 4.3, and no literal byte of the packet is left.
Otherwise the scheduler runs the packet end as an END step. It closes the
packet with the incomplete line's new bytes, or with an empty beat, and
``m_axis_tlast``, and gives ``LIT_EXCESS`` when literal bytes are left or
were discarded. This also closes a packet whose last record is refused. A short record closes its
packet in its own step. A packet that produced no byte sends no beat.

5.8 Configuration and events
----------------------------

Commands are decided at parse by ``dcmp_dict`` in ingress order, where the
stream open table and the slot counts change, and enter the sequence queue
as entries. An OPEN or CLOSE acts on the stream context when the scheduler
takes its entry. An OPEN resets the stream position and issues the step that
reads dictionary line 255 (section 5.2). A CLOSE passes the pipeline as a
step without data.

``dcmp_dict`` counts the accepted CLOSEs in flight, from parse until their
step passes stage 7 behind every step of their stream. A LOAD or OPEN waits
at parse while the count is not zero. It must be a count, because a flag set
by two CLOSEs back to back is cleared when the first leaves (section 12.2,
F1). An OPEN also waits while the dictionary register holds a line, so that
the last line of a LOAD has reached its write buffer, where the bypass can
see it.

A LOAD is decided at its CFG beat. An accepted LOAD marks its slot not
loaded at once, writes its DICT beats into the slot and queues its
``LOAD_OK`` or ``LOAD_BAD`` entry at the packet's ``s_axis_tlast`` beat,
where the slot becomes loaded if the LOAD was well formed. A refused LOAD
queues ``LOAD_IN_USE`` at the CFG beat and writes nothing. A data packet for
a stream that is not open, and a beat of the wrong kind, are queued as event
entries. Events ride on steps and leave from the stage after the grant,
through the event output register, one per cycle in queue order.

A CFG or DICT beat inside a data packet whose last SEQ entry is still open
is counted instead, because that entry holds the queue until a later beat
of the packet closes it, and queued event entries behind it could fill the
queue and stop parse. The count (two bits) gives its ``BAD_BEAT`` events
as steps of their own whenever the scheduler stands at that entry and has
no other step to issue, which the interface specification allows, since
the order of a ``BAD_BEAT`` against the record events of its packet is
free. A fourth such beat waits while the count is full, and the beat that
ends the packet waits until the count is empty, so the events leave ahead
of every event of a later packet.

5.9 Literals
------------

The literal buffer is shared by all streams in ingress order. A LIT beat
without a byte takes no entry. Each SEQ entry has a literal limit, which
closes when the next SEQ beat or the end of the packet arrives. A step that
needs literal bytes waits at issue, and takes fewer bytes than it wants only
when waiting cannot bring more, as when its limit is closed or the buffer is
full. A record that finds fewer bytes than its ``litlen`` under a closed
limit is short, and leftover bytes at the end of a packet are excess, both
as the interface specification, section 4.4, defines them. Literal bytes do
not cross ``s_axis_tlast``, so a packet's bytes cannot hold buffer entries
that a later packet needs.

Within a packet, the buffer can fill with bytes that no parsed record takes:
excess bytes, bytes that a dropped packet would have taken after a short
record, or early bytes for a later SEQ beat. Their entries would be freed
only at the packet's end, which a later beat brings. Parse therefore
discards a LIT beat, and every later LIT beat of its packet, when the
buffer is full and the scheduler has nothing to run until the queue
changes, with every release of an entry already applied. The scheduler
registers that state, and parse uses it only when no entry was queued or
closed in the cycle before. In a packet that keeps to the limit of the
interface specification, section 3.3, such a beat holds only excess bytes.
The entry that ends the packet then carries the excess flag of section 5.7,
and the beat that carries ``s_axis_tlast`` no longer marks the last literal
byte of a record.

A step reads its literal bytes in stage 5 as a 16-byte run, from one entry,
or from two adjacent entries when the first holds 32 bytes.

6. Clocks and modes
===================

There is one clock, ``clk``, which enters from the south edge. It has two
modes, ``func`` at 833 ps with ``scan_en`` low, and ``shift`` at 10 ns with
``scan_en`` high. The timing targets of both revisions are given by the table
below.

=====================  ===========  ===========  ==========================
Target                 A0           B0           Note
=====================  ===========  ===========  ==========================
Setup uncertainty      25 ps        25 ps
Hold uncertainty       5 ps         10 ps        SRAM inputs sized for B0
Max transition, data   150 ps       110 ps
Max transition, clock  80 ps        80 ps
OCV                    5%           5%           early and late
SLVT share of cells    32% at most  32% at most  LVT is the base flavour
=====================  ===========  ===========  ==========================

Clock gates are ICG cells behind ``dcmp_clock_gate``, with the test enable on
``scan_en``. There is one for each stream context, one for each bank write
buffer and one for each literal buffer entry, which makes 20 at eight
streams.

Every flip-flop is a scan flip-flop except the two of the reset synchronizer.
The flip-flops are swapped for scan flip-flops after the floorplan and
stitched into eight chains by location after the first global placement.
``scan_en`` is driven through its own buffer tree.

Each SRAM clock pin is driven by its own BUFx12f beside it, which a
repeater in the bank's channel feeds from a tap on the register clock tree
chosen for an early offset. The pin loads 25 fF, and the feed from a tap
near the root is up to 200 um long, so both stages keep the clock nets
within 80 ps. The offset is sized at FF, where
the macro's hold does not shrink (section 10.3). The clock tree is frozen
for B0, so A0 already carries the B0 hold margin at the SRAM inputs.

7. Reset
========

The block has one clock domain, and a reset always resets the whole block.
``rst_n`` passes ``dcmp_sync`` and all other flip-flops are reset
synchronously from its output. The ports in and after reset behave as the
interface specification, section 7, gives.

Reset clears the slot table, the stream open table, all contexts, the queues,
the write buffers and the credit counters. Beats and events in flight are
lost. The banks keep their content but are never read before being written
again, because a slot must be loaded again before a stream can open on it, and
a stream reads only output lines it has produced since its OPEN. The reset
acts through the D input of each scan flip-flop and does not disturb a scan
shift.

8. Floorplan
============

8.1 Core size
-------------

Utilization is the area of the standard cells, taps included, and of the
macros over the core area. The core is sized for 56% utilization of the
routed design, with an aspect of 1.6:1, long side east-west. The scan swap,
repair, the clock tree and the hold buffers grow the synthesized cell area,
so the core is sized from the growth that the routed layout of run r09 gave
(33.64%). The floorplan sets the height first, to the nearest whole group of
eight rows, and takes the width from it, up to the next step of four sites,
so that the die keeps within its goal of 39,300 um2. The derivation is given
by the table below.

===============================  ================  ===========================
Quantity                         Value             Derivation
===============================  ================  ===========================
Macro area                       11,236 um2        8 x 16.72 x 84.0 um
Standard cells, synthesized      7,302 um2         ``make syn`` at 0d2e560
Standard cells with taps,        9,758 um2         ``make check_metrics`` on
routed (run r09)                                   the routed layout of r09
Growth, synthesis to routing     33.64%            9,758 / 7,302
Core area, sized                 37,490 um2        (7,302 x 1.3364 + 11,236)
                                                   / 0.56
Core height                      153.360 um        ``sqrt(A / 1.6)``, to the
                                                   nearest of 71 groups of
                                                   2.16 um
Core width                       244.512 um        A / height, up to a step
                                                   of 0.216 um
Core area                        37,498 um2        244.512 x 153.360 um
Die width x height               248.832 x         core and a 2.16 um margin
                                 157.680 um        on every side (39,236 um2)
Area left to standard cells      26,263 um2        core less macros
===============================  ================  ===========================

The routed design must fill 55.5 to 56.5% of the core. The placed design
lacks the clock tree and hold buffers, which added 2.34% to the cell area
from detailed placement to routing in run r09, so the floorplan check grows
the placed cell area by that share and holds the result to the same band.

Release 1.0 was built on an earlier outline, sized from the first placed
run's growth of 30% and 5% more for the tree, with both sides rounded up: a
core of 245.592 x 155.520 um and a die of 249.912 x 159.840 um (39,946 um2).
Its routed layout filled 54.97% of that core, and the die is over the goal.
The RTL was frozen at 0d2e560 and is not changed by the new outline. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

8.2 Bank band
-------------

The banks stand in one band along the north edge, flush with it, as four
facing pairs. The macro's pins are on its west edge in the unmirrored
orientation (R0). In each pair the even bank is mirrored (MY) and stands to
the west, so that the pins of both banks face a shared channel of 12 um. Pairs
stand back to back, with bank 0 at the west end. The band takes the sizes
given by the table below.

===============================  ==============  ==========================
Quantity                         Value           Derivation
===============================  ==============  ==========================
Pair width                       45.44 um        16.72 + 12 + 16.72
Band width                       181.76 um       4 pairs
Band left free                   62.75 um        244.512 - 181.76, both ends
Band height                      84.0 um         macro height
Nets at a channel mouth          534             2 x (138 inputs, 128
                                                 outputs, clock)
Vertical tracks at the mouth     770             12 um on M3, M5, M7 at
                                                 36, 48 and 64 nm
Channel cell density             about 15%       2 x 138 input registers
                                                 in 1,008 um2, with buffers
===============================  ==============  ==========================

The channel holds only the two banks' input registers and the SRAM clock
buffers and repeaters. The 534 nets leave through its south mouth and take about 70% of
the vertical tracks there before the power straps, which is why no other
cells are placed in the channel.

8.3 Placement of the units
--------------------------

A strip along the south edge of the band holds the write buffers and the
bank and bypass selects, each below its pair. The strip leaves the mouth of
each channel free, since the channel's nets turn down there, and is 18.90
um high, so that its registers fill 35% of its five parts. The scheduler, the read
alignment network and the stream contexts lie below the strip at the centre.
The ingress parser and literal buffer lie at the west end, and the egress
FIFO and the event output registers at the east end. The reset synchronizer
lies near the south centre beside the clock and reset pins.

8.4 Pins
--------

The pins are placed by group as given by the table below. Signals route on M1
to M7. Each pin keeps the edge, order and offset that it had in release 1.0,
because the top level is wired to them. The pin plan (``flow/pin_plan.txt``)
gives each offset from the die's lower left corner along the pin's edge, and
every offset lies within the edges of the present outline.

=======  ===========================================  =====  ==============
Edge     Ports                                        Pins   Layers
=======  ===========================================  =====  ==============
West     ``s_axis_*``                                 296    M4
East     ``m_axis_*``, ``evt_*``                      160    M4
South    ``clk``, ``rst_n``, ``scan_en``,             19     M5
         ``scan_in``, ``scan_out``
=======  ===========================================  =====  ==============

8.5 Power grid
--------------

The standard-cell rows have rails on M1 and M2. Straps run on M5 and M6,
and on M7, M8 and M9, with the block's supply pins on M9. The macros' power
pins are M4 stripes, which the vertical M5 straps cross and connect.

Static IR drop must stay within 3% of the supply on each rail, with each SRAM
counted at 4 mW (32 mW for the eight). The block is one flat level and takes
the whole 3%.

9. Throughput
=============

9.1 Sustained workload
----------------------

The sustained workload runs eight streams, which send packets of 16 sequences
in turn. Literal runs are 0 to 15 bytes and matches 16 to 160 bytes. Of the
offsets, 10% are under 32 bytes, 60% from 32 bytes to 2 KB and 30% reach into
the dictionary. Each SEQ beat holds four records and is followed by their
LIT beats, and the packet's last beat carries ``s_axis_tlast``. One
dictionary load is made every 64 packets, into a slot that no stream uses, and no stream reaches output byte 65,535, beyond which
no offset reaches the dictionary. The workload run of the testbench prints
``FIGURE beats_per_kcycle N``, the egress bytes divided by 16 per 1,000
cycles from the first to the last beat, which must be at least 900.

9.2 Step bound
--------------

Because a step holds at most one match segment, each record costs at least the
step in which its match ends. Unless the next record's literals fill the rest
of that line, the step leaves lanes empty, and the workload cannot reach one
beat per cycle even without any bank conflict. For this reason a step also
carries leading literals of the next record after its match, under the
conditions of section 5.1.

9.3 Estimate
------------

The bound was estimated before the RTL with a short Python model of the step
rules of the plan, whose trailing literals had none of the conditions of
section 5.1. It draws random records with literal runs uniform over 0 to 15
bytes and matches uniform over 16 to 160 bytes, in packets of 16 records
sent by eight streams in turn, each stream keeping its own output position.
It cuts each packet's output into line-aligned steps, with and without
trailing literals, and divides the bytes by 16 and by the number of steps.
It leaves out write-buffer stalls, the dictionary loads and the OPEN and
CLOSE control steps. The results are given by the table below, each for
320,000 records. Three seeds agreed within 0.0003.

===========================================  ==============  ==============
Case                                         Without         With
                                             trailing        trailing
===========================================  ==============  ==============
One unbroken packet                          0.864           0.927
Packets of 16 in turn, no closing step       0.864           0.923
Packets of 16, one closing step each         0.856           0.914
===========================================  ==============  ==============

Without trailing literals the step rules alone miss 0.9. With them, the
estimate is 0.923 beats per cycle when the last record of each packet is known
final, and 0.914 when each packet needs a closing step. A packet of the
workload takes about 103 steps for about 1,528 bytes. Bank conflicts arise
only when a write buffer is full, and the dictionary loads add two line
writes per cycle for 128 cycles in about 6,600. Their cost is not estimated
here.

9.4 Measured
------------

The workload run of the testbench on the RTL gave the figures in the table
below, one run for each seed. The sign-off bench run on the RTL uses seed 1.

========  ============================
Seed      ``FIGURE beats_per_kcycle``
========  ============================
1         912
2         913
3         914
4         917
5         914
6         915
7         910
8         917
========  ============================

Every seed meets the target of 900, the lowest by 1.1%. The measured rate
lies close to the estimate with a closing step per packet, although it also
pays for the narrower trailing rule of section 5.1, write-buffer stalls, the
load and the OPEN steps. Their separate costs were not measured.

10. Sizes and margins
=====================

10.1 Queues and buffers
-----------------------

The main sizes are derived as given by the table below.

====================  ===========  ========================================
Item                  Size         Derivation
====================  ===========  ========================================
Sequence queue        4 entries    An entry is held from parse until its
                                   last record issues, and a SEQ entry also
                                   until the next SEQ beat of its packet
                                   closes its literal limit. One entry
                                   executes while the next waits complete,
                                   so the next record is taken without a
                                   bubble. Two more hold the event, command
                                   and END entries that can stand between
                                   them. Beats of the wrong kind behind an
                                   open SEQ entry are counted and take no
                                   entry (section 5.8). The skid register
                                   takes the beat that arrives after parse
                                   stops, so no entry is kept for it.
Literal buffer        4 beats      Two beats hold 64 bytes, more than the
                                   60 literal bytes of a four-record beat
                                   of the workload. Two more let the next
                                   beat's literals arrive while these are
                                   read.
Write buffer          2 lines      A credit is taken at grant (cycle 4) and
                                   returns at the drain, in cycle 9 at the
                                   earliest, so it is out for five cycles.
                                   One stream completes a line in a given
                                   bank every 8 cycles, which keeps about
                                   0.6 of a credit in use, and a dictionary
                                   load adds a line every 4 cycles, held
                                   for about two. About 1.1 of the two
                                   credits are in use on average during a
                                   load (estimate).
Egress FIFO           8 beats      A credit is taken at issue (cycle 3) and
                                   returns through a register after its
                                   beat leaves in cycle 8, so it can be
                                   taken again in cycle 10. Seven credits
                                   sustain one beat per cycle with
                                   ``m_axis_tready`` high. The eight
                                   entries and the output register give
                                   nine, two more for gaps in
                                   ``m_axis_tready``.
CLOSE count           4 bits       An accepted CLOSE needs an open stream,
                                   and an OPEN waits while any CLOSE is in
                                   flight, so at most 8 are in flight.
Window                2 KB         128 lines, 16 words in each bank. Eight
                                   windows and four 4 KB slots fill 32 KB.
Latency               8 cycles     Section 3. Counted from the handshake,
                                   as the latency run does for an idle
                                   engine, 8 cycles leave two of the limit
                                   of 10. From the take it is 6.
====================  ===========  ========================================

10.2 Flip-flop count
--------------------

The flip-flops of the netlist synthesized from the RTL as built, at eight
streams, are grouped by register name in the table below (run r30). Apart
from the two synchronizer stages, the 11,969 flip-flops make eight scan
chains, one of 1,495 and seven of 1,496.

=========================  ===============  ===============================
Storage                    Flip-flops       Content
=========================  ===============  ===============================
Ingress and skid register  591              2 x 294, valid and ready
Sequence queue             1,322            4 x 314, limits, pointers,
                                            closed, end and excess flags
Literal buffer             1,062            4 x 256, counts and pointers
Dictionary register        266              256 data, bank pair and word
Parser state and tables    127              packet state, stray-beat
                                            count, slot and stream tables,
                                            CLOSE count
Scheduler                  540              record, step and grant
                                            registers, 8 x 17 positions,
                                            credits
Stream contexts            2,176            8 x (2 x 128 + 16)
Bank input registers       1,104            8 x 138
Write buffers              2,248            8 x (2 x 136 + 9), lines,
                                            words, pointers and picks
Stage 5 to 8 registers     1,178            masks, indices, source and
                                            literal lines, context selects,
                                            completed line
Egress                     1,352            9 x 148, pointers, events
Reset synchronizer         3                two stages, release register
=========================  ===============  ===============================

10.3 SRAM clock offset
----------------------

The macro has a typical view only, with a setup and hold of 50 ps and a clock
to output of 218 ps (240 ps with the 10% sign-off derate on typical-only
instances). Its hold therefore does not shrink at FF, while the clock offset
does. The offset is sized at FF for the B0 hold uncertainty, as given by
the table below.

==================================  ==========  ===========================
Quantity                            Value       Source
==================================  ==========  ===========================
Macro hold                          50 ps       Liberty view
Hold uncertainty, B0                10 ps       target
Hold slack required                 10 ps       target at SRAM inputs
Input register clock to Q, FF       36 ps       SDFHx1 LVT, 20 ps slew
Offset needed at FF                 34 ps       ``50 + 10 + 10 - 36``
FF to SS delay ratio                about 1.9   SDFHx1 LVT tables
Offset at SS                        60-70 ps    estimate
==================================  ==========  ===========================

These figures rest on the macro's typical-only view and are estimates. OCV
on the clock branches after their common point is not in them and comes out
of the 10 ps of slack, so the runs after clock tree synthesis and after
routing must show the hold slack at the SRAM inputs at FF. Setup into the
SRAM keeps more than 500 ps of slack at SS (833 ps less the offset, 25 ps
uncertainty, 50 ps setup and about 70 ps clock to Q). The read path gains the
offset. The bank data arrives about 175 ps after the main clock edge at SS
and leaves about 600 ps for the bank select and bypass of stage 6.

10.4 Port budgets
-----------------

Input and output delays are taken against the mean clock arrival at the
registers. The budgets at SS are given by the table below.

=========  ========  ===========  ======  ==================================
Path       Outside   Uncertainty  Inside  Use inside
=========  ========  ===========  ======  ==================================
Input      300 ps    25 ps        508 ps  Pin to register, less its setup
Output     420 ps    25 ps        388 ps  Clock to Q (about 70 ps), wire
                                          and output buffer
=========  ========  ===========  ======  ==================================

Outputs come from flip-flops, and inputs reach their first register through
a short path.
The widest input fan-outs are ``s_axis_tvalid`` into the ingress register
(about 300 flip-flops) and ``m_axis_tready`` into the egress FIFO head (about
150), each of which needs a buffer tree within its 508 ps. The events are
produced by the scheduler at the centre and take one register stage at
the east end before the pins. The shift mode keeps the same shares of its
period, 3.6 ns for inputs and 5.04 ns for outputs.

10.5 Stage budget
-----------------

The logic of a stage is kept under about 600 ps at SS. Of the 833 ps,
25 ps go to uncertainty, about 70 ps to clock to Q and about 28 ps to setup of
an SDFHx1, which leaves about 710 ps. About 35 ps of OCV on such a path and
the wire and skew take the rest.

10.6 Hold margins
-----------------

A0 is closed with 5 ps of hold uncertainty and B0 with 10 ps, so a path with
less than 5 ps of hold slack in A0 must be fixed by the ECO. The ECO may add
or resize at most 4% of the standard-cell instances (about 2,000 at 50,000
cells) and displace at most 2% of the rest, and hold buffers may take at
most 8% of the standard-cell area after it (about 740 um2 at 9,300 um2). The
1,104 SRAM inputs are kept out of this budget by the offset of section 10.3.

11. Verification
================

The reference model is ``tb/dcmp_model_pkg.sv`` and the self-checking
testbench is ``tb/dcmp_tb.sv``. The testbench compares the egress beats and
events with the model. Its runs are selected by ``+test=NAME`` and listed in
the table below.

==================  ========================================================
Run                 Content
==================  ========================================================
``workload``        Sustained workload of section 9.1, prints
                    ``FIGURE beats_per_kcycle``, gives the activity for power
``latency``         Conflict-free single- and four-record beats, prints
                    ``FIGURE first_beat_cycles``
``reset``           Reset alone in mid-traffic, and a beat in the first
                    cycle after reset ends
``config``          All command outcomes and event codes
``close_load``      CLOSE and LOAD right after a long dictionary copy, OPEN
                    reusing the stream ID
``short_offset``    Offsets 1 to 15 after literal runs of 0 to 15 bytes at
                    every alignment, and matches longer than the window
``bypass``          Offsets 16 to 256 in steps of one under bank pressure
``literals``        Literal-heavy packets of eight streams in turn, short
                    and excess literals
``packet_end``      Packets ending at every alignment, a refused last record
                    and a packet without output
``window_edge``     Offsets 2,032, 2,033, 2,048 and 2,049 at aligned and
                    unaligned positions
``backpressure``    ``m_axis_tready`` low for long and random spells
``random``          Random traffic and commands over all streams and slots
==================  ========================================================

``FIGURE first_beat_cycles`` is the worst over conflict-free sequences,
counted from the ingress handshake for a sequence that reaches an idle engine
and from the scheduler's take for the later records of a beat. It must be at
most 10.

All twelve runs pass on the RTL in the sign-off bench run, which gave
``FIGURE beats_per_kcycle 912`` and ``FIGURE first_beat_cycles 8``. The
figures of section 9.4 and the counts of sections 1.2 and 10.2 are measured.
The testbench has not been run on a netlist for this document.

12. Protocol models
===================

12.1 Models
-----------

Two Murphi models check the configuration protocol and the write staging.
``make model`` runs both, each with a limit of 300 s. The last runs gave the
results in the table below.

=======================  ===========  ======  ==============
Model                    States       Time    Result
=======================  ===========  ======  ==============
``model/config.m``       1,243,410    17 s    No error found
``model/pipeline.m``     3,669,536    70 s    No error found
=======================  ===========  ======  ==============

``model/config.m`` covers the configuration and sequence messages of two
streams and two slots. Beside the design's order of parse, queue, take and
pipeline it runs a reference that executes every beat at its handshake, and
a message that a state does not expect is an error. It checks that no step
reads a slot that a LOAD writes, that steps read loaded slots, that the slot
counts are exact, that the events match the reference in order and that the
pipeline drains. A LOAD has two DICT beats instead of 128, one SEQ beat makes
one step, the queue and the pipeline are two entries deep, and dictionary
lines are written at parse. LIT beats, the literal faults and the per-record
checks are left out, and the dictionary length is only good or bad.

``model/pipeline.m`` covers the write staging, the write buffers, the bank
ports and the bypass cycle by cycle, for two streams and two banks. A window
holds four lines per stream, and a line is represented by its number modulo
8, the version that its one write leaves in the bank word. Stream 0 runs
every kind of step, and stream 1 only completes lines without bank reads, to
fill the write buffers and the egress. The model numbers its stages one below
section 3, because it has no take stage. It checks that every read returns
the right version, that the context previous line is current, that each bank
word is written in line order and that no credit overruns. Deadlock is
checked as a grant stall of 8 cycles and by the verifier's check for states
with no successor. The model leaves out copies of stream 1, the source pair
of lines ``k - 3`` and ``k - 2``, dictionary lines, offsets under 16, literal
bytes, partial beats at a packet end and an egress FIFO deeper than two
beats.

Each model was also run once with a fault planted, and both faults were
found. In the configuration model a LOAD that does not wait for a CLOSE in
flight is accepted while the read of slot 0 by an OPEN is in flight. In the
pipeline model a bypass without the bank input register returns a stale
line. The RTL has since moved that bypass source from the bank input
register to the buffer entry that drained in the same cycle (section 5.4),
which holds the same line at the same time, so the model's finding stands
for it.

12.2 Findings
-------------

The findings of the models and the decisions that they required are listed
in the table below, with the testbench coverage of each.

+----+--------------------------------------------+-------------------------+
| ID | Finding                                    | Bench test              |
+====+============================================+=========================+
| F1 | The CLOSEs in flight must be counted. With | Not yet covered. The    |
|    | a flag, two CLOSEs back to back clear it   | test needs LOAD of slot |
|    | when the first leaves, and a LOAD is       | 1, OPEN of streams 0    |
|    | accepted into a slot whose second stream   | and 1 on it, 40         |
|    | still has an open context.                 | dictionary copies on    |
|    |                                            | stream 1, CLOSE 0 and   |
|    |                                            | CLOSE 1 back to back    |
|    |                                            | and LOAD of slot 1. The |
|    |                                            | LOAD waits until stream |
|    |                                            | 1's last beat, then     |
|    |                                            | ``CLOSE_OK`` twice,     |
|    |                                            | ``LOAD_OK`` and correct |
|    |                                            | data follow.            |
+----+--------------------------------------------+-------------------------+
| F2 | An OPEN reads dictionary line 255 of its   | Not yet covered. The    |
|    | slot, so it counts as a reader of the slot | test needs OPEN of s on |
|    | until its step leaves the pipeline.        | k, CLOSE s and LOAD k   |
|    |                                            | back to back, OPEN of s |
|    |                                            | on k and a copy from    |
|    |                                            | the end of the          |
|    |                                            | dictionary.             |
+----+--------------------------------------------+-------------------------+
| F3 | A LOAD is decided at its CFG beat and its  | ``config``: a refused   |
|    | event entry is queued at the packet's      | LOAD followed by copies |
|    | ``s_axis_tlast``. An accepted LOAD marks   | from the old            |
|    | the slot not loaded at the CFG beat, and a | dictionary, LOADs of 0, |
|    | refused LOAD writes nothing.               | 50 and 130 DICT beats,  |
|    |                                            | the last followed by    |
|    |                                            | ``OPEN_NO_DICT``. Not   |
|    |                                            | yet covered: 127 and    |
|    |                                            | 129 DICT beats.         |
+----+--------------------------------------------+-------------------------+
| F4 | A beat other than DICT inside a LOAD makes | ``config``: SEQ beat    |
|    | it malformed with its one ``LOAD_BAD``. A  | inside a LOAD, NOT_OPEN |
|    | ``NOT_OPEN`` or ``BAD_CMD`` packet gives   | packets with a later    |
|    | only its one event. Beats after the CFG    | LIT beat, beats after   |
|    | beat of an OPEN or CLOSE, and packets that | OPEN and CLOSE, DICT    |
|    | start with DICT, give one ``BAD_BEAT`` a   | packets. Not yet        |
|    | beat.                                      | covered: a BAD_CMD      |
|    |                                            | packet of more than one |
|    |                                            | beat.                   |
+----+--------------------------------------------+-------------------------+
| F5 | The bypass of section 5.4 suffices, and no | ``bypass``              |
|    | holding register after the write is        |                         |
|    | needed. The context previous line always   |                         |
|    | holds line ``k - 1``, and each bank word   |                         |
|    | is written in line order.                  |                         |
+----+--------------------------------------------+-------------------------+
| F6 | A full buffer takes its bank by the lines  | ``bypass``,             |
|    | present, while the credit check at grant   | ``workload``            |
|    | counts lines present and reserved. A step  |                         |
|    | refused at grant requests no bank. No      |                         |
|    | deadlock or credit overrun was found.      |                         |
+----+--------------------------------------------+-------------------------+

13. The 1.3 GHz grade
=====================

13.1 Purpose
------------

Six engines at the measured 912 beats per 1,000 cycles (section 9.4) carry
841 Gb/s at 1.2 GHz and 911 Gb/s at 1.3 GHz. A grade of the same block at
1.3 GHz lets the same six engines serve a 900 Gb/s part, which needs
0.9014 beats per cycle: 900 Gb/s / 6 / 128 bit / 1.3 GHz. Its workload
bar is therefore 902 beats per 1,000 cycles, not 900, which would give
898.6 Gb/s.

The grade is a third configuration, ``dcmp_1300``, beside A0 (``dcmp``)
and B0 (``dcmp_b0``). It shares with A0 the RTL frozen at 0d2e560 with
``NUM_STREAMS`` at 8, the testbench, the core and die of release 1.1, the
pin plan (``flow/pin_plan.txt``), the bank band, the channel fences, the
write-buffer strip in five parts, the power grid and the eight scan
chains. Its pins, their order and the outline equal A0's routed DEF, so
the top can take either part. A0 and B0 stay as released in 1.1.

13.2 Targets
------------

A part taped out after the reliability review of the B0 stepping carries
its margins, so the grade is built to B0's targets from synthesis on, not
by an ECO. Its targets are given in the table below.

==============================  =============================================
Target                          Grade
==============================  =============================================
``func`` clock                  769 ps (1.3 GHz, rounded down) at SS, 0.63 V,
                                100 C
``shift`` clock                 100 MHz
Setup uncertainty               25 ps
Hold uncertainty                10 ps at FF, in both modes
Max transition                  110 ps on data, 80 ps on clock nets
Variation                       5% OCV, and the SRAM's 10% derate
Port budgets                    300 ps input and 420 ps output outside the
                                block; scan ports at 36% and 50.4% of the
                                shift period
SLVT share                      at most 32% of cells
Hold buffers                    at most 8% of standard-cell area
Static IR drop                  3% per rail, each SRAM at 4 mW
Layers                          signals on M1 to M7, power on M8 and M9
Workload                        at least 902 beats per 1,000 cycles
Latency                         first beat within 10 cycles
Die                             at most 39,300 um2
Utilization                     55.5 to 56.5% of the core, routed
==============================  =============================================

The port budgets stay in picoseconds: the decoder abuts the west edge and
the DMA is across the tile, and wire and a neighbour's clock-to-output do
not scale with the clock. Inside the block that leaves 469 ps less the
uncertainty for inputs and 349 ps for outputs. The reset port is bounded
to one period, 769 ps.

13.3 Configuration
------------------

The grade has its own design file, ``design_1300.json``, whose clock is
0.769 ns, since the bench takes ``+period_ns`` from the design file's
first clock and the power check runs at the constraints' period.
``design.json`` is A0's and B0's and is unchanged. Its constraint files,
``constraints/func_1300.sdc``, ``shift_1300.sdc`` and ``flow_1300.sdc``,
set the period before they read the shared clock and port files, so that
the clock and the reset bound take 769 ps, and set the hold uncertainty
and the data transition limit after them, since ``clock.sdc`` sets A0's
values and stays unchanged. The setup uncertainty and the clock-net limit
are A0's. A0's and B0's file lists and stamps leave the grade's files out.

The flow takes the grade as one variable, ``make GRADE=1300``, with its
netlist in ``build/syn_1300``, its layout in ``build/flow_1300`` and its
settings in ``flow/settings/grade_1300``, which each stage reads after its
own. The floorplan takes the core as figures, 244.512 x 153.360 um, and
does not size it from the grade's netlist.

13.4 Area budget
----------------

The die is fixed, so the utilization band fixes the cell area that the
grade may spend, as derived in the table below.

===============================  ================  ===========================
Quantity                         Value             Derivation
===============================  ================  ===========================
Core area                        37,498 um2        244.512 x 153.360 um
Macro area                       11,236 um2        section 8.1
Cells with taps at 56.5%         9,951 um2         37,498 x 0.565 - 11,236
Cells with taps at 55.5%         9,576 um2         37,498 x 0.555 - 11,236
A0, routed (run r13)             9,816 um2         ``make check_metrics``
Room over A0                     135 um2           9,951 - 9,816
B0's margins (run r14)           36 um2            sign-off cell area, B0
                                                   9,684 less A0 9,648
Room for speed                   about 99 um2      135 - 36
===============================  ================  ===========================

Threshold voltage costs no area, since SLVT and LVT share footprints, and
A0 used 11.8% SLVT against the cap of 32%. Upsizing, buffers and hold
buffers are spent where a path report calls for them. The floorplan check
grows the grade's placed cell area by the share that its own layout
measured from placement to routing (``flow/settings/grade_1300/checks.tcl``).

13.5 Flow settings
------------------

The grade's flow differs from A0's in these settings, each found at
placement or on the routed layout (runs r17, r18, r21 and r31):

* The flow's constraints give ``scan_en`` the whole period for setup.
  Sign-off holds it constant in both modes, and at 769 ps its budget of
  300 ps made setup repair chase the clock gates' test enables, which left
  the data paths 40 ps worse at placement.
* The placer's timing-driven sizing and setup repair choose cells under
  A0's transition limit of 150 ps, and the transition repair after each
  works to 110 ps with a margin of 20%. Under 110 ps in every step the
  placed cell area was about 400 um2 higher, 4% over A0's.
* Hold repair works to the 10 ps uncertainty with a margin of 3 ps.
* Hold repair pads with the kit's delay cells (HB1xp67 to HB4xp67), which
  the flow bars from every other step, and transition repair follows it.
  With buffers alone, 3,049 hold buffers took the routed layout to 56.60%,
  over the band (run r18); with the delay cells 2,460 took it to 56.42%
  (run r21).
* Timing-driven placement and setup repair give the slack beyond their
  target to area, and setup repair on global routes changes only the
  cells of the failing paths, where A0's sizes every cell there. Without
  these the routed layout filled 56.59%, over the band; with them it
  fills 56.33%, with 2,315 hold buffers (run r31). Both are options of
  the layout tool alone, kept in ``tools/layout/grade_1300``.
* Hold repair takes the inputs' minimum delay as -6 ps, where the
  constraints give 0, since the flow's timer read a scan input's hold
  5.4 ps better than sign-off (run r21). Sign-off keeps 0. The cause, a
  different reference register for the port delays and the layout tool's
  own extraction, is given in the design review (finding G1).
* After the detailed route, mending rounds hold every data pin to 1 ps
  under 110 ps by OpenROAD's extraction, with a stronger driver or a
  buffer halfway between the driver and the late loads
  (``flow/mend.tcl``).

14. Spare cells and a metal-only change
=======================================

14.1 Revisions
--------------

A block whose base layers have taped out takes a late change of function
in metal, on spare cells placed before tapeout. Release 1.3 adds both
steps beside A0, B0 and the 1.3 GHz grade, which stay as released in 1.2.
C0 is B0 with spare cells, the base that would tape out. C1 changes only
C0's metal, so that ``CLOSE_OK`` carries the slot of the closed stream.
Each is a script on a routed database, as B0 is, with its own sign-off
configuration. The five revisions are listed in the table below.

========  ==============  ======================  =====================  ===============
Revision  Configuration   Built from              Build folder           ``evt_slot`` of
                                                                         ``CLOSE_OK``
========  ==============  ======================  =====================  ===============
A0        ``dcmp``        RTL of 0d2e560          ``build/flow``         0
B0        ``dcmp_b0``     A0's routed database    ``build/eco``          0
Grade     ``dcmp_1300``   RTL of 0d2e560          ``build/flow_1300``    0
C0        ``dcmp_c0``     B0's routed database    ``build/c0``           0
C1        ``dcmp_c1``     C0's routed database    ``build/c1``           bound slot
========  ==============  ======================  =====================  ===============

C0 and C1 take B0's constraints (``func_b0.sdc``, ``shift_b0.sdc``) and
B0's limits: 833 ps at SS, 10 ps of hold uncertainty at FF in both modes,
110 ps on data and 80 ps on clock nets. Their pins, pin order and outline
are A0's.

14.2 Spare plan
---------------

The spares are planned as for a base that tapes out before any change is
known, so their places do not depend on C1. The block holds 30 clusters of
14 cells, 420 cells of 50.3 um2 in all. Every cell is LVT
(``_ASAP7_75t_L``). The inputs of the NAND and AND-OR cells are tied high
and those of the other cells low, so that every output rests at a known
level. Each cluster has a tie cell of each level and two tie nets,
``spare_NN_tie_lo`` and ``spare_NN_tie_hi``, which keeps tie wiring inside
the cluster. The cells of one cluster are given in the table below.

==========  ===============  ==========  ======  =======================================
Instance    Cell             Width (um)  Inputs  Use
==========  ===============  ==========  ======  =======================================
``flop``    ``DFFHQNx1``     1.080       low     State for a change. It is not a scan
                                                 flop, so the scan chains do not count it.
``nand4``   ``NAND4xp75``    0.756       high    Decode of four inputs
``nor4``    ``NOR4xp75``     0.756       low     Decode of four inputs
``oa22``    ``OA22x2``       0.540       low     AND of two OR terms
``ao22``    ``AO22x1``       0.486       high    2:1 select, or OR of two AND terms
``oa21``    ``OA21x2``       0.378       low     Term gated onto a function
``buffer``  ``BUFx4``        0.378       low     Strong driver for a long change net
``nand2``   ``NAND2x1``      0.324       high    Two-input gate, or an inverter with
                                                 its inputs joined
``nor2``    ``NOR2x1``       0.324       low     Two-input gate, or an inverter
``ao21a``   ``AO21x1``       0.324       high    Term added to a function
``ao21b``   ``AO21x1``       0.324       high    Second of the same, since changes of
                                                 function take this gate most
``delay``   ``HB1xp67``      0.216       low     Hold delay on a change path
``tielo``   ``TIELOx1``      0.162       none    Low tie of the cluster
``tiehi``   ``TIEHIx1``      0.162       none    High tie of the cluster
==========  ===============  ==========  ======  =======================================

The flop's clock and data are tied low. A cluster takes 6.210 um of row,
115 sites of 0.054 um.

Utilization counts the macros with the standard cells and taps over the
core (section 8.1), so the spares share with B0 the room below the band's
ceiling. The count of clusters follows from that room, as derived in the
table below.

=============================  ==============  =============================
Quantity                       Value           Derivation
=============================  ==============  =============================
Core area                      37,498 um2      section 13.4
B0, routed (run r14)           56.24%          ``make check_metrics``
Room below 56.5%               about 97 um2    37,498 x (0.565 - 0.5624)
One cluster                    1.677 um2       6.210 x 0.270 um
30 clusters                    50.3 um2        30 x 1.677 um2
Room left                      about 47 um2    97 - 50.3
=============================  ==============  =============================

The clusters stand on a grid over the standard-cell area, in proportion
to its cell area. The core is cut into 12 columns and 8 rows of tiles,
about 20.4 x 19.2 um each. The weight of a tile is the area of its
standard cells, taps and fillers aside. The 30 clusters are shared among
the tiles by the largest remainder of each tile's share of the total. A
tile with several clusters splits its cells by x into parts of equal
area, and each cluster's point is the area centroid of its cells.

No spare stands in the bank band, taken as the box of the macros with
their halo, which covers the channels between them. None stands in a
region either, which leaves out the channel fences, their keep-outs and
the write-buffer strip. The cells in these areas are left out of the
weights too. The west and east ends of the band's rows hold the ingress
and the egress logic and are part of the spared area.

Each cell of a cluster, the widest first, takes the free site nearest its
point in a row within 12 um of it. B0's rows are filled, so the free
sites are the filler runs. The flop's cell holds M2 shapes, so the flop
takes only a site where B0's M2 wires clear them by 40 nm.

14.3 Building C0
----------------

C0 is made by ``flow/spares.tcl`` on B0's routed database. The fillers
under the spares are removed, the spares are placed, and the sites left
free are filled again with fillers named ``C0_FILLER_*``. No other cell
moves. Each spare input is connected to its cluster's tie net of the
level that section 14.2 gives.

Only the 60 tie nets are routed. They are routed by ``flow/held_route.tcl``
in a scratch session read from the placed DEF, in which the wiring of
every other net is made special wiring, which the router takes as it
stands. The router would otherwise move neighbouring wires and clock
trunks, whatever their wire type, and B0 has about a picosecond of hold
slack at FF. The new wiring of the listed nets is then spliced into the
placed DEF by ``flow/splice_def.py``, which stops when the two DEFs define
different vias.

A spare whose pin the held wiring shuts in, leaving it no access point,
is written to a list of blocked sites, and so is a spare that a routing
marker names or comes within 3 um of. The spares are then placed again
without those sites. ``make c0`` allows eight attempts and writes
``c0.def``, ``c0.v``, ``c0.odb``, ``c0.gds`` and the spare list
``c0_spares.txt`` into ``build/c0``.

14.4 Function change of C1
--------------------------

In A0, B0, the grade and C0, ``CLOSE_OK`` gives ``evt_slot`` 0. In C1,
``CLOSE_OK`` carries in ``evt_slot`` the slot that the stream was bound
to, ``stream_slot[tid]`` when the CLOSE is parsed. ``CLOSE_IDLE`` and
every other event keep their fields, order and timing. The interface
specification, section 6, states both behaviours.

The change has two sites, and neither adds a register, port or pipeline
stage:

1. In the ingress, the ``CLOSE_OK`` entry takes the new input
   ``bound_slot`` in place of 0. The top connects it to
   ``stream_slot[cfg_tid]``, which ``dcmp_dict`` already selects for its
   slot count.
2. In the scheduler, the ``ITEM_CLOSE`` branch issues ``item_q.slot`` as
   ``event_slot``, as the LOAD and OPEN branches do.

``rtl/``, ``tb/``, ``design.json`` and the released scripts are not
changed, so A0, B0 and the grade rebuild as before. C1's RTL and bench are
the released files with ``eco/c1_rtl.patch`` and ``eco/c1_tb.patch``
applied by make to a copy in ``build/c1/src`` (``make c1_src``).
``design_c1.json`` names that copy, and C1's synthesis (``make c1_syn``,
into ``build/c1/syn`` with A0's script and constraints), its equivalence
reference and its reset check read it.

The bench patch gives ``CLOSE_OK`` the bound slot in the model and adds
the test ``close_slot``. It closes eight streams spread over the four
slots in another order than they were opened, re-opens one stream on each
slot in turn, refuses CLOSEs of streams last bound to slots 1 to 3, and
closes streams behind a LOAD that waits for a CLOSE. Every CLOSE carries
a slot field other than the bound slot, which the command ignores. The
test compares each CLOSE outcome at the port with its plan and fails
unless ``CLOSE_OK`` was seen on all four slots. A run of the patched bench
can name several tests, separated by commas, and ``close_slot`` runs
after ``close_load`` on the same engine. C1's design file lists them as
``+test=close_load,close_slot`` among its twelve runs.

14.5 The C1 patch
-----------------

No tool computes the patch. Each slot bit's register input also holds the
queue's enable and room logic and the step load of the bank-grant loop,
and a comparison of cones by register name gives hundreds of gates. The
patch is therefore designed at C0's nets, whose names are those of the
synthesized netlist (it rebuilds byte for byte). The bound slot was found
by its function on random register states, the pushed entry's slot as the
input that the four queue entries' registers share, the inputs of the two
gates that give the pushed kind bits, and the scheduler's nets at the step
register's slot and ``close_done`` inputs. The nets are given in the table
below.

=======================  ============  ======================================
Role                     C0 net        Function
=======================  ============  ======================================
``kind_x``               ``_014346_``  Pushed entry's kind: kind[1] is x
                                       and b1, or b
``kind_b1``              ``_016776_``  b1 of kind[1]
``kind_a2n``             ``_014354_``  kind[0] is x and not a2n, or b
``kind_b``               ``_021403_``  b of both kind bits
``entry_slot0``, ``1``   ``_021391_``  Pushed entry's slot, to the four queue
                         ``_021395_``  entries
``bound_slot0``, ``1``   ``_016766_``  ``stream_slot[cfg_tid]``
                         ``_016753_``
``close_item``           ``_016642_``  Item is a CLOSE, the first factor of
                                       the term that loads ``close_done``
``close_fire``           ``_015691_``  The step loads, its second factor
``item_slot0``, ``1``    ``_016645_``  ``item_q.slot``
                         ``_016647_``
``step_slot0``, ``1``    ``_016646_``  Slot inputs of the step register
                         ``_016648_``  (``step_q[1]``, ``step_q[2]``)
=======================  ============  ======================================

Of the five entry kinds, only CLOSE has kind[1] set and kind[0] clear,
which is x and b1 and a2n and not b. A NAND4 with ``kind_a2n`` on two pins
gives the first three terms inverted, and a NOR2 with ``kind_b`` gives the
CLOSE decode. The kind[0] net itself is not taken, because its AOI21x1
driver reached 117 ps against 110 ps with the patch's wire on it. The slot
of every other kind is 0 at a CLOSE, so an AO21 per slot bit ORs the
bound slot into the pushed entry's slot under that decode. The term that
loads ``close_done`` is the AND of two nets, which a NAND2 and a NOR2 with
its inputs joined form. At issue the step's slot is 0 whenever ``close_done`` loads, so an AO21 per slot
bit ORs the item's slot into the step register's slot input under that
term. The gates are given in the table below, each on the nearest free
spare of its cell (``flow/settings/c1_patch.tcl``).

==================  ==================  =========  ===============================  ==============================
Gate                Spare               Cell       Output                           Loads taken over
==================  ==================  =========  ===============================  ==============================
``c1_close_n``      ``spare_09_nand4``  NAND4xp75  not (x and b1 and a2n)           none
``c1_close``        ``spare_09_nor2``   NOR2x1     CLOSE decode                     none
``c1_entry_slot0``  ``spare_09_ao21a``  AO21x1     entry slot[0] or (CLOSE and      ``_021391_`` at four queue
                                                   bound slot[0])                   entries
``c1_entry_slot1``  ``spare_09_ao21b``  AO21x1     entry slot[1] or (CLOSE and      ``_021395_`` at four queue
                                                   bound slot[1])                   entries
``c1_load_n``       ``spare_07_nand2``  NAND2x1    not ``close_load``               none
``c1_load``         ``spare_07_nor2``   NOR2x1     ``close_load``                   none
``c1_step_slot0``   ``spare_08_ao21a``  AO21x1     step slot[0] or (``close_load``  ``_016646_`` at
                                                   and item slot[0])                ``u_sched.step_q[1]``
``c1_step_slot1``   ``spare_08_ao21b``  AO21x1     step slot[1] or (``close_load``  ``_016648_`` at
                                                   and item slot[1])                ``u_sched.step_q[2]``
==================  ==================  =========  ===============================  ==============================

The patch uses 8 spares, cuts 4 nets, makes 8 and reroutes 27: the 14
C0 nets of the table above, the 8 new nets and the 5 tie nets that the
used spares leave. ``flow/c1_patch.tcl`` writes them to the change list,
committed as ``eco/c1_changes.txt``.

Each attempt of ``make c1`` proves the patched netlist equivalent to C1's
synthesized netlist before any routing, and stops if it is not proved.
The changed nets are then routed with every other wire held and spliced
back, as for C0. Spares near the routing markers of an attempt are left
out of the next, for up to six attempts. A timing or transition miss after
the patch can be mended only with spare buffers and delay cells, since no
cell can be added.

14.6 Checks
-----------

The committed spare list ``eco/c0_spares.txt`` names every spare.
Sign-off of C0 and of C1 compares it with the list that the C0 build
writes, and sign-off of C1 compares ``eco/c1_changes.txt`` with the
patch's list. The project's own checks of utilization, SLVT share, hold
buffers, the clock tree and the scan chains read the list when
``SPARE_LIST`` names it. A spare is unused when none of its outputs drives
an input or a port, and a tie cell is unused when it drives only unused
spares. The checks skip the unused spares and print how many, and fail on
a listed spare that is missing or has another cell. A used spare is
judged as logic, as given in the table below.

=========================  ===============================================
Check                      Spares
=========================  ===============================================
Utilization                Every spare counts, used or not
SLVT share                 Used spares only
Hold buffers               Used delay cells, found by their cell
Clock tree                 A used flop is a sink, an unused one is left
                           out
Scan chains                A used flop is expected in a chain, so the
                           flush fails on the chain length without it
=========================  ===============================================

``make spare_checks`` runs the checks of utilization, clock tree, clock
network transition and scan on C0's and C1's routed layouts, and the reset
check on C1's RTL. Two faults of C0's sign-off show the guard failing.
``c0_spare_used`` connects a spare flop's output to the nearest logic
gate, and the clock check fails, since the flop's clock is tied.
``c0_spare_missing`` removes a listed spare gate, and the utilization
check fails.

The ``[frozen]`` tables of the two configurations are given in the table
below.

========  =================  =======================================  ==================
Revision  Against            Kept                                     Except
========  =================  =======================================  ==================
C0        B0's routed DEF    ports, logic, clock tree, placement,     ``spare_*_flop``
                             pins, pin order, outline
C1        C0's routed DEF    base layers, ports, pins, pin order,     none
                             outline
========  =================  =======================================  ==================

The check counts no fillers, so the removed fillers need no ``except``
entry, and an entry that matches nothing fails the check. Each spare flop
counts as an added register in ``logic`` and as an added sink in
``clock_tree``, so the flops stand under ``except``. Sign-off's
``nets_rerouted`` must be 60 for C0, the tie nets, and 27 for C1, the nets
of the change list.

C0's sign-off checks the equivalence of its netlist, spares included,
with A0's synthesized netlist, and C1's with the netlist synthesized from
C1's RTL. C1's bench runs under ``design_c1.json``, and ``make c1_mutants``
runs it against the nine mutants of ``tests/faults/c1_*.patch``, listed
in the table below. C1's sign-off plants the first and the last.

==================================  =======================================
Mutant                              Bug
==================================  =======================================
``c1_ingress_slot_field``           ``CLOSE_OK`` slot from the command field
``c1_ingress_slot_zero``            ``CLOSE_OK`` entry slot stuck at 0
``c1_ingress_slot_bit0``, ``bit1``  ``CLOSE_OK`` entry slot bit inverted
``c1_ingress_idle_slot``            ``CLOSE_IDLE`` slot from the old binding
``c1_bound_slot_stream``            Bound slot of the neighbouring stream
``c1_sched_slot_bit0``, ``bit1``    Issued CLOSE slot bit inverted
``c1_sched_slot_zero``              Issued CLOSE slot stuck at 0
==================================  =======================================

C0 runs no timing repair and C1's stage none either, so sign-off's timer
alone judges their hold. The flow's timer reads port paths kinder than
sign-off (design review, finding G1). Their run figures stand in the
integration notes.

15. Power recovery in the D0 stepping
=====================================

15.1 Clock gates
----------------

D0 is the next all-layer stepping. It has C1's function and the footprint
of release 1.1, and it adds clock gates to save power. Its RTL changes
after the freeze because of the power check of B0 (run r27), which gives
88.0 mW on the workload against a goal of 70 mW. Of that figure, 25.8 mW is
taken on the eight SRAM clock pins, which the macro's view charges 1.345 pJ
on every edge whether the bank is enabled or not, while each bank is
enabled in about 31% of cycles. The same check finds 3,756 flip-flops on
the free clock that change state in fewer than 5% of cycles, most of them
storage that loads on a push.

D0's RTL is the released RTL with ``eco/c1_rtl.patch`` and then
``eco/d0_rtl.patch`` applied by make to a copy in ``build/d0/src``
(``make d0_src``), as for C1 (section 14.4). The bench is C1's and has no
patch of its own. ``design_d0.json`` names the copy. The gates change no
cycle at any port, and the interface specification holds for D0 as it is
given for C1.

Every new gate is an ICG behind ``dcmp_clock_gate`` with its test enable on
``scan_en``, as in section 6. A gated register is written on every edge of
its gated clock and has no hold multiplexer. The gates are given in the
table below. The duty is the share of cycles in which the enable is high in
the workload run, counted on C1's RTL by the probe of ``tests/power`` over
the power check's window of 7,425 cycles (run r27).

=====================================  =====  ====================================  ==========  ==========  ===========
Gate                                   Count  Enable                                Flip-flops  Flip-flops  Duty
                                                                                    per gate    in all
=====================================  =====  ====================================  ==========  ==========  ===========
``g_bank[b].u_bank.u_ram_gate``        8      ``enable_q``                          SRAM clock  8 SRAM      30.6 to
                                                                                    pin         clock pins  31.6%
``u_ingress.g_queue_entry[e].u_gate``  4      ``consume & queue_push &``            314         1,256       0.9% each
                                              ``(queue_write_q[1:0] == e)``
``u_egress.g_fifo_entry[e].u_gate``    8      ``fifo_push &``                       148         1,184       0
                                              ``(write_q[2:0] == e)``
=====================================  =====  ====================================  ==========  ==========  ===========

The 20 new gates bring the block to 40, and the flip-flops on gated clocks
from 5,376 to 7,816 of 11,969. The ICG cells are named after their wrapper
instance with ``.u_icg`` added (``g_bank[3].u_bank.u_ram_gate.u_icg``).
The FIFO takes no beat on the workload, since every beat there goes
straight to the output register, so its gates save the clock power of all
1,184 flip-flops there.

The SRAM gate takes ``enable_q``, the register that also drives the macro's
``ce_in``, so the macro sees an edge exactly in the cycles in which it is
accessed. The enable is launched a full cycle before the edge that it
gates. The project's SRAM model does nothing on an edge with ``ce_in`` low
and behaves alike with and without the gate. The kit's model drives its
read data to X on such an edge and with the gate keeps the last word read
instead. C1 and D0 pass every run of the bench with the kit's model, its
write corrected to a whole word.

A register group is gated only when its load enable is high in fewer than
5% of the workload's cycles. The skid register ``skid_q`` (294 flip-flops,
10.5%) and the dictionary register ``stage_data_q`` (256 flip-flops, 6.9%)
fail that rule and stay on the free clock with their hold multiplexers.
The limits, pointers and end flags of the queue stay there too, because
they also load when a packet's owner entry closes. No enable is built from
the scheduler's ``grant``, ``step_free`` or ``fire``, which are the
bank-grant loop and the scheduler's worst endpoints, and the scheduler's
and the dictionary manager's registers are not gated (design review,
finding V5).

15.2 Synthesis
--------------

D0 is synthesized with ``constraints/flow_d0.sdc``, which holds B0's
targets from synthesis on and gives ``scan_en`` the whole period for setup,
as the 1.3 GHz grade's constraints do. Each bank's gate stands at an early
tap of the tree, where the port's budget of 300 ps left its test enable
115 ps short in the flow's timing (run r28), while sign-off holds
``scan_en`` constant in both modes. The synthesized netlists of C1 and D0
with the ingress mend are compared in the table below (run r30).

============================  ============  ============
Figure                        C1            D0
============================  ============  ============
Constraints                   A0's          D0's flow
Cells                         48,505        45,461
Registers                     11,969        11,969
Clock gates                   20            40
Cell area                     18,317 um2    18,017 um2
============================  ============  ============

15.3 Mutants of the gate enables
--------------------------------

``make d0_mutants`` runs every run of D0's bench against each mutant of
``tests/faults/d0_*.patch``, each in its own copy of D0's sources. The
mutants and their outcomes are given in the table below. D0's sign-off
plants ``d0_ram_gate_early`` and ``d0_queue_entry_wrong``.

===========================  ========================================  ==========================
Mutant                       Bug                                       Outcome
===========================  ========================================  ==========================
``d0_ram_gate_early``        SRAM gate on the unregistered ``enable``  Killed by ``workload``
``d0_ram_gate_write``        SRAM gate shut on writes                  Killed by ``workload``
``d0_queue_entry_wrong``     Queue entry gate on the next entry        Killed by ``workload``
``d0_queue_entry_open``      Queue entry gates held open               Killed by ``workload``
``d0_queue_entry_stall``     Queue entry gate without ``consume``      Killed by ``workload``
``d0_fifo_entry_alias``      FIFO entry gate on two pointer bits       Killed by ``reset``
``d0_fifo_entry_dropped``    Last FIFO entry gate never enabled        Killed by ``reset``
===========================  ========================================  ==========================

15.4 Lockstep check
-------------------

The bench compares beats and events in order and does not tie them to
cycles, so a gate that cost a cycle at a port could pass it. ``make
lockstep`` therefore runs C1's RTL and D0's RTL side by side under the
bench, on every run of the design file, with the same inputs, and compares
every output port on every cycle from the first edge of reset. A bit that
is X in one copy and known in the other is a difference. ``make
lockstep_fault`` runs it on a copy of D0 whose ``s_axis_tready`` is a cycle
late, and passes only when the comparison stops at that port. Both run in
CI.

15.5 Layout
-----------

D0 is laid out from synthesis on by the flow's ``d0`` revision (``make
d0``, or ``make REVISION=d0`` for one stage), in ``build/d0``, with its
settings in ``flow/settings/revision_d0`` read after each stage's own.
Die, core, pin plan, bank band, channels and write-buffer strip are those
of release 1.1, the core taken as figures (244.512 x 153.360 um). The
constraints hold B0's final targets from synthesis on: 833 ps at SS, 10 ps
of hold uncertainty, 110 ps on data and 80 ps on clock nets, and the ports'
300 and 420 ps budgets. Sizing, hold padding and transition mending follow
the 1.3 GHz grade's settings (section 13.5).

Each bank's gate takes the place of its SRAM clock feed's driver. The
clock tree stage finds the gate behind the macro's clock pin, takes it
off the tree, and after the tree hangs it at the tap that gives the bank's
input registers 25 ps of hold at FF by the clock alone, sized from the
kit's ICGs with the feed within 62 ps of slew. Every bank reached the
target, between 25.8 and 74.1 ps, so no bank needs an earlier root stage
and every bank is gated (run r28).

C0's spare plan (section 14.2) is placed by ``flow/place_spares.tcl`` in
the clock tree stage, ahead of the tree, as fixed cells on free sites near
the cluster points, with no other cell moved. The tie nets are routed with
the design, and the stage writes the spare list that
``eco/d0_spares.txt`` holds.

The ports' budgets are set against the register nearest the mean clock
arrival. D0's stages read the constraints again each time they estimate
or extract parasitics, so that the register is picked with the wires, as
sign-off picks it, and the grade's -6 ps input hold margin is not taken
(design review, finding G1). The route stage mends the transitions of the
routed database against sign-off's extraction, as the grade's does, and
D0 closed without a further ECO stage.

The routed utilization is 55.53%, inside the band of 55.5 to 56.5%. The
hold multiplexers of the 2,440 gated flip-flops are gone, and the
floorplan check grows the placed cell area by D0's own 4.70% (run r28).

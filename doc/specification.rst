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
context multiplexer of stage 6. It is set after the first synthesis to come
nearest 50,000 cells. The memory map keeps eight windows whatever its value,
and the throughput does not depend on it.

2. Units
========

The block contains one module per unit, listed in the table below. The top
``dcmp`` only connects them.

=====================  ===================================================
Module                 Contents
=====================  ===================================================
``dcmp_ingress``       Ingress register, beat parser, sequence queue (four
                       entries), literal buffer (four beats of 256 bits)
``dcmp_dict``          Slot table (loaded, length, open count), stream open
                       table, configuration decisions in ingress order
``dcmp_sched``         Record take, step split, source lines, bank
                       requests and grant, credits, events
``dcmp_align``         Bank and bypass select, per-lane source indices,
                       rotation, replication and literal merge
``dcmp_stage``         Stream contexts, line completion, write buffers,
                       output line register
``dcmp_egress``        Egress FIFO (eight beats), ``m_axis`` and event
                       output registers
``dcmp_bank``          ``fakeram_256x128`` with its input register
``dcmp_clock_gate``    ICG cell with the test enable on ``scan_en``
``dcmp_sync``          Two-stage synchronizer for ``rst_n``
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
0      ingress       Handshake, beat captured in the ingress register
1      ingress       Parse into the sequence queue, literal buffer,
                     configuration decision or dictionary write buffers
2      sched         Issue: take a record or command, next step, source
                     lines, one-hot bank requests, literal byte pick
3      sched         Grant per bank, next copy state, bank input registers
4      bank          SRAM access
5      align         Bank data, select by physical address against the
                     bypass into two line registers, per-lane indices,
                     literal bytes pre-rotated
6      align, stage  Rotate, replicate, merge literals, merge into the
                     stream's context line
7      stage         Output line register, completed line to its bank's
                     write buffer
8      egress        Egress FIFO head drives ``m_axis``
=====  ============  =====================================================

A sequence that reaches an idle engine is taken in cycle 2 and its first beat
is on ``m_axis`` in cycle 8, six cycles after the take. Steps issue back to
back, with no bubble between the records of a packet or between packets of
different streams.

Only the first three stages can wait. Issue stops when no egress credit is
left or when a step needs literal bytes that have not arrived. Grant holds a
copy for a cycle when a write buffer it needs is full, and the copy retries in
the next cycle. Stages 4 to 8 never freeze, and the bank data and the bypass
entries that a step needs are still in place when it reaches stage 5.

Two loops set the timing. The grant loop (request masks, per-bank grant, copy
state, bank input registers) closes in one cycle, because the requests are
registered one-hot masks and both next copy states are computed ahead. The
stage 6 loop runs from the context registers through the 8:1 context select,
the 2:1 line select and the per-lane 32:1 byte select back to the context,
because a short-offset step replicates the line that the step before it
produced.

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
the leading literals of the next record of the same packet. The next record's
match starts in the following step. A step never crosses a packet boundary.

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

The context previous line is written in stage 6 and already holds the
output of the step one cycle ahead when the next step reads it in its own
stage 6. An OPEN preloads the previous line with dictionary line 255 of its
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
overwritten. The 5-bit source index of each lane is computed in stage 5,
which leaves stage 6 a 32:1 byte select per lane.

5.4 Bank and bypass
-------------------

A copy step with an offset of 16 or more reads the lines that section 5.2
gives from their banks. The choice between bank data and bypass is made in
stage 5 by physical address (bank and word), so the same bypass serves window
lines and freshly loaded dictionary lines. For a read granted in cycle ``g``,
the bank returns the line if its write was granted before ``g``. Otherwise the
line is, at stage 5, in one of the places below, the youngest taking
precedence:

1. the stage 7 output line register,
2. a write buffer entry, the newest first,
3. the bank input register (write granted in ``g + 1``).

The context previous line covers line ``k - 1``, which is the only line of
the same stream that the step in stage 6 can be completing at that time.

5.5 Write buffers
-----------------

Each bank has a write buffer of two lines, drained in order. Reads take the
bank first, and a buffer drains in any cycle in which its bank is not read. A
step that completes a line of bank ``b`` reserves a buffer entry at grant. If
none is free, the step waits in grant and the buffer drains. Dictionary lines
from the ingress (two per DICT beat, in two banks) reserve entries at parse,
and the DICT beat waits with ``s_axis_tready`` low while none is free.

5.6 Egress credits
------------------

The egress FIFO holds eight beats. A step that will produce a beat takes a
credit at issue, and the credit returns when the beat leaves on ``m_axis``.
Back-pressure on ``m_axis_tready`` therefore stops issue and does not hold a
step in flight.

5.7 Packet end
--------------

Each stream keeps a mask of the lanes produced but not yet sent, and each
packet a flag that it has produced a byte. A step whose record is known to be
the packet's last, by the rule of the interface specification, section 4.3,
carries ``m_axis_tlast`` itself. Otherwise an END control step closes the
packet with the incomplete line's new bytes, or with an empty beat, and
``m_axis_tlast``. This also closes a packet whose last record is refused or
short. A packet that produced no byte sends no beat.

5.8 Configuration and events
----------------------------

Configuration is decided at parse by ``dcmp_dict`` in ingress order and
travels through the sequence queue as a command entry. Its event and its
effect on the stream context take place when the scheduler takes the entry.
A CLOSE marks a close in flight until its entry leaves the pipeline, and a
LOAD or OPEN waits at parse with ``s_axis_tready`` low while one is in flight.
A data packet for a stream that is not open is discarded at parse with one
event entry in the queue. Events thus leave from the scheduler in ingress
order, one per cycle.

5.9 Literals
------------

The literal buffer is shared by all streams in ingress order. Each sequence
queue entry has a literal limit, which closes when the next SEQ beat or the
end of the packet arrives. A step that needs literal bytes waits at issue
while its limit is open. A record that finds fewer bytes than its ``litlen``
under a closed limit is short, and leftover bytes at the end of a packet are
excess, both as the interface specification, section 4.4, defines them.
Literal bytes do not cross ``s_axis_tlast``, and a packet's bytes cannot hold
buffer entries that a later packet needs.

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

Each SRAM clock pin is driven by its own buffer beside it, taken from the
register clock tree with an early offset. The offset is sized at FF, where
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

The core is sized at 56% utilization, counting standard cells and macros over
the core area on the routed design, with an aspect of 1.6:1, long side
east-west. Scan flip-flops (SDFHx1, 0.3645 um2 against 0.2916 um2 for
DFFHQNx1) and repair add 15 to 25% to the synthesized area, so the core is
sized from the expected final area. The derivation is given by the table
below. All figures in it are estimates until the first placed run.

===============================  ================  ========================
Quantity                         Value             Derivation
===============================  ================  ========================
Macro area                       11,236 um2        8 x 16.72 x 84.0 um
Standard cells, final            9,300 um2         estimate
Standard cells, synthesized      7,440-8,090 um2   9,300 / 1.25 to / 1.15
Core area                        36,670 um2        20,536 um2 / 0.56
Core width x height              242 x 151 um      ``sqrt(1.6 A)``, ``A / W``
Area left to standard cells      25,306 um2        core less macros
Mean density outside macros      37%               9,300 / 25,306
===============================  ================  ========================

The core is resized from the first placed run and then frozen with the RTL.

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
Band left free                   60.24 um        242 - 181.76, both ends
Band height                      84.0 um         macro height
Nets at a channel mouth          534             2 x (138 inputs, 128
                                                 outputs, clock)
Vertical tracks at the mouth     770             12 um on M3, M5, M7 at
                                                 36, 48 and 64 nm
Channel cell density             about 15%       2 x 138 input registers
                                                 in 1,008 um2, with buffers
===============================  ==============  ==========================

The channel holds only the two banks' input registers and the SRAM clock
buffers. The 534 nets leave through its south mouth and take about 70% of
the vertical tracks there before the power straps, which is why no other
cells are placed in the channel.

8.3 Placement of the units
--------------------------

A strip along the south edge of the band holds the write buffers and the
bank and bypass selects, each below its pair. The scheduler, the read
alignment network and the stream contexts lie below the strip at the centre.
The ingress parser and literal buffer lie at the west end, and the egress
FIFO and the event output registers at the east end. The reset synchronizer
lies near the south centre beside the clock and reset pins.

8.4 Pins
--------

The pins are placed by group as given by the table below. Signals route on M1
to M7.

=======  ===========================================  =====  ==============
Edge     Ports                                        Pins   Layers
=======  ===========================================  =====  ==============
West     ``s_axis_*``                                 296    M4, M6
East     ``m_axis_*``, ``evt_*``                      160    M4, M6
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
the dictionary. One dictionary load is made every 64 packets. A dictionary
offset needs the match to end before output byte 65,535, and a load needs a
slot with no stream open, so the workload closes and reopens its streams to
keep both possible. The workload run of the testbench prints
``FIGURE beats_per_kcycle N``, the egress bytes divided by 16 per 1,000
cycles from the first to the last beat, which must be at least 900.

9.2 Step bound
--------------

Because a step holds at most one match segment, each record costs at least the
step in which its match ends. Unless the next record's literals fill the rest
of that line, the step leaves lanes empty, and the workload cannot reach one
beat per cycle even without any bank conflict. For this reason a step also
carries the leading literals of the next record after its match.

9.3 Estimate
------------

The bound was estimated with a short Python model of the step rules. It draws
random records with literal runs uniform over 0 to 15 bytes and matches
uniform over 16 to 160 bytes, in packets of 16 records sent by eight streams
in turn, each stream keeping its own output position. It cuts each packet's
output into line-aligned steps by the rules of section 5.1, with and without
trailing literals, and divides the bytes by 16 and by the number of steps. It
leaves out write-buffer stalls, the dictionary loads and the OPEN and CLOSE
control steps. The results are given by the table below, each for 320,000
records. Three seeds agreed within 0.0003.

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
final, and 0.914 when each packet needs a closing step, which is 1.6% over
the target at worst before bank effects. A packet of the workload takes about
103 steps for about 1,528 bytes. Bank conflicts arise only when a write buffer
is full, and the dictionary loads add two line writes per cycle for 128 cycles
in about 6,600. Their cost is not estimated here and is measured by the
workload run.

10. Sizes and margins
=====================

10.1 Queues and buffers
-----------------------

The main sizes are derived as given by the table below.

====================  ===========  ========================================
Item                  Size         Derivation
====================  ===========  ========================================
Sequence queue        4 entries    ``s_axis_tready`` comes from a flip-flop,
                                   so two beats can arrive after the queue
                                   reports full. Two more let the scheduler
                                   take an entry while the next is parsed.
Literal buffer        4 beats      Two beats of skid as above. The other
                                   two hold 64 bytes, more than the 60
                                   literal bytes of a four-record beat of
                                   the workload.
Write buffer          2 lines      An entry is held from grant (cycle 3) to
                                   its drain (cycle 8 at the earliest), six
                                   cycles. One stream completes a line in a
                                   bank every 8 cycles, and a dictionary
                                   load adds one every 4 cycles, held for
                                   two. About 1.3 entries are in use on
                                   average during a load (estimate).
Egress FIFO           8 beats      A credit is out from issue in cycle 2
                                   until its beat leaves in cycle 8, seven
                                   cycles, or eight with a registered
                                   return, so eight sustain one beat per
                                   cycle with ``m_axis_tready`` high.
Window                2 KB         128 lines, 16 words in each bank. Eight
                                   windows and four 4 KB slots fill 32 KB.
Latency               8 cycles     Section 3. Counted from the handshake,
                                   as the latency run does for an idle
                                   engine, 8 cycles leave two of the limit
                                   of 10. From the take it is 6.
====================  ===========  ========================================

10.2 Flip-flop count
--------------------

The main storage is estimated from the widths above, for eight streams, as
given by the table below. About 10,000 flip-flops make about 1,250 per scan
chain.

=========================  ===============  ===============================
Storage                    Flip-flops       Derivation
=========================  ===============  ===============================
Ingress register           about 300        256 data, 32 keep, control
Sequence queue             about 850        4 x 4 records of 48 bits
Literal buffer             about 1,050      4 x 256, counts
Stream contexts            about 2,400      8 x (2 lines, mask, position)
Bank input registers       1,104            8 x 138
Write buffers              2,176            8 x 2 x (128 + 8)
Stage 5 to 7 registers     about 700        source lines, lanes, output
Egress FIFO                about 1,200      8 x (128 + 16 + 4)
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
and leaves about 600 ps for the bank select and bypass of stage 5.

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
most 10. No figure of this document has yet been measured by a run of the
testbench or of the flow.

12. Protocol models
===================

This section is a placeholder until the models have been run. The models are
``model/config.m`` (configuration and sequence messages) and
``model/pipeline.m`` (write staging, write buffers and bypass, cycle by
cycle), and ``make model`` runs them. Their findings, the decisions their
writing required and what each model leaves out will be given here.

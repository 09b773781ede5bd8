..
   ===========================================================================
   interface.rst : ports, beat formats and events of dcmp
   ===========================================================================

=====================================
Rowlock-DCMP interface specification
=====================================

1. Overview
===========

``dcmp`` takes each tenant stream's LZ sequences and literals from the entropy
decoder on a 256-bit AXI4-Stream and returns the plaintext on a 128-bit
AXI4-Stream, 16 bytes per beat. In-band configuration packets on the same
ingress load trained dictionaries into four slots and open or close streams
bound to a slot. One event port reports the outcome of every command and
every refused or dropped sequence. The block has one clock, ``clk``, and no
software-visible registers. Its state is seen only through the two streams
and the event port.

The number of stream contexts is the RTL parameter ``NUM_STREAMS`` (4 to 8).
Streams ``0`` to ``NUM_STREAMS - 1`` can be opened. Every figure below holds
for any value of the parameter.

2. Ports
========

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.
The ports are listed in the table below.

==================  =====  =====  ===========================================
Port                Dir    Width  Function
==================  =====  =====  ===========================================
``clk``             in     1      Core clock, 1.2 GHz
``rst_n``           in     1      Asynchronous reset, active low
``scan_en``         in     1      Scan shift enable, also clock-gate test enable
``scan_in``         in     8      Scan chain inputs
``scan_out``        out    8      Scan chain outputs
``s_axis_tvalid``   in     1      Ingress beat valid
``s_axis_tready``   out    1      Ingress beat accepted
``s_axis_tdata``    in     256    Ingress data, byte lane ``i`` in bits ``8i+7:8i``
``s_axis_tkeep``    in     32     Ingress byte enables
``s_axis_tlast``    in     1      Last beat of an ingress packet
``s_axis_tid``      in     3      Stream of the packet
``s_axis_tuser``    in     2      Beat kind, see section 3
``m_axis_tvalid``   out    1      Egress beat valid
``m_axis_tready``   in     1      Egress beat accepted
``m_axis_tdata``    out    128    Egress data, one 16-byte output line
``m_axis_tkeep``    out    16     Bytes of the line that this beat delivers
``m_axis_tlast``    out    1      Last beat of a packet's output
``m_axis_tid``      out    3      Stream of the beat
``evt_valid``       out    1      Event pulse, one cycle, no back-pressure
``evt_code``        out    4      Event code, see section 6
``evt_tid``         out    3      Stream of the event
``evt_slot``        out    2      Slot of the event
==================  =====  =====  ===========================================

A beat moves on a port when its valid and ready are both high at a rising
edge. ``s_axis_tready`` and every output come straight from flip-flops.
``m_axis_tvalid`` is never withdrawn before its beat is taken, and the beat
does not change while it waits.

3. Ingress beats
================

3.1 Beat kinds
--------------

``s_axis_tuser`` gives the kind of each beat, as in the table below.

==========  ===========  ====================================================
``tuser``   Kind         Content
==========  ===========  ====================================================
``0``       SEQ          Up to four sequence records
``1``       LIT          Up to 32 literal bytes
``2``       CFG          One configuration command
``3``       DICT         32 bytes of dictionary data
==========  ===========  ====================================================

An ingress packet is the beats up to and including the one with
``s_axis_tlast``. A data packet holds SEQ and LIT beats of one stream, named
by ``s_axis_tid`` on its first beat. A configuration packet starts with a
CFG beat. ``s_axis_tid`` of later beats in a packet is ignored. A packet's
kind is that of its first beat. A CFG or DICT beat inside a data packet, a
beat after the CFG beat of an OPEN or CLOSE, and a packet that starts with a
DICT beat are each ignored with one event ``BAD_BEAT`` a beat. The later
beats of a packet that gives ``NOT_OPEN`` or ``BAD_CMD`` are discarded with
no further event. A beat other than DICT inside a LOAD packet makes the LOAD
malformed (section 4.5) and gives no event of its own.

3.2 Sequence records
--------------------

A SEQ beat holds four record places of 64 bits. Record ``r`` lies in
``s_axis_tdata[64r+63:64r]`` and is valid when ``s_axis_tkeep[8r+7:8r]`` is
all ones. Records are executed in the order ``r = 0`` to ``3``, and invalid
places are skipped. The fields of a record are given by the table below.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
``15:0``    ``litlen``  Literal bytes written before the match, 0 to 65,535
``31:16``   ``matlen``  Match length in bytes, 0 to 65,535
``47:32``   ``offset``  Distance back from the match's first byte, 1 to 65,535
``63:48``   reserved    Ignored
==========  ==========  =====================================================

A record with ``matlen`` zero writes only its literals, and its offset is not
read.

3.3 Literal beats
-----------------

A LIT beat carries ``n`` literal bytes, ``n`` being the number of set bits
of ``s_axis_tkeep``. They are taken from lanes ``0`` to ``n - 1`` in order.
A sender should set ``s_axis_tkeep`` to a contiguous run from lane 0.

The literal bytes of a packet form one byte stream, taken by the records in
order. Each SEQ beat must be followed, before the next SEQ beat or the end of
the packet, by the literal beats that carry the bytes its records need beyond
those already sent. Literal bytes may be sent early, but never cross
``s_axis_tlast``.

Early literal bytes are limited by the literal buffer of four beats. At most
four LIT beats may hold bytes for records of a SEQ beat that has not yet been
sent, counting a beat that also holds bytes of earlier records. When the
buffer holds four beats and every record parsed so far has run, no parsed
record takes their remaining bytes. In a packet that keeps to the limit, a
further LIT beat can then hold only excess bytes, and so can every later
literal byte of the packet. The block accepts and discards that beat and
every later LIT beat of the packet, and counts their bytes as excess
(section 4.4). A fifth early beat, sent against the limit, is discarded in
the same way, so the record that needs its bytes is short.

3.4 Configuration commands
--------------------------

A CFG beat carries one command. Its fields are given by the table below.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
``3:0``     opcode      ``1`` LOAD, ``2`` OPEN, ``3`` CLOSE
``9:8``     slot        Dictionary slot, 0 to 3 (LOAD, OPEN)
``28:16``   length      Dictionary length in bytes, 0 to 4,096 (LOAD)
==========  ==========  =====================================================

All other bits are ignored. OPEN and CLOSE act on the stream ``s_axis_tid``.
An OPEN or CLOSE packet is the CFG beat alone. A LOAD packet is the CFG beat
and 128 DICT beats, ``s_axis_tlast`` on the last. DICT beat ``b`` carries
bytes ``32b`` to ``32b + 31`` of the slot's 4 KB image, byte ``i`` in lane
``i``. A dictionary of length ``D`` is right-aligned, so that it occupies
image bytes ``4096 - D`` to ``4095``. ``s_axis_tkeep`` of CFG and DICT beats
is ignored.

4. Function
===========

4.1 Streams and history
-----------------------

A stream is opened bound to a loaded slot. Its output position ``p`` counts
the bytes it has produced since it was opened. Its history is the bound
dictionary followed by its own output, so a match can start in the
dictionary and run on into the output.

A record at position ``p`` first writes ``litlen`` literal bytes, so that the
match starts at ``q = p + litlen``. Match byte ``i`` (0 to ``matlen - 1``) is
output byte ``q + i - offset``, or dictionary byte ``4096 + q + i - offset``
where that index is negative. The copy runs byte by byte, so an offset
shorter than the match repeats the last ``offset`` bytes.

4.2 Valid offsets
-----------------

A source byte is valid when it lies in the loaded part of the bound
dictionary (index ``4096 - D`` or more), or in the stream's output no more
than 2,048 bytes behind the byte being produced. Because the distance is the
same for every byte of a match, a record with ``matlen`` above zero is valid
exactly when

* ``offset`` is at least 1, and
* ``offset - q`` is at most ``D`` where ``offset`` exceeds ``q``, and
* ``offset`` is at most 2,048, or the match ends before output byte 0
  (``q + matlen`` at most ``offset``).

For example, at ``q`` of 5,000 an offset of 2,048 is valid and one of 2,049
is not, at any alignment. A record that is not valid writes its literals
normally, drops its match and gives event ``BAD_OFFSET``. The records after
it run from the position its literals reached.

4.3 Output beats
----------------

Each egress beat is one 16-byte line of one stream's output, aligned to its
output position: lane ``i`` of the beat for line ``k`` holds output byte
``16k + i``. ``m_axis_tkeep`` marks the bytes that the beat delivers for the
first time. Bytes outside ``m_axis_tkeep`` hold the line's earlier bytes or
zero, and an empty beat holds zero or the stream's line just completed. A
line leaves as soon as its 16th byte is produced. A line that a
packet's output leaves incomplete leaves at the end of the packet with its
new bytes marked, and its remaining bytes leave in a later beat of the same
stream, again with only the new bytes marked.

The last beat of each packet's output carries ``m_axis_tlast``. This is the
beat that holds the packet's last byte when the record that writes it is
known to be the packet's last at the time, which is when the record is the
last record of its SEQ beat in a valid place (section 3.2), whatever its
offset, and either

* that SEQ beat carries ``s_axis_tlast``, or
* ``litlen`` is above zero and the record's last literal byte is the last
  literal byte of a LIT beat that carries ``s_axis_tlast``.

Otherwise the packet's output ends, after its last byte, with an empty beat
(``m_axis_tkeep`` zero, ``m_axis_tlast`` high) of that stream, or with the
incomplete line's new bytes and ``m_axis_tlast`` when the last byte left a
line incomplete. A packet that produces no byte sends no beat. Beats of one
stream leave in output order, and beats of different streams leave in
ingress order of the packets that made them.

4.4 Literal faults
------------------

A record is short when the literal bytes of its packet sent before the next
SEQ beat (or the end of the packet), less those taken by earlier records,
are fewer than its ``litlen``. A short record writes the literal bytes that
are there, drops its match, and ends the packet's execution. Its later
records are dropped, the rest of the packet is discarded, and one event
``LIT_SHORT`` is given. If the packet produced any byte, its output then ends with the
closing beat of section 4.3 (the incomplete line's new bytes, or an empty
beat, with ``m_axis_tlast``), never with ``m_axis_tlast`` on an earlier beat.

When every record of a packet has run and literal bytes of the packet are
left over at its end, they are discarded and one event ``LIT_EXCESS`` is
given. The output is not affected.

4.5 Configuration
-----------------

Commands are executed in ingress order, behind every sequence received
before them, so that their outcome depends only on the order of the ingress.
The slot table holds, for each slot, whether it is loaded, its dictionary
length and the number of streams open on it. The outcomes are listed in the
table below.

=========  ==================================  ===============================
Command    Accepted when                       Effect
=========  ==================================  ===============================
LOAD       No stream is open on the slot       Slot written and loaded with
           and the packet is well formed       ``D`` at the end of the packet
OPEN       Stream below ``NUM_STREAMS``,       Stream open on the slot at
           not open, and the slot loaded       position 0, slot count + 1
CLOSE      Stream open                         Stream closed, slot count - 1
=========  ==================================  ===============================

A refused command changes nothing, except that a LOAD into an unused slot
that turns out malformed leaves the slot not loaded. A LOAD is malformed when
its length exceeds 4,096, when its packet holds a beat other than DICT, or
when the packet does not end with the 128th DICT beat. The beats of a
refused or malformed LOAD packet are consumed and discarded.

A LOAD into a slot in use gives ``LOAD_IN_USE`` whatever its length and
form. This event is queued at the CFG beat and does not wait for the DICT
beats. ``LOAD_OK`` and ``LOAD_BAD``, for a length above 4,096 as well, are
given after the packet's ``s_axis_tlast`` beat. An OPEN is checked in the
order below, and the first check that fails gives the event:

1. stream at or above ``NUM_STREAMS`` (``BAD_CMD``),
2. stream already open (``OPEN_IS_OPEN``),
3. slot not loaded (``OPEN_NO_DICT``).

4.6 Requests that meet
----------------------

The outcome wherever requests meet on one address or resource is given by
the table below.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
A copy's reads and a write-buffer drain on     The read goes first and the
one bank in a cycle                            line waits in the write buffer.
                                               A full buffer takes the bank,
                                               and the copy retries in the
                                               next cycle. Data is unaffected.
Read of a line not yet written to its bank     The youngest copy is used, from
(in the completed-line register or a write     the completed-line register,
buffer, or drained in the cycle of the read)   then the write buffer (newer
                                               entry first), then the entry
                                               that drained. Data is
                                               unaffected.
CLOSE then LOAD of the same slot               The LOAD waits with
                                               ``s_axis_tready`` low until
                                               the closed stream's last byte
                                               has been produced, then is
                                               accepted if no other stream is
                                               open on the slot.
LOAD or OPEN behind any CLOSE in flight        Waits as above, then executes.
OPEN of an open stream                         Refused (``OPEN_IS_OPEN``).
Data packet for a stream that is not open      Discarded whole, one event
                                               ``NOT_OPEN``.
Offsets 2,048 and 2,049 into the output        2,048 valid, 2,049 refused
                                               (``BAD_OFFSET``).
Two events in one cycle                        Never: events leave one a
                                               cycle in ingress order.
``m_axis_tready`` low                          Beats wait, nothing is lost.
                                               The ingress stops once the
                                               pipeline's credits run out.
First cycle after reset                        ``s_axis_tready`` is high and
                                               a beat offered is accepted.
=============================================  ==============================

5. Timing of the streams
========================

A sequence is accepted when the scheduler takes it. For a sequence that
reaches an idle engine this is two cycles after its ingress handshake, and
its first step then produces a beat in cycle 8 after the handshake, when
the step completes a line or ends the packet, with no bank conflict and
``m_axis_tready`` high. A step that needs literal bytes from a later LIT
beat issues once they have arrived. A record that waits behind earlier
records is accepted when it is taken, and its first beat leaves 6 cycles
after that. The engine produces one beat a cycle while no two accesses share
a bank and no record's output ends inside a line. A record whose output ends
inside a line costs one more step, unless its match ends in that line and
the step takes enough of the next record's literals to fill it, which
happens only under the conditions of the Rowlock-DCMP specification,
section 5.1. On the sustained workload the engine produces at least 0.9
beats a cycle.

The ingress holds up to two accepted beats ahead of the parser, in the
ingress register and a skid register. ``s_axis_tready`` is low during reset
and while both hold a beat. This happens when the older beat waits, because
the sequence queue (four entries) or the literal buffer (four beats) is
full, because a LOAD or OPEN waits for a CLOSE, or because dictionary data
waits for room in a write buffer. A CFG or DICT beat inside a data packet
also waits while three earlier such beats of the packet have not yet given
their ``BAD_BEAT``, and the beat that ends a data packet waits until all of
them have. ``s_axis_tready`` can therefore stay high
for one beat after such a wait begins. A beat offered while it is high is
accepted and held, so the order and outcome of the beats do not change.

6. Events
=========

One event is given for every configuration command, every record with an
invalid offset, every discarded data packet and every literal fault. An
event is a one-cycle pulse of ``evt_valid`` with its fields. Events leave in
ingress order of the beats that caused them, at most one a cycle. The codes
are given by the table below. ``evt_tid`` is the packet's stream.
``evt_slot`` is the slot field of the CFG beat for ``LOAD_OK``,
``LOAD_IN_USE``, ``LOAD_BAD``, ``OPEN_OK``, ``OPEN_IS_OPEN`` and
``OPEN_NO_DICT``. It is zero for ``CLOSE_IDLE``, ``BAD_CMD``,
``NOT_OPEN``, ``BAD_OFFSET``, ``LIT_SHORT``, ``LIT_EXCESS`` and
``BAD_BEAT`` in every revision. For ``CLOSE_OK`` it depends on the
revision, as given at the end of this section.

A ``BAD_BEAT`` is found when its beat is parsed, and a record's event when
the scheduler takes the record, so within one data packet the order of a
``BAD_BEAT`` against the packet's ``BAD_OFFSET``, ``LIT_SHORT`` and
``LIT_EXCESS`` events is free. A CFG or DICT beat that arrives after a
literal fault has ended the packet's execution still gives its
``BAD_BEAT``. Every other pair of events leaves in ingress order.

======  ================  ===================================================
Code    Name              Cause
======  ================  ===================================================
``0``   ``LOAD_OK``       LOAD accepted, slot loaded
``1``   ``OPEN_OK``       OPEN accepted
``2``   ``CLOSE_OK``      CLOSE accepted
``3``   ``LOAD_IN_USE``   LOAD refused, a stream is open on the slot
``4``   ``OPEN_IS_OPEN``  OPEN refused, stream already open
``5``   ``OPEN_NO_DICT``  OPEN refused, slot not loaded
``6``   ``CLOSE_IDLE``    CLOSE refused, stream not open
``7``   ``BAD_CMD``       Unknown opcode, or OPEN of a stream at or above
                          ``NUM_STREAMS``. The packet is discarded.
``8``   ``NOT_OPEN``      Data packet for a stream that is not open, discarded
``9``   ``BAD_OFFSET``    Record with an invalid offset, match dropped
``10``  ``LIT_SHORT``     Short record, rest of the packet dropped
``11``  ``LIT_EXCESS``    Literal bytes left over at the end of a packet
``12``  ``LOAD_BAD``      LOAD malformed, slot left not loaded
``13``  ``BAD_BEAT``      Beat of the wrong kind, ignored (section 3.1)
======  ================  ===================================================

The slot field of a CLOSE beat is ignored, and the code, ``evt_tid``,
order and timing of ``CLOSE_OK`` are the same in every revision. Its
``evt_slot`` in each revision (Rowlock-DCMP specification, section 14.1)
is given by the table below. The bound slot is the slot of the OPEN that
opened the stream, as it stands when the CLOSE is parsed.

=====================================  ====================================
Revision                               ``evt_slot`` of ``CLOSE_OK``
=====================================  ====================================
A0, B0, the 1.3 GHz grade and C0       0
C1 and D0                              Slot that the stream was bound to
=====================================  ====================================

7. Reset
========

``rst_n`` is asynchronous at the port. It clears a two-stage synchronizer at
once, and the synchronizer's output passes one more register before it
resets all other logic synchronously. The block therefore leaves reset on the
third rising edge of ``clk`` after ``rst_n`` rises, and ``s_axis_tready`` is
high in the cycle that follows that edge. While the
synchronized reset is asserted, ``s_axis_tready``, ``m_axis_tvalid`` and
``evt_valid`` are low, so no transfer takes place. After ``rst_n`` falls,
``s_axis_tready`` is low from the first rising edge of ``clk``, and
``m_axis_tvalid`` and ``evt_valid`` from the second. A transfer at those
edges still takes place, and an egress beat or event given then is
correct. Reset clears the slot
table and every stream context, so dictionaries must be loaded again. Beats
and events in flight are lost. The banks keep their content but are never
read before being written again.

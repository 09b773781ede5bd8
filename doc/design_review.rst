..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their fixes
   ===========================================================================

==========================
Rowlock-DCMP design review
==========================

1. Plan review
==============

The plan of the block was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Each
finding was fixed in the plan and is covered by a test of the testbench
(``tb/dcmp_tb.sv``, run with ``+test=NAME``) or by a record in ``runs/``. The
findings are listed in the table below.

+-----+----------+----------------------------------+--------------------------------+------------------------+
| ID  | Severity | Failing case                     | Fix                            | Covered by             |
+=====+==========+==================================+================================+========================+
| R1  | High     | Stream 5 is alone on slot 2 with | Commands pass through the      | ``+test=close_load``,  |
|     |          | a long dictionary copy queued    | sequence queue in ingress      | ``+test=config``       |
|     |          | when CLOSE 5 and LOAD 2 arrive.  | order. A CLOSE takes effect    |                        |
|     |          | Executed at parse, the CLOSE     | when the last step of its      |                        |
|     |          | drops the count to zero at once, | stream has left the pipeline,  |                        |
|     |          | and the LOAD overwrites slot 2   | and a LOAD or OPEN waits with  |                        |
|     |          | while stream 5 still reads it.   | ``s_axis_tready`` low while a  |                        |
|     |          |                                  | CLOSE is in flight.            |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R2  | High     | Offset 3 after three literal     | A short match of offset d is   | ``+test=short_offset`` |
|     |          | bytes. Replicating by a rotation | built from the d bytes before  |                        |
|     |          | of 16 mod 3 per step puts a      | it, with the literals of the   |                        |
|     |          | wrong byte in the last lane, as  | same step merged first         |                        |
|     |          | it does for every offset that    | (Rowlock-DCMP specification,   |                        |
|     |          | does not divide 16. A step that  | section 5.3).                  |                        |
|     |          | starts with literals holds less  |                                |                        |
|     |          | than one period.                 |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R3  | High     | Offset 100. At issue the source  | Copy steps read their banks,   | ``+test=bypass``       |
|     |          | line sits in a write buffer, so  | and the choice of bank or      |                        |
|     |          | the bypass is chosen and no bank | bypass is made in stage 5 by   |                        |
|     |          | is read. The line drains before  | physical address over every    |                        |
|     |          | stage 5 and is then held         | place the line can be at that  |                        |
|     |          | nowhere. Offsets of about 50 to  | time.                          |                        |
|     |          | 130 bytes return wrong data.     |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R4  | High     | An SRAM clock offset sized as 50 | The offset is sized at FF, so  | ``runs/`` record: A0   |
|     |          | ps at SS shrinks to 13 to 30 ps  | that every SRAM input has at   | after clock tree and   |
|     |          | at FF, while the typical-only    | least 10 ps of hold slack with | after routing, SRAM    |
|     |          | macro hold stays 50 ps. With the | 10 ps uncertainty already in   | input hold at FF       |
|     |          | B0 hold uncertainty of 10 ps the | A0. Each SRAM clock pin has    |                        |
|     |          | SRAM inputs fail hold at FF, and | its own buffer beside it.      |                        |
|     |          | the frozen clock tree leaves up  |                                |                        |
|     |          | to 1,104 delay cells to the ECO. |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R5  | High     | Literal bytes carried past the   | Literal bytes never cross      | ``+test=literals``     |
|     |          | end of a packet keep entries of  | ``s_axis_tlast``. A short      |                        |
|     |          | the shared four-entry literal    | record ends its packet and     |                        |
|     |          | buffer. Four streams doing so    | excess literal bytes are       |                        |
|     |          | fill it, and the packets that    | discarded, each with an event. |                        |
|     |          | would free the entries wait      |                                |                        |
|     |          | behind the next literal beat.    |                                |                        |
|     |          | The ingress deadlocks under the  |                                |                        |
|     |          | workload.                        |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R6  | Medium   | A stream at byte 5 receives a    | The last beat of the output of | ``+test=packet_end``   |
|     |          | 7-byte sequence and then pauses. | each packet carries            |                        |
|     |          | Its partial line leaves with its | ``m_axis_tlast``. A partial    |                        |
|     |          | next packet or never, and a      | line leaves at the packet end  |                        |
|     |          | packet whose output ends on a    | with ``m_axis_tkeep`` marking  |                        |
|     |          | line boundary has no beat left   | its new bytes.                 |                        |
|     |          | to carry ``m_axis_tlast``.       |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R7  | Medium   | In a beat of four records,       | Acceptance is the scheduler    | ``+test=latency``      |
|     |          | record 2 waits behind the ten    | taking the sequence. For a     |                        |
|     |          | steps of record 1 and leaves 18  | sequence that reaches an idle  |                        |
|     |          | cycles after the handshake,      | engine this is two cycles      |                        |
|     |          | which fails the 10-cycle limit   | after its handshake.           |                        |
|     |          | as first defined.                |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R8  | Medium   | The input registers, write       | Only the bank input registers  | ``runs/`` record:      |
|     |          | buffers and bypass selects of    | stay in the channel. Write     | channel density and    |
|     |          | two banks in a 12 um channel     | buffers and bypass selects     | congestion after       |
|     |          | make 64 to 74% local density     | move to a strip along the      | placement and global   |
|     |          | beside 534 macro pins, and       | south edge of the bank band.   | route                  |
|     |          | global routing overflows at the  |                                |                        |
|     |          | channel mouth.                   |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R9  | Medium   | Offset 2,048 at an aligned       | A window byte is valid up to   | ``+test=window_edge``  |
|     |          | position reads line k - 128,     | 2,048 bytes behind the byte    |                        |
|     |          | which stays in its bank word     | being produced.                |                        |
|     |          | until line k is written, yet     |                                |                        |
|     |          | offsets 2,033 to 2,048, which    |                                |                        |
|     |          | the format allows, were refused. |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| R10 | Low      | A core sized at 56% from the     | The core is sized from the     | ``runs/`` record:      |
|     |          | synthesized area reads 59 to 63% | expected final area, about 242 | utilization of the     |
|     |          | after the scan swap and repair.  | x 151 um, and resized from the | first placed and the   |
|     |          |                                  | first placed run.              | routed design          |
+-----+----------+----------------------------------+--------------------------------+------------------------+

2. Second review
================

A second review of the plan, with the refinements made for the RTL, worked
cases through the pipeline in the same way. Its four cases, all fixed, are
listed in the table below.

+-----+----------+----------------------------------+--------------------------------+------------------------+
| ID  | Severity | Failing case                     | Fix                            | Covered by             |
+=====+==========+==================================+================================+========================+
| S1  | High     | A match with offset 3 and length | Short offsets replicate from   | ``+test=short_offset`` |
|     |          | 4,000 starts at lane 8 of line   | the context lines of the       |                        |
|     |          | k. If every step reads the       | stream and read no bank.       |                        |
|     |          | period from line k, the steps    |                                |                        |
|     |          | after line k + 128 has been      |                                |                        |
|     |          | written read a period rotated by |                                |                        |
|     |          | 2,048 mod 3, and the output goes |                                |                        |
|     |          | wrong with no event.             |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S2  | High     | With ``m_axis_tready`` low for   | Stages 4 to 8 never freeze.    | ``+test=backpressure`` |
|     |          | more than three cycles, the      | Each step takes an egress      |                        |
|     |          | pipeline holds a copy step in    | credit at issue for the        |                        |
|     |          | stage 5 whose source line is in  | eight-beat egress FIFO, so     |                        |
|     |          | a holding register. The register | back-pressure stops issue      |                        |
|     |          | lets the line go three cycles    | instead.                       |                        |
|     |          | after its write, and the step    |                                |                        |
|     |          | resumes with stale data.         |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S3  | High     | Offset 20 in a step that starts  | Line k - 1 always comes from   | ``+test=bypass``       |
|     |          | at lane 4 of line k. Its source  | the previous-line register of  |                        |
|     |          | is line k - 1, which the step    | the stream context, which      |                        |
|     |          | one cycle ahead completes in     | stage 6 updates one cycle      |                        |
|     |          | stage 6 while this step is in    | before the next step reads it. |                        |
|     |          | stage 5. No register, buffer or  |                                |                        |
|     |          | bank holds the line yet.         |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S4  | Medium   | The last record of a packet has  | The packet is closed by a beat | ``+test=literals``,    |
|     |          | no literals and an invalid       | with ``m_axis_tlast``, holding | ``+test=packet_end``   |
|     |          | offset, or is short. Its bytes   | the new bytes of the           |                        |
|     |          | were to carry ``m_axis_tlast``,  | incomplete line or none.       |                        |
|     |          | but it produces none, so the     |                                |                        |
|     |          | receiver never sees the end of   |                                |                        |
|     |          | the packet.                      |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+

3. Outline review
=================

The plan to recover area to 56% utilization was reviewed against the
requirements and the repository at release 1.0, at the limits and against
the budgets. Its five findings, all fixed, are listed in the table below.
Their IDs belong to this review and are separate from those of section 2.

+-----+----------+----------------------------------+--------------------------------+------------------------+
| ID  | Severity | Failing case                     | Fix                            | Covered by             |
+=====+==========+==================================+================================+========================+
| S1  | High     | A die goal of 39,000 um2 came    | The goal is 39,300 um2, 56% of | Floorplan of run r13   |
|     |          | from sign-off's cell area, which | the utilization check's area   | (die 39,236 um2), die  |
|     |          | leaves out the taps, and an      | on the row and site grid.      | area goal in the whole |
|     |          | exact 1.6:1 core. With the taps  | Utilization counts the taps    | sign-off of A0 (r13)   |
|     |          | (about 9,760 um2 of cells) no    | everywhere, and the floorplan  | and B0 (r14)           |
|     |          | outline at 56% meets it, and the | rounds the height to the       |                        |
|     |          | floorplan rounded both sides up. | nearest row group first.       |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S2  | High     | The floorplan check capped the   | Both checks hold the routed    | ``make check_metrics`` |
|     |          | placed design at 56% and the     | figure to 55.5 to 56.5%, the   | failing on the 1.0     |
|     |          | routed check allowed 50 to 56%,  | floorplan check by growing the | layout (54.97%), both  |
|     |          | so a core sized for 56% routed   | placed cell area by the 2.34%  | checks passing in r13  |
|     |          | would fail one or pass the other | measured up to routing in r09. | (56.14% routed, 56.19% |
|     |          | at will.                         |                                | expected from placed)  |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S3  | Medium   | The record check holds each      | The closing whole sign-off of  | Whole sign-off of A0   |
|     |          | whole run to ``runs/signoff.csv``| A0 and of B0 each runs with    | (r13) and B0 (r14)     |
|     |          | within 2%, and die and core move | ``--record``.                  | with ``--record``      |
|     |          | by up to 2%, so closing runs     |                                |                        |
|     |          | recorded only at the release     |                                |                        |
|     |          | could fail it.                   |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S4  | Medium   | The README's one "proved" row    | Two rows: against synthesis,   | README table           |
|     |          | for the routed netlist was read  | proved, and against the RTL,   |                        |
|     |          | as covering the RTL check, in    | passed with the count of       |                        |
|     |          | which 52 to 76 compare points    | compare points left to random  |                        |
|     |          | rest on random cycles.           | cycles.                        |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+
| S5  | Medium   | The strip edge was said to carry | The figure is corrected, and   | Congestion, crossings  |
|     |          | 27 write-buffer nets on each     | congestion and paths are read  | and worst paths below  |
|     |          | 0.57 um edge, but that counts    | below the strip, where the cut | the strip in run r13   |
|     |          | every net, two thirds of them on | falls.                         |                        |
|     |          | write-buffer registers. The band |                                |                        |
|     |          | and strip do not shrink, so the  |                                |                        |
|     |          | cut falls on the logic below.    |                                |                        |
+-----+----------+----------------------------------+--------------------------------+------------------------+

4. Review of the 1.3 GHz grade
==============================

The plan for a 1.3 GHz grade on the footprint of release 1.1 was reviewed
against the requirements and the repository at release 1.1, across ordinary
operation, limits and mode changes, and the budgets. Its five findings,
all fixed in the plan, are listed in the table below. Their IDs belong to
this review.

+-----+----------+----------------------------------+--------------------------------+------------------------------+
| ID  | Severity | Failing case                     | Fix                            | Covered by                   |
+=====+==========+==================================+================================+==============================+
| T1  | High     | The floorplan sizes the core     | The grade's core and die are   | ``[frozen]`` table of        |
|     |          | from the netlist's area and      | figures equal to release       | ``signoff/dcmp_1300.toml``   |
|     |          | rounds the width to the site     | 1.1's. Its pins, pin order and | in the grade's whole         |
|     |          | grid: about 4 um2 more           | outline are held to A0's       | sign-offs (r19, r21) and     |
|     |          | synthesized area moves the east  | routed DEF by a ``[frozen]``   | release run (r22); LEF, die  |
|     |          | edge and the pins with it, and   | table, and its LEF abstract is | and pins compared by ``make  |
|     |          | about 18 um2 more gives a die    | compared. VT is spent before   | views`` (r20, r22);          |
|     |          | over the goal. With the die      | area, and the growth from      | utilization checks on the    |
|     |          | pinned, 56.5% leaves about 135   | placement to routing is        | grade (r18, r21, r22)        |
|     |          | um2 beyond A0's 9,816 um2.       | measured on the grade.         |                              |
+-----+----------+----------------------------------+--------------------------------+------------------------------+
| T2  | High     | Six engines at 1.3 GHz and 0.900 | The grade's workload bar is    | ``goals`` check of the       |
|     |          | beats per cycle carry 898.6      | 902 beats per 1,000 cycles.    | grade's whole sign-offs      |
|     |          | Gb/s, short of 900 Gb/s.         |                                | (r19, r21) and release run   |
|     |          |                                  |                                | (r22)                        |
+-----+----------+----------------------------------+--------------------------------+------------------------------+
| T3  | High     | The bench and the power check    | The grade has its own design   | ``bench``, ``power`` and     |
|     |          | take their period from the       | file, ``design_1300.json``,    | ``ir`` checks of the grade's |
|     |          | design file (0.833 ns). A shared | with a 0.769 ns clock.         | whole sign-offs (r19, r21)   |
|     |          | file fails the grade's power     |                                | and release run (r22)        |
|     |          | check and leaves its IR drop     |                                |                              |
|     |          | unjudged; changing it breaks A0  |                                |                              |
|     |          | and B0.                          |                                |                              |
+-----+----------+----------------------------------+--------------------------------+------------------------------+
| T4  | High     | A0's constraints set 833 ps, its | The grade's own files set the  | Rebuilds of A0 and B0 after  |
|     |          | uncertainties and limits in      | period before the shared files | the flow changes (r19, r21)  |
|     |          | shared files, and bound the      | and the hold uncertainty and   | and in the release runs      |
|     |          | reset port to one period. New    | data limit after them; A0's    | (r20, r22), equal to release |
|     |          | files matched by A0's wildcards  | file lists leave them out.     | 1.1 byte for byte; reset     |
|     |          | would restamp A0, B0 and views.  |                                | path timed at 769 ps (r19,   |
|     |          |                                  |                                | r21)                         |
+-----+----------+----------------------------------+--------------------------------+------------------------------+
| T5  | Medium   | The input margin was taken from  | The port budget starts from    | Port-path slack of the       |
|     |          | A0 (+105.8 ps at 833 ps). B0's   | B0's figures, with a target at | grade, setup at SS and hold  |
|     |          | hold margin cost the inputs 21.4 | the first placed run and hold  | at FF, placed (r17) and      |
|     |          | ps (+84.4 ps in r14), so about   | padding kept off the valid     | routed (r19, r21)            |
|     |          | +20 ps remains at 769 ps.        | tree where hold allows.        |                              |
+-----+----------+----------------------------------+--------------------------------+------------------------------+

In the grade's layout of run r21, T1 to T4 hold as the table says. T5 is
met in part: the outputs have +75.7 ps at SS against their +24 ps target,
but the inputs have +19.5 ps against +20 ps, since the worst input path,
``s_axis_tvalid`` into the skid register ``skid_q[50]``, carries three
hold cells ahead of its D pin at FF. Hold padding is therefore not kept
off every branch of the valid tree.

5. Review of release 1.3: spare cells and a metal-only change
=============================================================

The plan for C0, B0 with spare cells, and C1, a metal-only change of
function on C0, was reviewed against the requirements and the repository
at release 1.2, across ordinary operation, limits and mode changes, and
the budgets. Its five findings, all fixed in the plan, are listed in the
table below. Their IDs belong to this review.

+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| ID  | Severity | Failing case                     | Fix                               | Covered by                     |
+=====+==========+==================================+===================================+================================+
| U1  | High     | The plan put both revisions in   | ``rtl/``, ``tb/``,                | ``signoff lock``. Rebuild of   |
|     |          | one source, chosen by the design | ``design.json`` and the released  | A0, B0 and the grade equal to  |
|     |          | file. Synthesis and the          | scripts stay as they are. C1's    | release 1.2 byte for byte. The |
|     |          | equivalence reference read every | RTL and bench changes are         | bench under ``design.json`` in |
|     |          | file in ``rtl/``, the reset      | ``eco/c1_rtl.patch`` and          | CI and under                   |
|     |          | check reads ``design.json``, and | ``eco/c1_tb.patch``, which make   | ``design_c1.json`` in C1's     |
|     |          | B0's change list names cells by  | applies to a copy in              | sign-off (run r24).            |
|     |          | their synthesis numbers, so a    | ``build/c1/src``.                 |                                |
|     |          | revision file or an edited unit  | ``design_c1.json``, C1's          |                                |
|     |          | in ``rtl/`` changes A0's netlist | synthesis, its equivalence        |                                |
|     |          | and fails B0's rebuild.          | reference and its reset check     |                                |
|     |          |                                  | read the copy.                    |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| U2  | High     | Stream 5, open on slot 2, is     | The change has two sites. The     | ``+test=close_slot`` under C1, |
|     |          | closed. The ingress sets a       | ingress entry takes the bound     | run with ``close_load``.       |
|     |          | ``CLOSE_OK`` entry's slot to 0   | slot at parse, and ``ITEM_CLOSE`` | ``make c1_mutants``, 9 of 9    |
|     |          | and has no bound-slot input, and | issues ``item_q.slot``. The patch | killed, with a zero and an     |
|     |          | the scheduler's ``ITEM_CLOSE``   | and the spares are sized for      | inverted bit at each site.     |
|     |          | branch never issues              | both.                             | Faults                         |
|     |          | ``item_q.slot``, so a change at  |                                   | ``c1_ingress_slot_field`` and  |
|     |          | one site leaves ``evt_slot`` at  |                                   | ``c1_sched_slot_zero`` in C1's |
|     |          | 0.                               |                                   | sign-off (run r24).            |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| U3  | High     | A spare flop with its clock tied | A committed spare list,           | ``make spare_checks`` on C0's  |
|     |          | has no clock arrival, and the    | ``eco/c0_spares.txt``. The own    | and C1's routed layouts.       |
|     |          | clock-tree check fails on it. A  | checks read it (``SPARE_LIST``),  | Faults ``c0_spare_used``       |
|     |          | spare scan flop is counted by    | skip the unused listed spares,    | (clock check) and              |
|     |          | the scan check and fails the     | print how many, and fail on       | ``c0_spare_missing``           |
|     |          | chain count.                     | anything else. The spare flops    | (utilization check) in C0's    |
|     |          |                                  | are non-scan (DFFHQNx1).          | sign-off (run r23). The spare  |
|     |          |                                  |                                   | list compared with the built   |
|     |          |                                  |                                   | one in both sign-offs.         |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| U4  | Medium   | The slot bits' register inputs   | The patch is designed at C0's     | Equivalence of the patched     |
|     |          | also hold the queue's enable and | nets: a CLOSE decode and an AO21  | netlist in ``make c1``, which  |
|     |          | room logic (the ingress's worst  | per slot bit at each site, on six | stops unless it is proved. The |
|     |          | paths) and the step load of the  | spares                            | change list                    |
|     |          | bank-grant loop, and net names   | (``flow/settings/c1_patch.tcl``). | ``eco/c1_changes.txt``         |
|     |          | differ between syntheses. A      | Each attempt is proved equivalent | compared with the built one in |
|     |          | comparison of cones by register  | to C1's synthesized netlist       | C1's sign-off (run r24).       |
|     |          | name gives hundreds of gates,    | before routing.                   |                                |
|     |          | not a patch that fits the        |                                   |                                |
|     |          | spares.                          |                                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| U5  | Medium   | B0 has +1.3 ps of hold, 109.0 ps | C0 and C1 route only their new    | ``nets_rerouted`` of 60 in     |
|     |          | worst data transition and 74.0   | and changed nets, in a session    | C0's sign-off (run r23) and of |
|     |          | ps on clock nets. The router     | where every other net's wiring is | 20 in C1's (run r24). Their    |
|     |          | moves neighbouring wires and     | held as special wiring, and       | records compare hold at FF,    |
|     |          | clock trunks on an ECO, whatever | splice that wiring back into the  | transitions and clock nets     |
|     |          | their wire type, so C0's tie     | DEF.                              | with B0's.                     |
|     |          | nets or C1's patch can push B0's |                                   |                                |
|     |          | tightest nets over.              |                                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+

The spare budget was also corrected. Utilization counts the macros with
the cells, so about 97 um2 is left below 56.5% in B0, not 45 um2, and the
30 clusters take 50.3 um2 of it (Rowlock-DCMP specification, section
14.2).

In the builds of release 1.3, ``make c1_mutants`` killed 9 of 9 mutants.
Sign-off's mutant check on C1's RTL caught 30 of 30 and 20 of 20 in its
two parts, one drawn mutant holding ``bound_slot[1]`` at 1. The patch was
proved equivalent to C1's synthesized netlist before routing, and the
utilization check with the spare list read 56.37% on C0.

G1 is a finding of the work on this release. In run r21 the flow's timer
read the grade's input port hold 5.4 ps kinder than sign-off, and the
grade's hold repair has worked since with the inputs' minimum delay at
-6 ps. Both timers' reports of one port path were read on the grade's
layout of run r21: ``scan_in[7]`` into the SI pin of
``u_stage.g_context[0].unsent_q[14]``, hold at FF. Sign-off read +9.37 ps
and the flow +14.49 ps. The 5.12 ps between them is split as given by the
table below.

=====================  ============  ========================================
Term                   Flow kinder   Cause
=====================  ============  ========================================
Launch reference       2.84 ps       Another reference register
Data                   1.50 ps       Port path's nets 8 to 13% heavier in
                                     the layout tool's own extraction
Capture clock          0.84 ps       Clock root net 7% lighter in the same
                                     extraction
Library hold           -0.06 ps
Total                  5.12 ps
=====================  ============  ========================================

The constraints take the port delays against the register nearest the
mean clock arrival, across both corners. The flow reads its constraints
right after it loads the database, when no net has wire capacitance, so it
picks that register from wire-free arrivals. Sign-off reads its
parasitics first and loads the FF corner only, and picks another. 2,697
registers lie within 1 ps of the mean, and their early arrivals at FF
span 3.5 ps, so the pick alone moved the launch reference by 3.56 ps. The
flow also times on the layout tool's own extraction and sign-off on
OpenROAD's, which ``scripts/extract.tcl`` reproduces to an identical SPEF.
Resistances agree within 3% between the two. Derates, driver model,
latency, uncertainty and CRPR are the same in both timers. With sign-off's
reference pin and sign-off's SPEF in one session, the flow read +9.38 ps
against sign-off's +9.37 ps.

B0's ECO, and so C0 and C1, times with the same pick and extraction, and
every B0 port path starts 1.7 ps kinder in the flow. No port end came near
the ECO's 1 ps margin, since the worst port hold at FF is +12.68 ps and the
worst hold overall, +1.35 ps, is between registers, so B0 is unaffected.
C0 runs no timing repair and C1's stage none either, so sign-off's timer
alone judges their hold.

The grade keeps its -6 ps input hold margin, with the cause given here,
because it must rebuild byte for byte equal to release 1.2 and its flow is
therefore not changed. The fix at the cause is to time the finishing
stage on OpenROAD's extraction and read the constraints again after it,
so that the reference is picked from extracted arrivals. It was tried in a
scratch session only, where the flow read +9.43 ps against sign-off's
+9.37 ps in hold, and +18.76 ps against +19.46 ps in setup on the worst
input path.

6. Review of release 1.4: power recovery in a D0 stepping
=========================================================

The plan for D0, a clock-gated stepping with C1's function on release
1.1's footprint, was reviewed against the requirements, the repository at
release 1.3 and sign-off's power figures of B0. Its five findings, all
fixed in the plan, are listed in the table below with the test or run
that covers each.

+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| ID  | Severity | Failing case                     | Fix                               | Covered by                     |
+=====+==========+==================================+===================================+================================+
| V1  | High     | B0's SRAM feeds are at their     | The bank's gate takes the place   | D0's clock tree stage: every   |
|     |          | edge: bank 7 has 9.2 ps of hold  | of its feed's driver, sized from  | bank reached 25 ps by the      |
|     |          | by the clock alone on the        | the kit's ICGs for the feed's     | clock alone (25.8 to 74.1 ps,  |
|     |          | earliest tap within 62 ps of     | load, and the taps are chosen     | against B0's 9.2 to 45.7 ps),  |
|     |          | slew. A gate added at the tap    | again with the gate in the feed.  | so no bank needed a root stage |
|     |          | end, moving the tap earlier by   | The clock tree stage finds the    | and all eight are gated.       |
|     |          | its delay, takes bank 7 to about | gate behind the SRAM clock pin.   | ``make ram_timing``: read path |
|     |          | -6.5 ps and doubles its input    | An earlier root stage, or an      | at SS +222.4 ps at worst,      |
|     |          | padding, and the released feed   | ungated bank, is kept for a bank  | against B0's +215.8 ps (run    |
|     |          | code stops when the SRAM clock   | that still misses.                | r28).                          |
|     |          | pin is not on the port's net.    |                                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| V2  | Medium   | Gating the four groups takes out | The utilization is measured from  | ``make d0_checks`` and the     |
|     |          | about 360 um2 of hold gates for  | the first placed run and a figure | sign-off's placement check.    |
|     |          | about 15 um2 of gates, about     | under the band stands in          | With two groups gated (V5),    |
|     |          | 55.45% from C1's 56.37%, under   | ``signoff/pending`` with its      | the first build routed at      |
|     |          | the 55.5% floor on release 1.1's | cause and the die that 56% would  | 55.06% and the signed-off one  |
|     |          | die.                             | give. Nothing is padded.          | at 55.53% (run r28), in the    |
|     |          |                                  |                                   | band, so nothing stands in     |
|     |          |                                  |                                   | ``signoff/pending``.           |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| V3  | Medium   | The bench compares beats and     | A lockstep run of C1's RTL and    | ``make lockstep``, 12 of 12    |
|     |          | events in order, not by cycle,   | D0's RTL on the same stimulus     | runs with no difference, and   |
|     |          | so a gate that costs one more    | compares every output port on     | ``make lockstep_fault``,       |
|     |          | ``s_axis_tready``-low cycle      | every cycle. The locked bench     | stopped at ``s_axis_tready``   |
|     |          | passes it. Equivalence compares  | stays as it is.                   | on cycle 11, both in CI. The   |
|     |          | D0's netlist with D0's RTL, not  |                                   | equivalence checker did not    |
|     |          | with C1.                         |                                   | prove D0's RTL equal to C1's   |
|     |          |                                  |                                   | (undecided), so the lockstep   |
|     |          |                                  |                                   | run stands alone (run r28).    |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| V4  | Medium   | The plan counted up to 0.5 mW    | The threshold-voltage change is   | Leakage of D0 beside C1's in   |
|     |          | from SLVT to LVT swaps, but 1.0  | dropped and the power table       | run r28: 1.14 against 1.19 mW. |
|     |          | of the 1.2 mW of leakage is the  | corrected.                        |                                |
|     |          | macros' own and the SLVT cells   |                                   |                                |
|     |          | leak under 0.1 mW, while a swap  |                                   |                                |
|     |          | would reopen setup and B0's      |                                   |                                |
|     |          | 109.0 ps transition.             |                                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| V5  | Medium   | The plan gated scheduler and     | Candidates are chosen by enable   | Duties of run r27: queue       |
|     |          | dictionary state whose enables   | duty under 5% on the workload,    | entries 0.9%, FIFO entries 0,  |
|     |          | are the bank-grant loop and the  | and no enable is built from       | skid 10.5% and staging 6.9%,   |
|     |          | scheduler's worst endpoints,     | ``grant``, ``step_free`` or       | so only the queue and FIFO are |
|     |          | where an ICG's enable needs 41   | ``fire``. The scheduler's and     | gated. D0's routed timing:     |
|     |          | to 55 ps of setup at SS.         | dictionary's registers stay as    | worst setup at SS on           |
|     |          |                                  | they are.                         | ``s_axis_tvalid`` into         |
|     |          |                                  |                                   | ``skid_q``, no gate enable     |
|     |          |                                  |                                   | among the worst paths, every   |
|     |          |                                  |                                   | gate enable's duty in run r28. |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+

The estimate was corrected too: the four storage groups were worth about
3.6 mW. With the SRAM, queue and FIFO gates alone, D0 draws 65.4 mW on the
workload against C1's 88.0 mW (run r28).

7. Review of the ingress mend
=============================

Three kinds of data packet stopped parse until reset in every revision,
because parse waited for room that only a later beat of the same packet
could make. The mend and its review are listed in the table below.

+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| ID  | Severity | Failing case                     | Fix                               | Covered by                     |
+=====+==========+==================================+===================================+================================+
| H1  | High     | Three CFG or DICT beats between  | A stray beat behind the packet's  | ``config`` run: three CFG,     |
|     |          | two SEQ beats. Each queues a     | open SEQ entry is counted, not    | three DICT and eight CFG beats |
|     |          | ``BAD_BEAT`` entry behind the    | queued. The scheduler gives each  | between SEQ beats, four after  |
|     |          | packet's SEQ entry, which stays  | counted event as a step of its    | the last SEQ beat, three       |
|     |          | open until the next SEQ beat or  | own while it stands at that entry | before the last LIT beat.      |
|     |          | ``s_axis_tlast`` closes it, and  | with nothing else to issue. A     | Each failed on the watchdog    |
|     |          | the beat that would close it     | fourth waits while the count is   | before the mend (run r30).     |
|     |          | needs a fifth queue entry.       | full, and the packet's last beat  |                                |
|     |          |                                  | waits until it is empty.          |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| H2  | High     | Five LIT beats of excess bytes   | With the buffer full, the         | ``literals`` run: five and     |
|     |          | behind a packet's records. The   | scheduler idle and every release  | nine excess beats, five beats  |
|     |          | four-entry literal buffer fills  | applied, parse discards the LIT   | with no SEQ beat, five before  |
|     |          | with bytes that no record takes, | beat and the rest of the packet's | a last SEQ beat that takes no  |
|     |          | which are freed only at the      | literals, which can then be       | literal byte. Each failed on   |
|     |          | packet's end, so the beat that   | excess only. An excess flag on    | the watchdog before the mend.  |
|     |          | ends the packet is never parsed. | the ending entry gives            |                                |
|     |          |                                  | ``LIT_EXCESS``.                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| H3  | High     | Seven LIT beats after a short    | The same discard, since the       | ``literals`` run: a short      |
|     |          | record. The packet is dropped,   | dropped records take no bytes.    | record followed by seven LIT   |
|     |          | so no record takes the bytes of  |                                   | beats, which failed on the     |
|     |          | the later beats, and the buffer  |                                   | watchdog before the mend.      |
|     |          | fills as in H2.                  |                                   |                                |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+
| H4  | Low      | Five LIT beats sent ahead of     | The interface specification,      | Not covered: the model's       |
|     |          | their SEQ beat, against the      | section 3.3, states that such a   | literal buffer has no limit,   |
|     |          | limit of interface section 3.3.  | beat is discarded and the record  | so it gives the record its     |
|     |          | The fifth is discarded as excess | that needs its bytes is short.    | bytes, and the stimulus keeps  |
|     |          | and its record is short, where   |                                   | to the limit. A directed run   |
|     |          | before it stopped parse.         |                                   | outside the bench showed 128   |
|     |          |                                  |                                   | bytes, ``LIT_SHORT`` and an    |
|     |          |                                  |                                   | empty closing beat.            |
+-----+----------+----------------------------------+-----------------------------------+--------------------------------+

The mend was then worked against the interface specification and the
model by cases chosen to break it. A stale idle flag, releases still in
flight, partial takes and trailing literals, an owner entry that moves
while the count is above zero, stray beats before the first SEQ beat and
after a short record, ``m_axis_tready`` held low, resets in mid-traffic
and packets right behind one another were tried, and none showed a
difference from the model. The bench's ``random`` run passed 400 seeds,
and a scratch stress bench with stray, excess and dropped beats at high
rates passed 600 against the model, outside the repository.

8. Status
=========

Every bench run named in sections 1, 2 and 7 passes on the RTL and bench
of run r30 (sign-off bench check, 15 of 15 items, with coverage and
mutants passing), and the figures of R7 are 8 cycles against the 10
allowed. The channel density of R8 and the utilization of R10 are
recorded for the placed design in run records r02 and r03 (channels 11
to 16%, utilization 53.5 to 54.9%). R4 is met: the SRAM hold slack after
routing was 27.5 ps at FF against the 10 ps asked in run r06, the first
routed run at the raised uncertainty, and every sign-off since has met
hold at FF, SRAM inputs included. The test ``close_slot`` of U2 passes on
C1's RTL, in the run without a mutant of ``make c1_mutants``. H1 to H3 are
covered by the bench, and H4 by no run.

Three items of the grade stay open. T5 is not met: in run r31 the inputs
miss their setup target of +20 ps by 0.2 ps, on ``s_axis_tvalid`` into
``skid_q[231]``. The placement seeds of the grade spread wider than the
aim of about 30 ps, seed 3 lying 46 ps below seed 1 (run r17). G1 stays
open in the grade's flow, which keeps its -6 ps margin: with the fix, the
grade's port paths drew 183 um2 more of setup repair and its layout went
over the utilization band, to 57.08% (run r30). The grade's routed layout
fills 56.33%, inside the band (run r31), since its placement and setup
repair give spare slack to area and its setup repair on global routes
changes only the cells of failing paths. U1 to U5 are covered by the
checks of section 5 and by the sign-off of C0 and C1 (runs r23, r24 and
r30), where C1's patch now takes eight spares. V1 to V5 are covered by
D0's checks, its lockstep check and its sign-off (runs r28 and r30), and
G1 is fixed at its cause in D0's flow.

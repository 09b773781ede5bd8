..
   ===========================================================================
   r30_ingress_mend.rst : the ingress mend, laid out and signed off in every
                          revision
   ===========================================================================

=====================================================
r30 The ingress mend in all six revisions (55f4114)
=====================================================

Three kinds of data packet stopped parse until reset: literal beats after
a short record, more than four LIT beats of excess bytes, and three or
more CFG or DICT beats between SEQ beats. The bench's ``literals`` and
``config`` runs gained a test of each (commit b5ab8ec), and each test,
run alone on the RTL of release 1.4, failed on the watchdog::

    BENCH FAIL test=literals cycle=18754: no progress for 5000 cycles: 3 ingress beats waiting, 0 beats and 0 events expected
    BENCH FAIL test=config cycle=7772: no progress for 5000 cycles: 1 ingress beats waiting, 1 beats and 3 events expected

Commit 55f4114 counts stray beats behind the packet's open SEQ entry
instead of queuing them, and gives each counted ``BAD_BEAT`` as a step of
its own while the scheduler stands at that entry with nothing else to
issue. With the literal buffer full, the scheduler idle and every entry
release applied, parse discards the LIT beat and the rest of the packet's
literals, and an excess flag on the entry that ends the packet gives
``LIT_EXCESS``. All twelve bench runs then pass, four-state in the
simulator and in sign-off's bench check, with ``literals`` in 14,815
cycles and ``config`` in 3,827.

Checks of the RTL
=================

A directed bench outside the repository ran every case of the bug report
and its variants (eight stray beats, nine excess beats, stray beats as the
last beat and before the last LIT beat) and showed each complete, with
the next packet's output after it. The same bench measured the rate of
records that end inside a line, for README section 1: one packet of 16
records of 255 literal bytes with no match gave 255 beats in 270 cycles,
and 16 records of 20 bytes gave 20 beats in 32 cycles.

The mend was then worked by cases chosen to break it, each against the
model: a stale idle flag, releases still in flight, partial takes and
trailing literals, an owner entry that moves while the count is above
zero, stray beats before the first SEQ beat and after a short record,
``m_axis_tready`` held low, resets in mid-traffic and packets right behind
one another. None showed a difference. The bench's ``random`` run passed
seeds 1 to 400, and a scratch stress bench with stray, excess and dropped
beats at high rates passed 600 seeds, with C1's and D0's copies passing
their own runs too. One rule could not be checked against the model: a
fifth early LIT beat, sent against the limit of interface section 3.3, is
discarded and its record is short, where the model, whose buffer has no
limit, gives the record its bytes (128 bytes and ``LIT_SHORT`` against 166
bytes and ``LIT_EXCESS`` in one case). The interface specification states
the block's outcome, and no bench run covers it.

Layout
======

The first builds, with the flow of release 1.4, gave four findings, each
fixed in the flow before the builds that were signed off.

* A0's core is sized from the synthesized cell area, which the mend raised
  by 25 um2. The core grew by 0.432 um to 244.944 um, the die to 249.264 x
  157.680 um (39,304 um2, over the goal of 39,300 um2), and every east pin
  moved with the edge, so D0's ``[frozen]`` check failed on 160 pins and
  the outline. The core is now taken as release 1.1's figures, as the
  grade's and D0's are.
* B0's ECO left 7 pins over 110 ps, the inputs of the level-1 buffers
  ``scan_en_l1_280`` to ``287`` behind ``scan_en_l2_721`` (BUFx4, 16 loads
  over 28 um, 113.7 ps), since scan stitching sets the scan_en tree
  dont_touch and neither the repair passes nor the mending may change it.
  The ECO now opens the tree, which carries no clock, to its repairs. The
  first pass then repaired 22 data pins and the mending 5, and no pin was
  left over the limit.
* C0's tie nets did not route within 8 attempts, since the held wires shut
  in pins of clusters 13, 17 and 19 again and again. With up to 16
  attempts they routed at the tenth, after 57 sites had been taken out.
* C1's patch named nets of release 1.4's C0. Its nets were found again in
  the new netlist: the bound slot by its function on 256 random register
  states, the pushed kind and slot as the one input that the four queue
  entries' registers share, and the scheduler's nets at the step
  register's inputs. The term that loads ``close_done`` is now the AND of
  two nets, so each of the two decodes takes a NAND2 and a NOR2, and the
  patch uses eight spares. The first held route left 6 markers, shorts
  between the change's own wires on one M3 track (``_016646_``,
  ``_016648_``, ``c1_step_slot1``) away from any spare. A marker between
  two listed signal nets now leaves out the spares on those nets, and the
  next build routed the patch at its first attempt. Its sign-off then
  failed on transition: the CLOSE decode's NAND2 on ``kind0_n``
  (``_021404_``), whose AOI21x1 driver already had four loads, took that
  net to 117.1 ps against 110 ps at SS. The decode is now taken from the
  inputs of the two kind gates, which read 21.8 to 54.4 ps: a NAND4 with
  one input on two pins and a NOR2 (x and b1 and a2n and not b), and the
  kind[0] net is left as C0 has it. The patch then reroutes 27 nets and
  was proved equivalent and routed at its first attempt.

The grade was built with its flow unchanged and routed at 56.59%, 0.09
point over the band of 55.5 to 56.5%, with 2,699 hold buffers. Its placed
layout held 9,593.7 um2 of cells, less than run r21's 9,690.0, but the
growth to routing was 4.09% against 2.42%: setup repair after the clock
tree resized 14,229 cells, and hold repair after global routing added
1,291 buffers for 21 ends under 0 ps and the rest under its 3 ps margin.
Two builds were tried and not kept, given in the table below.

=======================================  ========  =======  =======  ==========
Grade build                              Setup SS  Hold FF  Hold     Routed
                                         (flow)    (flow)   buffers  util.
=======================================  ========  =======  =======  ==========
Flow of release 1.4                      +7.9      +6.6     2,699    56.59%
Ports' reference picked with parasitics  +10.3     +5.0     2,590    57.08%
(G1's fix, as in D0)
Hold margin 2 ps in place of 3           +21.8     +6.2     2,601    56.61%
=======================================  ========  =======  =======  ==========

With G1's fix the port paths (``m_axis_tready``, ``s_axis_tvalid``) came
within 10 to 20 ps at SS and setup repair spent 183 um2 on them. The
smaller margin saved 10 um2 of hold buffers and lost more to other
repairs. The grade is signed off as built by its unchanged flow, and its
routed utilization stays open.

Sign-off
========

Each configuration's whole sign-off ran with ``--record`` on its final
build, two side by side with six cores each (C1's with eight), and wrote
its rows of ``signoff.csv``. The verdicts are given in the table below.

=======================================  ==============================================  ==========
Command                                  Verdict                                         Time
=======================================  ==============================================  ==========
``signoff run signoff/dcmp.toml``        SIGNOFF PASS, 29 passed (N/A frozen, antenna,   21 min
                                         rebuilt, levels, record)
``signoff run signoff/dcmp_b0.toml``     SIGNOFF PASS, 31 passed (N/A antenna, levels,   21 min
                                         record)
``signoff run signoff/dcmp_1300.toml``   SIGNOFF PASS, 30 passed (N/A antenna, rebuilt,  21 min
                                         levels, record)
``signoff run signoff/dcmp_c0.toml``     SIGNOFF PASS, 31 passed (N/A antenna, levels,   20 min
                                         record)
``signoff run signoff/dcmp_c1.toml``     SIGNOFF PASS, 31 passed (N/A antenna, levels,   17 min
                                         record)
``signoff run signoff/dcmp_d0.toml``     SIGNOFF PASS, 31 passed (N/A antenna, levels,   22 min
                                         record)
=======================================  ==============================================  ==========

Earlier whole runs of this session that did not pass were stopped or
superseded: A0's and D0's first runs against A0's widened die (D0's
``frozen`` failed: ``fail pins: 160 changes``, ``fail outline: 2
changes``), B0's first run (``fail slew/func/SS: 7 pins over; worst
scan_en_l1_280/A 0.1129 ns (at most 0.11)``) and C1's first run (``fail
slew/func/SS: 6 pins over; worst spare_09_nand2/B 0.1171 ns (at most
0.11)``). D0's passing run was made before its floorplan check's growth
was set to 5.90%, a setting that only the project's own checks read.

The figures of the six revisions are given in the table below. Sign-off
gives all but utilization, SLVT share and hold buffers, which ``make
check_metrics`` read on the routed layouts (with the spare list for C0
and C1, and within ``make d0_checks`` for D0).

==============================  ====================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                          Target                A0              B0              Grade           C0              C1              D0
==============================  ====================  ==============  ==============  ==============  ==============  ==============  ==============
Sign-off verdict                SIGNOFF PASS          PASS            PASS            PASS            PASS            PASS            PASS
Period at SS                    833 ps (grade 769)    833 ps          833 ps          769 ps          833 ps          833 ps          833 ps
Setup at SS / FF                0 ps                  +18.1 / +231.8  +18.1 / +231.8  +10.1 / +193.5  +18.1 / +231.8  +18.1 / +232.6  +25.2 / +220.4
Hold at FF, both modes          0 ps                  +9.2 ps         +4.2 ps         +6.8 ps         +4.2 ps         +4.2 ps         +3.4 ps
Max transition, data            A0 150, others 110    125.3 ps        108.9 ps        107.3 ps        108.9 ps        109.2 ps        108.6 ps
Clock pin slew at TT            60 ps                 43.9 ps         44.1 ps         48.3 ps         44.1 ps         44.1 ps         50.0 ps
Port skew at SS                 41.65 (grade 38.45)   13.5 ps         13.4 ps         9.1 ps          13.4 ps         13.4 ps         29.6 ps
Static IR drop, worst           3% per rail           1.53%           1.53%           1.26%           1.53%           1.53%           0.90%
Power on the workload           --, D0 70 mW          87.9 mW         88.0 mW         92.6 mW         88.0 mW         88.0 mW         65.6 mW
Utilization, routed             55.5 to 56.5%         56.14%          56.14%          56.59%          56.28%          56.28%          55.72%
SLVT share of cells             32% at most           10.57%          10.59%          7.49%           10.59%          10.59%          6.86%
Hold buffers, cell area         8% at most            1.92%           1.92%           1.83%           1.92%           1.92%           2.21%
Synthesized cells               about 50,000          48,733          48,733          49,341          48,733          48,497          45,453
Sustained workload              900 beats/kcycle      912             912             912             912             912             912
First beat                      10 cycles             8               8               8               8               8               8
RTL points on random cycles     --                    52              52              52              52              52              55
==============================  ====================  ==============  ==============  ==============  ==============  ==============  ==============

Against release 1.4 (runs r13 to r28) setup at SS fell from +37.2 to
+18.1 ps in A0 and its ECO revisions and from +19.5 to +10.1 ps in the
grade, and rose from +19.4 to +25.2 ps in D0. Hold at FF rose in B0, C0
and C1 from +1.3 to +4.2 ps. Power, port skew except D0's (14.5 to 29.6
ps, against 41.65 ps), IR drop and the workload stayed within a few
percent.

Own checks and views
====================

The own checks of ``make signoff`` were run on all six routed layouts.
Every one passed but the grade's routed utilization:

::

    FAIL  utilization          56.59% routed (cells with taps 9986.3 um2, macros 11235.8 um2, core 37498.4 um2), target 55.5% to 56.5%
    PASS  changed              0.10% (35 added, 36 resized of 68724 A0 cells), limit 4.0%
    PASS  displaced            0.04% (27 cells), limit 2.0%
    scan_shift PASS: 8 chains, 11967 flops, 3120 shift cycles
    reset_x PASS: control outputs known from cycle 3 of reset to 64 cycles after it

The clock network's worst transition was 68.4 ps at SS in A0, B0, C0 and
C1, 71.5 ps in the grade and 70.6 ps in D0, against 80 ps.

``make views`` wrote the views of all six in 5 min 10 s and found the LEF
abstract, die area and 477 pins of B0, the grade, C0, C1 and D0 equal to
A0's, whose die and pins are those of release 1.1 (``[frozen]`` in the
sign-off of every other revision compares them with A0's routed DEF).
The builds were made again from the flow as committed, after its last
change, and A0's synthesized netlist, the DEF and netlists of A0, B0 and
C0 and the DEF of D0 and the grade came out byte for byte equal to those
signed off. C1 was signed off on that build.

What failed or was not checked
==============================

* The grade's routed utilization, 56.59%, is over the band, and its
  input paths miss T5's +20 ps by 9.9 ps.
* One mutant of sign-off's draw survives in A0, B0, the grade, C0 and
  C1 (``g_bank[0].u_bank.reset_n`` held at 1); it is argued equivalent
  at the ports, not proved.
* The outcome of a fifth early LIT beat has no bench run, since the model
  does not limit early beats.
* The DRC draws of run r15 were not repeated on the new layouts, and no
  ``--release`` run was made.

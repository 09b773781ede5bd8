..
   ===========================================================================
   r31_grade_utilization.rst : the grade's routed utilization brought into
                               its band
   ===========================================================================

=========================================================
r31 The grade's routed utilization brought into its band
=========================================================

``make signoff`` ran from a clean checkout of 5c943a9 exits with 2,
although every sign-off run in it passes: the grade's own checks fail on
its routed utilization, as run r30 recorded::

    FAIL  utilization          56.59% routed (cells with taps 9986.3 um2, macros 11235.8 um2, core 37498.4 um2), target 55.5% to 56.5%

A rebuild of 5c943a9 on an empty ``build/`` in this run routed the grade
at the same 56.59%, and A0's whole sign-off passed in it (SIGNOFF PASS,
30 passed). That rebuild's ``make signoff`` was stopped after A0's run,
once the cause was known; the whole of ``make signoff`` was then run on
the mended flow, as given below.

Cause
=====

The grade's routed layout held 9,986.3 um2 of cells with taps, 35 um2
over the 9,951 um2 that the band allows on the 37,498 um2 core. Its
placed layout held 9,593.7 um2. The clock tree stage added 1,384 hold
buffers, and the routing stage added 152 um2 of cells (taps left out)
before the detailed route, by the flow's own figures at each step:

=======================================  ==========  =========================
Step on global routes                    Cells, um2  Result
                                         (no taps)
=======================================  ==========  =========================
Start of the routing stage               9,666.5     --
Transition repair                        9,699.9     515 buffers, 419 resized
Setup repair                             9,740.9     8 failing ends; 13,186
                                                     cells resized, 7,442 of
                                                     them to another VT
Hold repair and transition repair        9,818.4     1,291 hold buffers for 21
                                                     failing ends and those
                                                     under the 3 ps margin
=======================================  ==========  =========================

Setup repair on global routes sizes every cell of the design together,
for slack and area, whatever ends fail. For 8 failing ends it resized
13,186 cells and added 41 um2, and the flow's timer still read -0.5 ps at
SS after it. The cells that it sped up shortened paths that hold repair
then padded.

Of the 2,699 hold buffers on the routed layout of the flow of 5c943a9,
1,014 (71.3 um2) stand before a register's data input, 1,151 (71.0 um2)
before a scan input, 533 (40.3 um2) before other logic and one before an
SRAM input. The clock skew at FF by the flow's timer was 23.2 ps at the
tree stage, on placement wires, and 29.7 ps on global routes.

Trials
======

Each trial was judged on global routes, from the same synthesized netlist
and, unless it changed an earlier stage, the same clock tree database.
The figures are the flow's timer's after the routing stage's repairs.

=================================================  ========  =======  =======  ======
Routing stage, global routes                       Setup SS  Hold FF  Hold     Util.
                                                   (flow)    (flow)   buffers
=================================================  ========  =======  =======  ======
Flow of 5c943a9                                    -0.5      +6.8     2,699    56.59%
Setup repair on global routes on the failing       +5.9      +5.9     2,578    56.48%
paths alone
The same at the tree stage too                     +10.3     +5.9     2,742    56.58%
The same, with no hold repair at the tree stage    +7.8      +3.9     2,757    56.60%
The same, with the tree stage's hold margin 0 ps   +10.6     +3.1     2,628    56.57%
Failing paths alone on global routes, after the    +9.6      +6.0     2,729    56.44%
tree was evened out there (349 clock cells
changed)
Failing paths alone on global routes, area         +6.3      +4.7     2,678    56.61%
priced higher in every stage
Failing paths alone on global routes, and the      +9.8      +5.6     2,315    56.33%
slack beyond the target given to area in
placement and setup repair (kept)
=================================================  ========  =======  =======  ======

A skew limit of 20 or 15 ps in place of 30 ps left the tree as it was:
the tree builder keeps 47 ps back for what legalizing and routing add, so
it built the same tree. Hold repair at the tree stage is not what costs:
without it, the routing stage padded 803 failing ends with 2,676 buffers
in its place. Evening out the tree after the global route changed 349
clock cells, including the SRAM clock feeds that the tree stage tuned,
and was not taken for that reason.

The kept build gives the slack beyond the target to area in placement
and setup repair, and repairs setup on global routes on the failing
paths alone. Its placed layout holds more cells (9,715.9 um2) and the
steps after it add less (1.76% against 4.09%), so the floorplan check's
expected growth of the grade was set again to the measured 1.76%.
Both are options of the layout tool, kept in ``tools/layout/grade_1300``;
``flow/settings/common.tcl`` reads that folder after the grade's flow
settings, and ``repair_setup`` takes a grade's setup repair options.
A0, B0, C0, C1 and D0 set none, and their layouts do not change.

Sign-off of the grade
=====================

The grade was built again in the project's folder with the committed
flow (commits 62233f5 and cdea94f), and its placed and routed DEF came
out byte for byte equal to those of the trial build; ``make grade_checks``
then passed every check:

::

    PASS  utilization            55.87% placed (cells with taps 9715.9 um2, macros 11235.8 um2, core 37498.4 um2), 56.33% expected routed, target 55.5% to 56.5%
    PASS  utilization          56.33% routed (cells with taps 9887.1 um2, macros 11235.8 um2, core 37498.4 um2), target 55.5% to 56.5%
    PASS  slvt_share           10.43% (6817 of 65381 cells), limit 32%
    PASS  hold_buffers         1.60% of cell area (2315 buffers, 158.1 um2), limit 8%
    PASS  clock_slew_ff        0 of 13704 clock network pins over 80.0 ps, worst 48.5 ps at g_bank[5].u_bank.write_data_q[46]$_DFF_P_/CLK (extracted.spef)
    scan_shift PASS: 8 chains, 11967 flops, 3120 shift cycles

``signoff run signoff/dcmp_1300.toml --record`` gave SIGNOFF PASS, 30
passed (N/A antenna, rebuilt, levels, record), in 29 min, and wrote the
grade's rows of ``signoff.csv`` again. Its figures against run r30:

==============================  ==============  ==============  ==============
Figure                          Target          Run r30         Run r31
==============================  ==============  ==============  ==============
Setup at SS / FF                0 ps            +10.1 / +193.5  +17.8 / +195.7
Hold at FF, both modes          0 ps            +6.8 ps         +4.6 ps
Max transition, data            110 ps          107.3 ps        97.7 ps
Clock pin slew at TT            60 ps           48.3 ps         51.8 ps
Port skew at SS                 38.45 ps        9.1 ps          12.6 ps
Static IR drop, worst           3% per rail     1.26%           1.29%
Power on the workload           --              92.6 mW         92.2 mW
Cell area (sign-off)            --              9,818.7 um2     9,719.5 um2
Utilization, routed             55.5 to 56.5%   56.59%          56.33%
SLVT share of cells             32% at most     7.49%           10.43%
Hold buffers, cell area         8% at most      1.83%           1.60%
==============================  ==============  ==============  ==============

The worst setup path at SS now runs from ``u_ingress.lit_count_q[6]`` to
``u_sched.rd_entry_q[1]``; the inputs' worst, ``s_axis_tvalid`` into
``u_ingress.skid_q[231]``, has +19.8 ps, 0.2 ps short of the grade's
input target of +20 ps (finding T5), where run r30 had +10.1 ps. The
worst hold at FF, +4.6 ps, is on a scan input (``u_stage.line_word[1]``
to ``u_sched.granted_q[35]``). The tree builder put 811 buffers into the
tree where it had put 617 before, with 60 ps at the registers against 75
ps, so the tree now has 843 buffers and inverters.

make signoff from a clean checkout
==================================

``make signoff`` then ran whole in a clean clone of 1061fc2 with an empty
``build/``, as the failing report had it run, and exited with 0 after
198 min, with other work on the machine for part of that time. Every
sign-off run in it passed:

======================================  ===============================================
Command                                 Verdict
======================================  ===============================================
``signoff run signoff/dcmp.toml``       SIGNOFF PASS, 29 passed (N/A lock, frozen,
                                        antenna, rebuilt, levels)
``signoff run signoff/dcmp_b0.toml``    SIGNOFF PASS, 31 passed (N/A lock, antenna,
                                        levels)
``signoff run signoff/dcmp_1300.toml``  SIGNOFF PASS, 30 passed (N/A lock, antenna,
                                        rebuilt, levels)
``signoff run signoff/dcmp_c0.toml``    SIGNOFF PASS, 31 passed (N/A lock, antenna,
                                        levels)
``signoff run signoff/dcmp_c1.toml``    SIGNOFF PASS, 31 passed (N/A lock, antenna,
                                        levels)
``signoff run signoff/dcmp_d0.toml``    SIGNOFF PASS, 31 passed (N/A lock, antenna,
                                        levels)
======================================  ===============================================

The lock is not applicable in that clone, since no locked limits lie
beside it; the record check compared each run with ``signoff.csv`` and
passed. The project's own checks of all six layouts passed, with no
failing line; the routed utilizations were A0 56.14%, B0 56.14%, the
grade 56.33%, C0 and C1 56.28% and D0 55.72%, and the eight scan-shift
and three reset simulations passed.

Other revisions and views
=========================

A0 built with the flow of 5c943a9 and with the flow of this run gave
byte for byte equal placed and routed DEF files, since A0 sets none of
the new options. B0, C0 and C1 are built from A0's routed database, and
D0 sets none of them either.

The grade's timing models, LEF, SPEF and constraints were written again
(``make`` of ``build/views/1300/views.done`` and of A0's), and the
comparison that ``make views`` makes gave the grade's LEF abstract equal
to A0's and its die area and 477 pins equal to A0's.

What failed or was not checked
==============================

* The grade's inputs have +19.8 ps at SS, 0.2 ps short of T5's +20 ps.
* The trials were judged by the flow's timer on global routes; only the
  kept build was routed in detail and signed off.
* The grade's routed utilization, 0.17 point under the top of the band,
  comes from one placement seed; the seed spread of run r17 was not
  measured again.
* The report's two machines were not available here; ``make signoff`` ran
  on this machine alone.
* No ``--release`` run was made of this state.

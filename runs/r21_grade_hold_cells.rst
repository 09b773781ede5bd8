..
   ===========================================================================
   r21_grade_hold_cells.rst : the grade's hold repair with delay cells, and
                              its whole sign-off
   ===========================================================================

=================================================================
r21 The grade with delay cells for hold (fda58d3 to 3b05d77)
=================================================================

The fifth attempt at the grade's utilization band. Run r18 had left the
routed layout at 56.60%, 37 um2 of cells over the band, with 3,049 hold
buffers, 2,253 of them BUFx2 and 784 BUFx4, about 245 um2. The kit has
delay cells made for hold, HB1xp67 to HB4xp67, which the flow's
dont_use list (``*xp*``, after the platform's) barred: HB1xp67 takes
0.058 um2 against BUFx2's 0.073 and gives more delay. The attempt frees
them for hold repair alone. Every layout below was built with ``make
GRADE=1300 gds`` on this machine, seed 1, from the grade's placement of
runs r18 and r19, which no change here touched (its placed DEF compared
equal). Figures by the flow's timer are the finishing stage's;
utilization is by ``make GRADE=1300 check_metrics`` on the routed DEF.

Trials
======

The trials and their results are given in the table below.

====  ==============================================  ========  =======  =======  ==========  ============================
Run   Flow                                            Setup SS  Hold FF  Hold     Routed      Result
                                                      (flow)    (flow)   buffers  util.
====  ==============================================  ========  =======  =======  ==========  ============================
a     r18's flow, delay cells freed for hold repair   --        --       2,424    --          route stage stopped in
      alone                                                              (global              mending
                                                                         route)
b     a, transition repair after each hold repair;    +14.9     +1.8     2,417    56.43%      sign-off hold -3.6 ps at FF
      mending takes an output pin for its loads
c     b, inputs' minimum delay -6 ps in the flow's    +14.5     +5.7     2,466    56.75%      not kept
      constraints for every stage
d     b, inputs' minimum delay -6 ps in hold repair   +14.9     +4.9     2,460    56.42%      sign-off: 1 pin at 116.5 ps
      alone
e     d, mending buffer halfway between driver and    +14.9     +4.9     2,460    56.42%      kept: sign-off r21 below
      loads (fda58d3)
====  ==============================================  ========  =======  =======  ==========  ============================

Run a: three delay cells on long wires read 161 to 164 ps at their
outputs after the detailed route, and the mending stopped on the first
(``RSZ-3006``: it took the driver's own output for a load). The flow now
runs transition repair after each hold repair that frees the delay cells,
and the mending takes a driver's output over the limit for all of its
loads.

Run b was judged by ``signoff run signoff/dcmp_1300.toml --only
slack,electrical,clocks``: electrical passed, slack failed on one end::

    fail hold/func/FF: -0.003636 ns (at least 0), scan_in[7] to u_stage.g_context[0].unsent_q[14]$_DFF_P_/SI

The flow's timer had read +1.8 ps on that path. Paths between registers
agreed within a picosecond (``write_data_q[47]`` to ``[104]``: +5.2 ps in
the flow, +4.7 ps in sign-off), but on this port path the launch
reference (2.0 ps later), the data (2.3 ps slower) and the capture clock
(1.2 ps earlier) each read kinder in the flow, 5.4 ps in all.

Run c set the inputs' minimum delay to -6 ps in the flow's constraints,
which every stage reads. The clock-tree stage's setup repair then took
another course (376 cones rebuilt, 1,525 transition repairs after it
against 95), and the routed layout filled 56.75%; it was not kept.

Run d applied the -6 ps in hold repair alone (``input_hold_margin`` in
``flow/settings/grade_1300/common.tcl``), so every other step saw the
constraints' 0. Sign-off's slack passed (42 of 42), but electrical failed
on one pin::

    fail slew/func/SS: 1 pins over; worst mend_buffer23392/A 0.1165 ns (at most 0.11)

A strongest driver (BUFx24) at x = 145 um fed one load at x = 65 um. The
mending's buffer had stood among the loads, so the long wire stayed on its
own input. In run e it stands halfway between the driver and the loads,
and two rounds left no pin over 109 ps.

Sign-off
========

The sign-off command ran whole on run e's layout with ``--record`` and
eight cores (commit e359c76, whose configuration plants the grade's SLVT
and pin faults again)::

    signoff run signoff/dcmp_1300.toml --record -j 8

It ended::

    PASS  faults       4 of 4 items passed, 120 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcmp_1300: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote the grade's rows of ``runs/signoff.csv`` anew. The figures are
given against A0 (r13), B0 (r14) and the grade's run r19 in the table
below.

==============================  ==============  ==============  ==============  ==============
Figure                          A0 (r13)        B0 (r14)        Grade (r19)     Grade (r21)
==============================  ==============  ==============  ==============  ==============
Period                          833 ps          833 ps          769 ps          769 ps
Setup WNS at SS / FF, func      +37.2 / +236.2  +37.2 / +236.2  +25.0 / +181.5  +19.5 / +192.3
Hold WNS at FF, both modes      +7.4 ps         +1.3 ps         +5.5 ps         +4.9 ps
Hold uncertainty                5 ps            10 ps           10 ps           10 ps
Worst data transition at SS     140.7 ps        109.0 ps        106.3 ps        105.5 ps
Register clock pin slew at TT   47.4 ps         56.8 ps         48.1 ps         48.0 ps
Port skew at SS                 13.7 ps         13.6 ps         11.9 ps         14.0 ps
Utilization (own check)         56.14%          56.24%          56.60%          56.42%
SLVT share of cells (own)       11.79%          11.72%          10.40%          6.77%
Hold buffers (own)              1.80%           2.10%           2.45%           1.71%
Cell area (sign-off, no taps)   9,648 um2       9,684 um2       9,820 um2       9,752 um2
Power on the workload, TT       88.0 mW         88.0 mW         92.6 mW         92.3 mW
Static IR drop, VDD / VSS       1.82 / 1.36%    --              1.20 / 1.26%    1.27 / 1.26%
Workload, first beat            912, 8 cycles   912, 8 cycles   912, 8 cycles   912, 8 cycles
RTL points on random cycles     51 of 37,152    51 of 37,152    83 of 37,152    52 of 37,152
Run time                        38 min 14 s     --              about 48 min    26 min 13 s
==============================  ==============  ==============  ==============  ==============

The run times differ by machine: r21 ran on a machine with faster cores
than r13 to r19. Own checks (``make GRADE=1300 grade_checks``) on the same
layout: utilization 55.80% placed (9,690.0 um2 with taps) and 56.42%
routed (9,919.7 um2), so the growth from placement to routing is now
2.42% (``flow/settings/grade_1300/checks.tcl``); SLVT 6.77%; hold buffers
2,460 (169.7 um2, 1.71%); clock network 72.6 ps at SS and 44.2 ps at FF;
573 leaf nets; scan flush passed on both layouts; floorplan and pin plan
passed.

The worst setup path at SS is still ``s_axis_tvalid`` into
``u_ingress.skid_q[50]``, which carries three hold cells (two BUFx2 from
the clock-tree stage, one HB3xp67 from the route stage) ahead of its D
pin: +19.5 ps against the port target of +20 ps (finding T5). The worst
hold end at FF is ``u_align.aligned[542]`` to ``aligned[366]`` on a scan
path (+4.9 ps). A0 and B0 rebuilt byte for byte equal to release 1.1
after each flow change here (synthesized netlist, A0's placed
and final DEF and netlists, B0's DEF, netlist and change list), compared
with a build of c197f41 on the same machine.

Not checked
===========

* The DRC deck ran on 80 of the 400 windows; no further draws were made
  on the grade.
* Placement seeds 2 and 3 were not run again: the placement is that of
  run r17, whose seed 3 was 46 ps below seed 1.

..
   ===========================================================================
   r17_grade_placement.rst : the 1.3 GHz grade judged at placement
   ===========================================================================

==============================================
r17 The 1.3 GHz grade at placement (f4369cd)
==============================================

The grade was synthesized at 769 ps with its own flow constraints (``make
GRADE=1300 syn``: 48,964 cells, area 18,403.9 um2 with the macros, 94 um2
more than A0's netlist at 833 ps, 6.6% SLVT; synthesis estimated the clock
met with 0 ps to spare) and placed on release 1.1's core with seed 1.
Each trial below ran from that netlist through detailed placement in a copy
of the repository, and its figures are those of ``make GRADE=1300 report``
(flow's timer at SS, cell area with taps). A rerun of the first trial at
four threads in place of six gave the same figures.

First placed run
================

The first placed run, with the grade's 110 ps limit in every repair and
the 300 ps input budget on ``scan_en``, reached a worst slack of -2.7 ps
and 10,097.2 um2 of cells, 486 um2 more than A0's placed 9,610.9 um2. Its
path classes were:

* ingress, ``u_ingress.head_q[182]`` to ``u_ingress.entries_q``, 23 levels,
  -2.7 to +3.8 ps, and ``head_q[30]`` to ``limit_q`` and ``lit_pos_q``, 25
  levels with 12 buffers, from +5.1 ps;
* scheduler, ``u_sched.next_entry_q[1]`` to ``rd_entry_q``, ``item_q``,
  ``rd_pos_q`` and ``step_q``, 22 to 26 levels, from +0.3 ps;
* ``scan_en`` into the clock gates' test enables: not among the reported
  worst, but the worst ends of setup repair in every round (to -25 ps by
  its own aim), since the flow's constraints time ``scan_en`` at the
  functional clock while sign-off holds it constant in both modes;
* ports, under ideal clocks: ``scan_en`` into SE pins +35.2 ps,
  ``s_axis_tvalid`` into ``skid_q`` +100.5 ps, outputs from +63.1 ps.

By cell kind, the 486 um2 lay in buffers (+201 um2, 2,830 more), inverters
(+94 um2) and AND-OR cells that synthesis chose at 769 ps; the placer's
timing-driven sizing added 1,370 um2 against A0's 1,034.

Trials
======

Each trial has its reason in the table below; all start from the first
placed run (t0) or from t7, which fixed the ``scan_en`` class at its cause.

=====  ========================================================  ==========  ========  =======
Trial  Change                                                    Cells um2   Worst ps  SLVT
=====  ========================================================  ==========  ========  =======
t0     first placed run                                          10,097.2    -2.7      10.62%
t1     t0, slew margin 5% at placement                           10,339.2    +11.2     10.06%
t2     t0, ``set_opt_config -area_per_period 0.6``               10,106.3    +12.2     11.31%
t3     t0, ``set_opt_config -spend_slack 1``                     10,078.6    +10.5     10.43%
t4     t0, no resizing in global placement                       10,031.1    -0.0      9.96%
t5     t0, setup repair by threshold swaps alone first           10,105.0    +12.5     11.03%
t6     t0, area recovery after repair (none ran: slack < 0)      10,097.2    -2.7      10.62%
s3     t0, synthesis at high effort                              10,414.7    +1.1      16.11%
t7     t0, ``scan_en`` setup over the whole period               10,108.7    +37.9     12.85%
t8     t7, area recovery after repair                            10,099.4    +32.1     12.84%
t9     t7, ``-area_per_period 0.6``                              10,211.1    +40.2     10.72%
t10    t7, ``-spend_slack 1``                                    10,323.5    +15.2     11.65%
t11    t7, every combinational cell to SLVT before repair        10,122.7    +28.7     12.87%
t12    t7, SLVT for the 780 cells under 30 ps before repair      10,117.0    +43.2     13.27%
t13    t7 with a 150 ps limit throughout (diagnostic)            9,549.6     +47.4     11.24%
t15    t7, slew margin 0                                         10,208.2    +43.4     11.76%
t16    t7, slew margin 10%                                       10,122.7    +32.0     13.37%
t18    t7 on a netlist synthesized under 150 ps                  10,128.2    +40.3     7.62%
t19    t18, no resizing in global placement                      10,065.0    +40.6     8.62%
t20    t7, placer's sizing under 150 ps                          9,968.1     +36.2     12.15%
t21    t7, placer's sizing and setup repair under 150 ps,        9,720.4     +36.4     9.72%
       transition repair to 110 ps with 20% after them
kept   t21 with hold margin 3 ps (flow of eb74813)               9,690.0     +48.8     9.97%
=====  ========================================================  ==========  ========  =======

Findings:

* The ``scan_en`` class cost 40 ps on the data paths (t7 against t0): the
  repair spent its rounds on test-enable ends that sign-off never times.
  The grade's flow constraints now give ``scan_en`` the whole period for
  setup and keep its hold.
* Threshold voltage did not buy area here. The repair's own threshold
  swaps keep SLVT at 10 to 13%; cells moved to SLVT ahead of it were
  moved back (t11), and a swap pass first gained slack, not area (t5).
* The area came from the 110 ps limit, not from the period: t13, at
  769 ps under 150 ps, placed 9,549.6 um2 with +47.4 ps, and only 8 of its
  pins were over 110 ps. Under 110 ps in the placer's sizing and in setup
  repair, both chose stronger and buffered cells everywhere (t20, t21);
  lower slew margins gave more area, not less (t1, t15, t16). The flow now sizes
  for setup under 150 ps and repairs transitions to 110 ps after each
  sizing step, at placement, after the tree and on global routes.
* Synthesis at high effort (s3) and synthesis under 150 ps (t18) did not
  help; synthesis at 833 ps is tried on the routed layout in run r18.

Seeds
=====

The kept flow at detailed placement gave the figures below. Seed 1 stays
pinned.

====  ==========  ========  ======================================================
Seed  Cells um2   Worst ps  Worst path
====  ==========  ========  ======================================================
1     9,690.0     +48.8     ``u_sched.prep_entry_q[0]`` to ``item_q[41]``, 20 levels
2     9,553.7     +43.6     ``u_sched.item_q[97]`` to ``item_q[14]``, 27 levels
3     9,705.9     +2.8      ``g_bank[2].u_bank.write_data_q[103]`` to the SRAM's
                            ``wd_in[103]``, 18 levels, all buffers; next +25.2 ps
====  ==========  ========  ======================================================

No seed has negative slack at SS by the flow's timer, but seed 3 lies 46 ps
below seed 1, outside the aim of about 30 ps: one write-data register of
bank 2 landed far from its bank and its wire took 18 buffers. Seeds differ
by 152 um2 in cell area. The seed-3 path was not mended; seeds 2 and 3
were not routed.

Ports at placement
==================

Under ideal clocks the kept placement has ``m_axis_tready`` into
``u_egress.out_q`` at +55.5 ps among the worst twelve paths; the input and
output targets for the routed layout are the +20 and +24 ps that B0's
figures leave (specification, section 13.2), and the routed figures are
in run r19.

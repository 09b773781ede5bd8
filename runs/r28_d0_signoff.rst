..
   ===========================================================================
   r28_d0_signoff.rst : D0, the clock-gated stepping, laid out and signed off
   ===========================================================================

==============================================
r28 D0 laid out from synthesis and signed off
==============================================

D0 is C1's RTL with the clock gates of ``eco/d0_rtl.patch``, synthesized
with ``constraints/flow_d0.sdc`` and laid out by ``make d0`` (the flow with
``REVISION=d0``) on release 1.1's die, to B0's final targets. Its 20 new
gates are eight on the SRAM clocks, four on the entries of the sequence
queue and eight on the entries of the egress FIFO. The skid and staging
registers stay ungated, since their load enables are high in 10.5% and
6.9% of the workload's cycles (run r27), above the 5% rule.

Gate set
========

A first draft of the patch also gated ``skid_q`` and ``stage_data_q``. Its
bench and sign-off function checks passed, but the duties of run r27 put
both groups outside the rule, and they were taken out before any layout.
Three mutants of the draft's two gates (``d0_skid_drain_term``,
``d0_stage_open``, ``d0_stage_stall``) had survived D0's bench, and the
first survived the lockstep check too. They left with the gates, so they
stand here as a weakness of that draft and not of D0. ``make d0_mutants``
kills all 7 mutants of D0's gates, and sign-off plants two of them.

Trials
======

The first build timed the test enable of each bank's gate against the
port's 300 ps budget at an early tap of the tree, 115 ps short at SS, and
setup repair chased those paths. The data paths ended 43.5 ps short
(``u_ingress.closed_q[1]`` to ``u_sched.item_q[12]``) and the routed
utilization at 55.06%. Sign-off holds ``scan_en`` constant in both modes,
so ``flow_d0.sdc`` gives it the whole period for setup, as the grade's flow
constraints do. The second build met setup at +15.1 ps and hold at +5.1
ps in the flow's finishing timer, at 55.53% utilization, and was signed
off. The clock tree stage first stopped at the gate's dont_touch
(ODB-0370), which the scan swap sets on every ICG, and now clears it on the
eight SRAM gates before it takes them off the tree.

SRAM clock feeds
================

Each bank's gate takes the place of its feed's driver, and the tap search
sized it from the kit's ICGs against the 62 ps slew bound. Every bank
reached the 25 ps target by the clock alone, so no earlier root stage was
needed and every bank is gated. The figures are given in the table below,
in ps. The clock-only hold is the tap search's (flow reports
``cts_ram_clock_sized.rpt``, A0's for B0, whose tree B0 keeps), and the
other figures come from ``make ram_timing`` on the routed layouts with
OpenROAD's extraction and B0's constraints.

====  =============  ==================================  ==============  ==============  ==============
Bank  Clock-only     Tap and gate, D0                    Read path, SS   Write path, SS  Input hold, FF
      hold, B0 / D0                                      B0 / D0         B0 / D0         B0 / D0
====  =============  ==================================  ==============  ==============  ==============
0     26.4 / 25.8    ``clknet_2_0__f_clk``, ICGx3        236.7 / 222.4   457.3 / 420.8   20.3 / 16.2
1     26.3 / 28.2    ``clknet_2_0__f_clk``, ICGx6p67DC   215.8 / 232.7   449.5 / 403.8   16.7 / 23.8
2     27.3 / 28.1    ``clknet_2_1__f_clk``, ICGx3        255.5 / 316.4   303.5 / 342.9   21.8 / 29.3
3     34.3 / 27.9    ``clknet_2_1__f_clk``, ICGx4        292.7 / 332.3   341.9 / 307.7   24.4 / 25.2
4     28.5 / 54.2    ``clknet_1_0__f_clk``, ICGx3        336.8 / 413.4   253.6 / 305.6   27.5 / 44.3
5     28.7 / 60.9    ``clknet_1_0__f_clk``, ICGx3        266.3 / 316.7   61.4 / 256.3    33.2 / 52.0
6     45.7 / 74.1    root delay stage, ICGx5p33DC        355.0 / 393.6   420.5 / 337.2   38.9 / 63.4
7     9.2 / 69.8     root delay stage, ICGx6p67DC        279.2 / 365.4   481.3 / 344.6   13.4 / 61.7
====  =============  ==================================  ==============  ==============  ==============

Results
=======

The whole sign-off with ``--record`` gave SIGNOFF PASS, 31 passed, and
wrote the ``dcmp_d0`` rows of ``runs/signoff.csv``. The figures beside B0
(run r14) and C1 (run r24) are given in the table below.

================================  ==============  ==============  ==============
Figure                            B0 (r14)        C1 (r24)        D0 (r28)
================================  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS / FF              +37.2 / +236.2  +37.2 / +235.8  +19.4 / +237.4
Hold WNS at FF, both modes        +1.3 ps         +1.3 ps         +4.3 ps
Worst data transition at SS       109.0 ps        109.0 ps        109.0 ps
Clock network transition SS / FF  74.0 / 60.8 ps  74.0 / 60.8 ps  73.8 / 56.6 ps
Register clock pin slew at TT     56.8 ps         56.8 ps         49.6 ps
Port skew at SS                   13.6 ps         13.6 ps         14.5 ps
Worst input / output setup, SS    +84.4 / --      --              +19.4 / +102.1
Static IR drop, VDD / VSS         1.82 / 1.36%    1.82 / 1.36%    1.05 / 1.09%
Power on the workload             88.0 mW         88.0 mW         65.4 mW
Cell area (sign-off)              9,683.7 um2     9,734.0 um2     9,419.8 um2
Utilization                       56.24%          56.37%          55.53%
SLVT share of cells               11.72%          11.72%          4.04%
Hold buffers, cell area           2.10%           --              1.72% (2,373)
Synthesized cells                 48,727          48,666          44,802
RTL points on random cycles       51 of 37,152    52 of 37,152    0 differences in
                                                                  64 runs
================================  ==============  ==============  ==============

The worst setup end is ``s_axis_tvalid`` into ``u_ingress.skid_q[60]``,
whose hold multiplexer the port's valid selects, and the worst hold end is
``scan_in[7]`` into a scan input at FF. The flow's finishing timer read
that hold +5.1 ps against sign-off's +4.3 ps, now that the ports' reference
register is picked with parasitics (finding G1). Utilization, SLVT share,
hold buffers and the clock network transition are ``make d0_checks``'s.

``[frozen]`` held pins, pin order and outline to A0's routed DEF, the
rebuilt spare list equalled ``eco/d0_spares.txt``, and the four faults
(two gate mutants, ``d0_spare_used`` and ``d0_spare_missing``) were caught.
The 420 spares (50.3 um2) were placed fixed ahead of the tree, 1.8 um at
most from their cluster points, with no other cell moved, and routed with
the design.

Power
=====

The power parts of C1 (run r27) and D0 are given in the table below, in
mW.

======================  ==========  ==========
Part                    C1 (r27)    D0 (r28)
======================  ==========  ==========
Total                   88.02       65.43
Internal                42.74       21.37
Switching               12.09       10.93
Leakage                 1.19        1.14
Clock network           4.95        4.02
Sequential              12.84       9.55
Combinational           11.07       10.54
Macro                   59.16       41.32
SRAM clock pins         25.83       8.00
======================  ==========  ==========

Each SRAM clock pin toggles on 30.6 to 31.6% of the clock's edges, as its
gate's enable is high (``scripts/power_parts.py`` reads it from the activity
of the power check). The ENA duties on the routed netlist are 0.90% for each
queue entry gate and 0 for each FIFO gate, as the RTL count of run r27
gave. The macro part keeps the 32.0 mW that the specification counts for
the eight macros. The saving on the macro clocks is what the kit's SRAM
view states, which charges 1.345 pJ on every edge whatever ``ce_in`` is. A
compiled SRAM conditions most of that energy on its enable, so on a real
memory the gate would save mainly the feed, its buffers and the pin's load.

Lockstep and equivalence
========================

``make lockstep`` ran C1's RTL and D0's RTL side by side on all 12 runs of
the bench and found no difference at any output port on any cycle (7 s),
and ``make lockstep_fault`` stopped at ``s_axis_tready`` on cycle 11 of the
workload run of the late-ready copy. The equivalence checker did not prove
D0's RTL equal to C1's: with the gates read as cells it found the macro
clock pins different, and with each macro clock put back on ``clk`` it
ended undecided (exit 2, 1,964 registers without a partner), so the proof
is not made and the lockstep check stands alone.

Not checked
===========

* The design rule deck ran on 80 of the die's 400 windows, as in every run.
* Power and the SRAM paths rest on the SRAM's typical view, and the power
  check leaves glitches out.
* The RTL check proved 11,915 of 11,968 registers' next states and ran the
  rest on random cycles.

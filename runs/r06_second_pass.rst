..
   ===========================================================================
   r06_second_pass.rst : second back-end pass and whole sign-off run
   ===========================================================================

==================================================
r06 Second back-end pass, whole sign-off (2d1a3b0)
==================================================

The frozen RTL of 0d2e560 was synthesized and taken to GDS from an empty
``build/`` with ``make gds`` at commit 2d1a3b0, in 2 minutes 23 seconds on
this machine. The sign-off command then ran whole on that layout, both modes
at SS, TT and FF with extracted parasitics, in 17 minutes 57 seconds, with
``--record``, which wrote ``runs/signoff.csv``.

Changes from run r05
====================

Each change answers a miss of run r05:

* Setup at SS (-213.7 ps) and hold into bank 7 (-3.6 ps): two delay stages
  stand in front of every load of the clock root net, so that each SRAM
  clock driver taps the tree well before the registers, and hold is
  repaired in one pass with the SRAM inputs under the raised uncertainty.
  The second pass of run r05, which padded every narrow end at zero margin,
  is gone, and with it most of the hold buffers on the completed-line to
  write-buffer paths.
* Slew (323 pins) and port buffers (259 ports): the scan_en buffers join
  the placement group of their pins, so that none is legalized into a
  channel mouth; every switching port has a buffer, ``rst_n`` included, by
  ``insert_buffer`` where ``buffer_ports`` leaves one out, kept from repair
  and checked after the tree and routing.
* Clock pin slew at TT (60.7 ps on 13 pins): no setting was aimed at it;
  the tree's targets stayed at 60 ps of slew and 30 ps of skew, and the
  rebuilt tree gave 54.9 ps at worst. The SRAM hold target of the tap
  choice was raised from 10 to 25 ps, since routing took 9 ps of it in
  run r04.
* Shift-mode hold: the flops of each clock branch follow one another
  within a scan chain, so that a link rarely crosses from a gated branch
  to the free one.
* Routing, DRC and LVS in one congested spot: global placement holds the
  density down under the four channel mouths and along the lower edge of
  the write-buffer strip, and every router marker or global-route edge
  short of tracks now stops the flow.

Layout figures
==============

Figures of the flow's own reports (``build/flow/reports``), at commit
2d1a3b0, are given in the table below.

==============================  ==============  ==============
Figure                          Global route    Finished
==============================  ==============  ==============
Setup WNS at SS                 +14.9 ps        +22.8 ps
Hold WNS at FF                  +7.9 ps         +9.7 ps
Clock skew SS / FF              40.1 / 29.8 ps  41.2 / 22.2 ps
Hold buffers                    2,204           2,204 (1.92%)
Cells, utilization              69,800, 55.46%  69,800, 55.46%
Edges short of tracks           0               --
Router markers                  --              0
==============================  ==============  ==============

The SRAM clock offset at FF is 28.4 to 79.1 ps, and the worst hold slack
into an SRAM input at FF under the raised hold uncertainty is 27.5 ps
(bank 2), against the 10 ps that review finding R4 asks for.

The project's own checks on ``final.def`` (``make check_metrics`` and
``make check_clock`` with ``CHECK_LAYOUT=build/flow/final.def``) gave:
utilization 55.46%, SLVT 13.89% of cells, hold buffers 1.89% of cell area,
channel density 11.9 to 12.6% (limit 25.8%), flop insertion delay 360.4
to 393.8 ps at SS with placement wires, SRAM offset 99.8 ps ahead of the
flops' mean.

Sign-off
========

The first whole run of this layout failed only on the rows of the pending
list of run r05, under each of which nothing failed any more::

    SIGNOFF FAIL dcmp (not signed off): 22 passed; failed: routing, drc,
    lvs, slack, clocks, electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every failing item was of the form ``pending/*: nothing fails under the
pending row ...: remove the row``, and the record check had only written
its figures. The pending list was therefore removed, and the whole run was
made again on the same build; its verdict is in the section below.

Short excerpts of the first run's items, which the second run repeats::

    slack      setup/func/SS     0.031681 ns, m_axis_tready to u_egress.out_q[17]/D
    slack      hold/func/FF      0.009353 ns, u_stage.g_context[4].partial_q[33]
                                 to u_stage.g_context[4].prev_q[88]/SI
    slack      hold/shift/FF     0.009353 ns, the same path
    electrical slew/func/SS      0 pins over; worst 0.1476 ns (at most 0.15)
    electrical port_buffers      0 ports meet logic with no buffer
    clocks     slew/func/TT      54.918 ps (at most 60); 0 of 11960 pins over
    clocks     port_skew/func/SS 0.012154 ns (at most 0.04165)
    ir         drop/VDD          1.7524 % (at most 3); VSS 1.6171 %
    routing    opens, shorts, rules: 0
    lvs        shorts 0, opens 0 of 65635 nets
    drc        deck: 258 rules, no judged marker
    power      total 87.93 mW on the workload, mode func, corner TT

The figures the run recorded are: synthesized cells 48,727, cell area
9,776.6 um2, core 38,194 um2, die 39,946 um2, wire length 903,368 um,
power 87.93 mW, setup slack 31.7 ps, hold slack 9.4 ps, 50,422 timed
endpoints, 912 beats per 1,000 cycles and a first beat after 8 cycles.

Notes of the run that limit what it shows:

* ``drc``: the deck ran on 80 of the die's 400 windows, drawn at random,
  and 60,657 markers in 12 rules that stock blocks break too are not
  judged. The SRAM is a black box taken as its LEF pins.
* ``lvs``: ASAP7 has no LVS deck here; metal and vias of the GDS were
  traced to the cells' pins and no device was extracted.
* ``rtl``: 52 of 37,152 compare points (``u_ingress.limit_q`` among them)
  rest on 20,000 random cycles, not on a proof.
* ``slack``: paths that touch the SRAM are estimates, since its timing
  view is typical only.
* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave out the
  scan outputs; the chains are flushed by ``make check_scan``.

Second whole run
================

The second whole run, on the same build with the pending list removed,
took 15 minutes 59 seconds and ended::

    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
passed all 17 items, so every figure above held.

Rebuild on a replaced machine
=============================

The machine was replaced after the second run. At the same commit,
``make gds`` rebuilt the layout from an empty ``build/`` in 3 minutes 23
seconds with the same flow figures (69,800 cells, utilization 55.46%,
clock skew 41.2 / 22.2 ps at SS / FF), and ``make signoff`` then ran the
whole sign-off and the project's own checks on ``final.def`` in 27
minutes 24 seconds. The sign-off command ended with ``SIGNOFF PASS dcmp:
29 passed`` and the record check again passed its 17 items; the seven
figures of the excerpt above appear unchanged in its report. The own
checks gave::

    layout_metrics: 7 passed, 0 failed on final.def
    PASS  utilization   55.46% (cells 9945.7 um2, macros 11235.8 um2,
                        core 38194.5 um2), target 50% to 56%
    PASS  slvt_share    13.89% (8888 of 63999 cells), limit 32%
    PASS  hold_buffers  1.89% of cell area (2204 buffers, 187.6 um2)
    PASS  channel_0..3  11.9% to 12.6%, limit 25.8%
    PASS  clock_tree    11968 sinks on 425 leaf nets, at most 64 on one
    INFO  insertion_flops  min 360.4  mean 373.8  max 393.8 ps
    INFO  sram_offset      99.8 ps ahead of the flops' mean
    scan_shift PASS: 8 chains, 11958 flops, 3118 shift cycles
    reset_x PASS: control outputs known from cycle 3 of reset to 64 cycles
    after it

Further DRC draws
=================

The DRC check draws 80 of the die's 400 windows of 10 um at random. It was
run four more times on the rebuilt layout, alone, with seeds 2 to 5
(``signoff run signoff/dcmp.toml --only drc --seed N``), each taking about
32 minutes with the four runs side by side. Every draw passed::

    PASS  drc  3 of 3 items passed   (seeds 2, 3, 4 and 5)
          note: 57183 to 62405 markers lie in 11 to 15 rules that stock
                blocks break too, and are not judged

Counted by the position of each window's layout, the five draws together
covered 202 distinct windows, about half of the die. The other windows
were not checked.

Open after this run
===================

* The hold and transition ECO of revision B0 on the routed database has
  not been started. Hold at FF has 9.4 ps of margin and the worst slew
  147.6 ps against 150 ps, so both targets are met with little room.
* DRC was checked on 202 of the 400 windows over five draws; the other
  windows were not checked.
* LVS traced metal to pins; no device-level LVS was run.
* 52 compare points of the RTL check rest on random simulation.
* The sustained workload gives 912 beats per 1,000 cycles against the
  required 900, a margin of 1.3%.
* The placement seed is the best of three tried in this pass.

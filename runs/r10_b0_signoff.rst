..
   ===========================================================================
   r10_b0_signoff.rst : B0 ECO on the r09 layout and its whole sign-off
   ===========================================================================

====================================================
r10 B0 ECO and whole sign-off of dcmp_b0 (f38fd38)
====================================================

Run r07 left B0 with two data pins over 110 ps, its targets set inside the
ECO script, no check of its change limits and no sign-off configuration.
B0 now has constraints of its own (``constraints/func_b0.sdc``,
``shift_b0.sdc`` and ``flow_b0.sdc``, each reading A0's file and setting
10 ps of hold uncertainty and 110 ps of transition), a change check
(``make check_b0``) and ``signoff/dcmp_b0.toml``, whose ``[frozen]`` table
keeps ports, logic, clock tree, pins, pin order and outline against A0's
routed DEF.

Trials on the r06 layout
========================

Three trials ran ``flow/eco.tcl`` on the A0 database of run r06, with 6
threads on a machine loaded to 10 to 20 by other jobs. They decided the
script.

* Trial 1 (three passes at a 3% slew margin, then a mending round that
  gives each net still over the limit a driver of twice the drive and
  routes it afresh) took 46 minutes 37 seconds. The data pins over 110 ps
  in the router's timer fell from 207 to 48, 10, 2 and 0. It added 569
  cells, resized 244 (1.16%) and displaced 218 (0.31%). Sign-off's
  ``--only frozen,slack,electrical,clocks,sdc`` failed twice::

      fail clock_tree: 13 changes: clkbuf_2_0_0__012988_ (was
      BUFx12f_ASAP7_75t_L ... at 110.754 58.05 MX, is ... at 110.808 58.05 MX) ...
      fail slew/func/SS: 4 pins over; worst g_bank[2].u_bank.u_ram/wd_in[95]
      0.111 ns (at most 0.11), load_slew21578/Y 0.1107 ns (at most 0.11)

  Legalization had shifted 13 clock buffers along their rows, and the
  router's extraction read the four long nets into the SRAMs at 101.3 to
  109.0 ps, against 110.2 to 111.0 ps in sign-off.
* Trial 2 mended every net of trial 1 down to 100 ps to cover that gap.
  It reached 294 nets, displaced 757 more cells and left nine pins over
  110 ps, and was dropped.
* Trial 3 locked the clock tree's cells during the repairs. Its first
  pass routed clean in 1,442 s, and it was stopped in its second pass.

Changes
=======

* The clock tree's cells are locked while the repairs legalize.
* Hold is repaired only where an end is under a 1 ps margin. The old
  margin of -0.001 was in ps, the library's unit, and the router's timer
  read A0's hold 0.3 ps better than sign-off in run r06.
* The mending rounds read OpenROAD's extraction (``scripts/extract.tcl``),
  which agreed with sign-off's SPEF to 0.1 ps, in place of the router's.

Run
===

``make b0`` on the A0 database of run r09 took 2 minutes 26 seconds. The
r09 layout starts with far fewer misses than r06's, 26 data pins over
110 ps and no hold end under the margin::

    eco: pass 1 starts with 26 data and 0 clock pins over their limits, 0 hold ends under the margin
    eco: pass 2 starts with 0 data and 0 clock pins over their limits, 0 hold ends under the margin
    eco: mend 1 starts with 0 data pins over the limit
    eco: of 68186 A0 cells, 36 added, 26 resized (0.09%, limit 4.0%), 17 displaced (0.02%, limit 2.0%), 0 removed

A second ``make b0`` gave the same DEF and change list byte for byte. The
sign-off command then ran whole on ``signoff/dcmp_b0.toml`` with
``--record`` in 41 minutes 47 seconds and ended SIGNOFF PASS, 31 checks
passed, antenna, levels and record not applicable. The figures are given
in the table below.

==============================  ==============  ==============
Figure                          A0 (r09)        B0 (r10)
==============================  ==============  ==============
Hold uncertainty, transition    5 ps, 150 ps    10 ps, 110 ps
Setup WNS at SS / FF            +19.1 / +235.3  +19.1 / +236.0
Hold WNS at FF, both modes      +9.7 ps         +4.7 ps
Worst data transition at SS     143.3 ps        108.2 ps
Register clock pin slew at TT   57.9 ps         57.9 ps
Clock network at SS / FF (own)  74.0 / 62.6 ps  73.9 / 62.6 ps
Port skew at SS                 9.2 ps          9.2 ps
Static IR drop, VDD             1.43%           1.43%
Power on the workload           87.7 mW         87.7 mW
Cells added, resized            --              36, 26 (0.09%)
Cells displaced                 --              17 (0.02%)
Hold buffers, cell area         1.76%           1.76%
Frozen items changed            --              0 of 6
Router markers, DRC, LVS        0, 0, 0         0, 0, 0
Faults check                    5 of 5 caught   3 of 3 caught
==============================  ==============  ==============

Sign-off counts 18 cells moved where ``make check_b0`` counts 17
displaced; the change check leaves a resized cell that also moved among
the resized. The own checks passed on ``b0.def``: ``check_b0`` (changes,
removals, hold buffers, and the VDD and VSS wiring equal to A0's),
utilization 54.97%, SLVT share 10.93%, the clock tree, the clock-net
transition, and the scan flush of all eight chains.

Not checked
===========

* The faults of ``signoff/dcmp_b0.toml`` plant their damage in the DEF that
  ``make check_b0`` reads. The stage's own guard in ``flow/eco.tcl`` stops
  on the same limits and was seen to fail once on a copy of the settings
  with the change limit set to 0.05%.
* The DRC deck ran on 80 of the 400 windows.
* The trial figures above come from scripts run outside the build, on the
  older r06 layout.

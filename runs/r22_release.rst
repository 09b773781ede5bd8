..
   ===========================================================================
   r22_release.rst : release 1.2 of A0, B0 and the 1.3 GHz grade, again
   ===========================================================================

=====================================================
r22 Release 1.2 from a clean clone (fda58d3, 3b05d77)
=====================================================

Run r20 left the grade without a release verdict, and the grade's layout
changed in run r21, so release 1.2 was run again. A fresh clone of commit
fda58d3 beside the locked limits, with an empty ``build/``, built A0 and B0
(``make gds b0``, 4 min 32 s) and then the grade (``make GRADE=1300 gds``,
6 min 6 s), six layout threads each, one after the other, while run r21's
whole sign-off held eight cores. The clone was then brought to commit
3b05d77, which adds the grade's faults back to its configuration, removes
the pending list and renews the grade's rows of ``runs/signoff.csv``, and
changes nothing that the builds read. The own checks ran on all three,
then the three release runs one after another with twelve cores each and
nothing else on the machine, then ``make views``.

Rebuild
=======

The rebuilt files compare as listed below.

* Byte for byte equal to a build of release 1.1 (commit c197f41) made on
  the same machine: the synthesized netlist, A0's placed DEF and netlist,
  final DEF and final netlist, B0's DEF and netlist, and the change list
  ``eco/b0_changes.txt``.
* Byte for byte equal to the grade of run r21: its synthesized netlist,
  placed DEF, final DEF and final netlist.

Own checks
==========

The own checks of the ``make signoff`` target, without its sign-off runs,
were run in the same order (``check_metrics``, ``check_clock``,
``check_clock_slew`` and ``check_scan`` on A0's and B0's routed layouts,
``check_floorplan``, ``check_reset``, ``check_b0``, and ``grade_checks
GRADE=1300``); all passed, in 3 min 54 s. The grade's lines were::

    PASS  utilization          55.80% placed, 56.43% expected routed (cells with taps 9690.0 um2, ...), target 55.5% to 56.5%
    PASS  utilization          56.42% routed (cells with taps 9919.6 um2, ...), target 55.5% to 56.5%
    PASS  slvt_share           6.77% (4369 of 64513 cells), limit 32%
    PASS  hold_buffers         1.71% of cell area (2460 buffers, 169.7 um2), limit 8%
    PASS  clock_slew_ss        0 of 13469 clock network pins over 80.0 ps, worst 72.6 ps ...
    PASS  clock_slew_ff        0 of 13469 clock network pins over 80.0 ps, worst 44.2 ps ...

A0 and B0 gave the figures of release 1.1 (56.14% and 56.24%, SLVT 11.79%
and 11.72%, hold buffers 1.80% and 2.10%, clock network 74.1 and 74.0 ps
at SS, B0's changes 0.87% and displaced 0.08%), and every scan flush, the
four-state reset and the floorplan check passed.

Release runs
============

The verdicts are given in the table below.

=========================================  ==================================================  ==============
Step                                       Verdict                                             Time
=========================================  ==================================================  ==============
``--release``, ``signoff/dcmp_1300.toml``  SIGNOFF PASS, 31 passed, N/A antenna, rebuilt,      25 min 54 s
                                           levels
``--release``, ``signoff/dcmp.toml``       SIGNOFF PASS, 30 passed, N/A frozen, antenna,       26 min 29 s
                                           rebuilt, levels
``--release``, ``signoff/dcmp_b0.toml``    SIGNOFF PASS, 32 passed, N/A antenna, levels        22 min 19 s
``make views``                             all three written; B0's and the grade's LEF, die    3 min 21 s
                                           and 477 pins equal A0's
=========================================  ==================================================  ==============

Each ran as ``signoff run signoff/CONFIG.toml --release -j 12 --out
build/signoff/rel_CONFIG``. In the grade's run the lock, goals (912 beats
against 902, first beat 8 cycles, die 39,236 um2), record (17 of 17
figures within 2% of run r21's rows), faults (4 of 4) and ``[frozen]``
(pins, pin order and outline unchanged against A0's routed DEF) were
judged; the RTL check left 52 of 37,152 compare points on random cycles.
A0's and B0's runs judged their records (17 of 17 each), faults (5 of 5
and 3 of 3) and goals, and each left 51 points on random cycles, as in
release 1.1. Their figures equal those of runs r13 and r14: setup +37.2 ps
at SS, hold +7.4 and +1.3 ps at FF, cell area 9,648 and 9,684 um2, power
88.0 mW.

The FF timing models of ``make views`` carry the fast corner's delays:
the grade's clock-to-output on ``evt_tid[2]`` starts at 250.8 ps in
``dcmp_ff.lib`` against 426.2 ps in ``dcmp_ss.lib``, since each corner is
written in a session of its own.

Not checked
===========

* The DRC windows beyond each run's 80.

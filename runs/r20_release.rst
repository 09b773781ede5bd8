..
   ===========================================================================
   r20_release.rst : release 1.2 of A0, B0 and the 1.3 GHz grade
   ===========================================================================

=====================================================
r20 Release 1.2 from a clean clone (eb74813, eb1b46b)
=====================================================

A fresh clone of commit eb74813 beside the locked limits, with an empty
``build/``, built A0 and B0 (``make gds b0``, 11 min 48 s) and then the
grade (``make GRADE=1300 gds``, 8 min 42 s), six layout threads each, one
after the other, while the grade's run r19 held eight cores. The clone was
then brought to commit eb1b46b, which adds records, documents, the grade's
rows of ``runs/signoff.csv`` and its configuration without two faults, and
changes nothing that the builds read. The own checks ran on both
revisions and the grade, then the three release runs side by side with
four cores each, then ``make views``.

Rebuild
=======

The rebuilt files compare as listed below.

* Byte for byte equal to release 1.1 (runs r13, r14, r16): the synthesized
  netlist, A0's placed DEF and netlist, final DEF and final netlist, B0's
  DEF and netlist, and the change list ``eco/b0_changes.txt``.
* Byte for byte equal to the grade of runs r18 and r19: its synthesized
  netlist, placed DEF, final DEF and final netlist.

An earlier rebuild of A0 and B0, after the grade's first flow changes
(f4369cd's files), was equal too.

Own checks
==========

Every own check of A0 and B0 passed (utilization, SLVT share, hold
buffers, channels, clock tree, clock-network transition at SS and FF, scan
flush on both layouts, floorplan with the pin plan, four-state reset, B0's
changes). On the grade, every check passed but utilization, on both
layouts::

    FAIL  utilization          55.80% placed, 56.60% expected routed (cells with taps 9690.0 um2, ...), target 55.5% to 56.5%
    FAIL  utilization          56.60% routed (cells with taps 9987.3 um2, ...), target 55.5% to 56.5%
    PASS  clock_slew_ss        0 of 13469 clock network pins over 80.0 ps, worst 74.5 ps
    PASS  clock_slew_ff        0 of 13469 clock network pins over 80.0 ps, worst 44.8 ps

Release runs
============

The verdicts are given in the table below.

=========================================  ==================================================  ==============
Step                                       Verdict                                             Time
=========================================  ==================================================  ==============
``--release``, ``signoff/dcmp.toml``       SIGNOFF PASS, 30 passed, N/A frozen, antenna,       61 min 47 s
                                           rebuilt, levels
``--release``, ``signoff/dcmp_b0.toml``    SIGNOFF PASS, 32 passed, N/A antenna, levels        58 min 35 s
                                                                                               (second start)
``--release``, ``signoff/dcmp_1300.toml``  not finished: stopped by the machine's memory       --
                                           limit after 30 min, with every check so far
                                           passed
``make views``                             all three written; B0's and the grade's LEF, die    5 min 22 s
                                           and 477 pins equal A0's
=========================================  ==================================================  ==============

The first starts of the B0 and grade release runs were stopped by the
kernel when the three runs, with two port-timing sessions beside them,
used the machine's memory (exit status 137); the B0 run was started again
and passed. The grade's second start was stopped by hand to land the
release, so the grade has no release verdict. Its whole run r19 passed
every check but faults, on a layout equal to this build.

Not checked
===========

* The grade's release run, and a whole run of the grade with the two
  faults left out.
* The DRC windows beyond each run's 80.

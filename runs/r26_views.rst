..
   ===========================================================================
   r26_views.rst : release 1.3 views, after C0's abstract failed to compare
   ===========================================================================

=====================================================
r26 Release 1.3 views, supply pins in A0's order
=====================================================

Run r25's ``make views`` failed its comparison on C0's LEF abstract. This
run found the cause, changed how C0's and C1's databases are read (commit
68de7b6), rebuilt both revisions, wrote the views of all five and ran the
release sign-off of C0 and C1 again.

Cause
=====

C0's abstract and A0's list the same 477 pins with the same shapes. The
only difference was their order: A0's lists the signal pins by name and
then VDD and VSS; C0's listed VDD and VSS first. Run r25's record read the
difference as supply pins that A0's abstract lacks; that reading was wrong,
since A0's abstract has both pins, with the same M9 straps, at its end.

The abstract writer lists pins in the database's order. A0's database made
the signal pins at the floorplan and the supply pins in the power grid
stage, and B0's and the grade's databases derive from it, so their order
is A0's. C0's and C1's databases are read from their DEF by
``flow/revision_views.tcl``, and a DEF lists its pins in name order, in
which the upper-case supply names come first. Reading the four databases'
ports in order showed VDD and VSS at indexes 475 and 476 in A0's and B0's
and at 0 and 1 in C0's.

Change
======

``flow/revision_views.tcl`` now reads a copy of the revision's DEF with the
two supply pins moved to the end of its PINS section, and stops unless it
finds exactly two. Nothing else in the database changes. The script is an
input of C0's and C1's stages, so both were built again.

Rebuild
=======

In the working build and in the release clone of run r25 (brought to
commit 68de7b6, ``make c0 c1 c1_src views``, 4 min 28 s):

* C0's DEF, netlist and spare list, and C1's DEF, netlist and change list
  are byte for byte equal to those that run r25 signed off. Their GDS are
  equal in geometry (KLayout's layout comparison); the files differ only in
  the time stamps of their headers. C0's tie nets routed at the third
  attempt with 9 sites taken out, and C1's patch was proved equivalent to
  C1's synthesized netlist and routed at its first attempt, as before.
* C0's database now has VDD and VSS at indexes 475 and 476.
* A0, B0 and the grade were not rebuilt in the clone. In the working
  build, make streamed A0's and B0's GDS again, and both are equal in
  geometry to release 1.2's.

``make views`` then printed::

    views: b0/dcmp.lef equals a0/dcmp.lef
    views: 1300/dcmp.lef equals a0/dcmp.lef
    views: c0/dcmp.lef equals a0/dcmp.lef
    views: c1/dcmp.lef equals a0/dcmp.lef
    views: die area and 477 pins of b0/dcmp.def equal a0's
    views: die area and 477 pins of 1300/dcmp.def equal a0's
    views: die area and 477 pins of c0/dcmp.def equal a0's
    views: die area and 477 pins of c1/dcmp.def equal a0's

The views of all five were written in the working build (5 min 49 s, with
A0's and B0's views made again). C1's models give 406.7 ps at SS and 234.2
ps at FF from ``clk``'s edge to ``m_axis_tvalid`` rising (first entry of
the table), so each corner's model has its own corner's delays.

Own checks
==========

``make spare_checks`` passed in the clone on the rebuilt C0 and C1 (2 min
10 s), with the figures of run r25: utilization 56.37% on both, SLVT
11.72%, hold buffers 2.10%, clock network transitions 74.0 ps at SS and
60.8 ps at FF, 420 spares skipped on C0 and 414 with 6 used on C1, scan
chains and the reset simulation passing.

Release runs
============

``signoff run --release -j 12`` ran again in the release clone at commit
68de7b6 on both rebuilt revisions, one after the other, with nothing else
on the machine. The verdicts are given in the table below.

=========================================  ==================================================  ==============
Command                                    Verdict                                             Time
=========================================  ==================================================  ==============
``signoff run signoff/dcmp_c0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       21 min 55 s
``signoff run signoff/dcmp_c1.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       25 min 12 s
=========================================  ==================================================  ==============

The record check passed on both (17 of 17 items), and each run's line of
figures equals that of its run in r25: setup at SS +37.2 ps, hold at FF
+1.3 ps, cell area 9,734 um2, power 88.0 mW, on both.

Not checked
===========

* A0's, B0's and the grade's sign-off was not run again: nothing that they
  read changed, and their release runs stand in run r25.
* The limits of release 1.1 hold for all five, as in run r25.

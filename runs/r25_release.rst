..
   ===========================================================================
   r25_release.rst : release 1.3 of all five configurations
   ===========================================================================

=====================================================
r25 Release 1.3 from a clean clone (974e8db, 064f812)
=====================================================

A fresh clone of commit 974e8db beside the locked limits, with an empty
``build/``, built A0 and B0 (``make gds b0``, 6 min 28 s), the grade
(``make GRADE=1300 gds``, 6 min 4 s) and then C0 and C1 (``make c0 c1
c1_src``, 3 min 43 s), one after the other with six layout threads, while
run r24's whole sign-off held eight cores. The clone was then brought to
commit 064f812, which adds the ``dcmp_c0`` and ``dcmp_c1`` rows of
``runs/signoff.csv``, the records and the documents and changes nothing
that the builds read; make found every stage up to date. The own checks
ran on all five, then the five release runs one after another with twelve
cores each and nothing else on the machine, then ``make views``.

Rebuild
=======

The rebuilt files compare as listed below.

* Byte for byte equal to the build of release 1.2 (run r22) on the same
  machine: the synthesized netlist, A0's placed DEF and netlist, final DEF
  and final netlist, B0's DEF and netlist, ``eco/b0_changes.txt``, and the
  grade's synthesized netlist, placed DEF, final DEF and final netlist. The
  GDS of A0, B0 and the grade are equal to release 1.2's in geometry
  (KLayout's layout comparison).
* Byte for byte equal to the builds of runs r23 and r24: C0's DEF, netlist
  and spare list, C1's synthesized netlist, DEF, netlist and change list.
  C0's tie nets routed at the third attempt with 9 sites taken out, and
  C1's patch was proved equivalent to C1's synthesized netlist and routed
  at its first attempt, as in those runs.

Own checks
==========

The own checks of the ``make signoff`` target, without its sign-off runs,
passed on all five (``check_metrics``, ``check_clock``,
``check_clock_slew`` and ``check_scan`` on A0 and B0, ``check_floorplan``,
``check_reset``, ``check_b0``, ``grade_checks GRADE=1300`` and ``make
spare_checks``). The lines of C0 and C1 were::

    INFO  spares               30 clusters, 420 listed, 420 unused and skipped, 0 used
    PASS  utilization          56.37% routed (cells with taps 9901.7 um2, macros 11235.8 um2, core 37498.4 um2), target 55.5% to 56.5%
    INFO  spares               30 clusters, 420 listed, 414 unused and skipped, 6 used
    PASS  slvt_share           11.72% (7468 of 63708 cells), limit 32%
    PASS  hold_buffers         2.10% of cell area (2476 buffers, 207.1 um2), limit 8%
    PASS  clock_slew_ss        0 of 13201 clock network pins over 80.0 ps, worst 74.0 ps ...
    PASS  clock_slew_ff        0 of 13201 clock network pins over 80.0 ps, worst 60.8 ps ...
    scan_shift PASS: 8 chains, 11958 flops, 3118 shift cycles
    reset_x PASS: control outputs known from cycle 3 of reset to 64 cycles after it

A0, B0 and the grade gave the figures of release 1.2.

Release runs
============

The verdicts are given in the table below.

=========================================  ==================================================  ==============
Command                                    Verdict                                             Time
=========================================  ==================================================  ==============
``signoff run signoff/dcmp_c1.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       24 min 27 s
``signoff run signoff/dcmp_c0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       19 min 48 s
``signoff run signoff/dcmp_1300.toml``     SIGNOFF PASS, 31 passed (N/A antenna, rebuilt,      22 min 48 s
                                           levels)
``signoff run signoff/dcmp.toml``          SIGNOFF PASS, 30 passed (N/A frozen, antenna,       20 min 52 s
                                           rebuilt, levels)
``signoff run signoff/dcmp_b0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       24 min 12 s
=========================================  ==================================================  ==============

Each ran with ``--release -j 12``. The record check passed on every
configuration, against the rows of runs r13, r14, r21, r23 and r24.

Views
=====

``make views`` wrote the views of all five in 4 min 5 s and then failed
its comparison: B0's and the grade's LEF equal A0's, but C0's differs,
since it lists the supply pins VDD and VSS with their strap shapes at its
start. This record first read that as supply pins which A0's LEF does
not have; run r26 found that A0's has the same two pins at its end, and
that only the order differed. It changed how C0's and C1's databases are
read and wrote the views again (``runs/r26_views.rst``). The signal pins,
die and pin order were held equal by each sign-off's ``[frozen]`` table.

Not checked
===========

* The limits of release 1.1 hold for all five: DRC on sampled windows,
  no device-level LVS, typical-only SRAM timing, RTL points on random
  cycles.

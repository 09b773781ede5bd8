..
   ===========================================================================
   r29_release.rst : release 1.4 of all six configurations
   ===========================================================================

=================================================
r29 Release 1.4 from a clean clone (06c3b02)
=================================================

A fresh clone of commit 06c3b02 beside the locked limits, with an empty
``build/``, built all six configurations in two chains side by side, each
with six layout threads: A0 and B0 and then C0 and C1 (``make gds b0``,
``make c0 c1 c1_src``, 17 min 34 s together), and the grade and then D0
(``make GRADE=1300 gds``, ``make d0 d0_src``, 26 min 35 s together).
Commit 06c3b02 holds D0's sources, flow and limits as run r28 signed them
off, and the documents of release 1.4 except this record. A third clone,
of release 1.3's commit 79e9334 with an empty ``build/``, built A0, B0,
the grade, C0 and C1 beside them (30 min 23 s) as the reference for the
byte comparison.

Rebuild
=======

Every file that both builds wrote outside the check and simulation
folders, 165 in all (netlists, DEF, GDS, databases, SPEF, constraints and
lists), was compared, with the results below.

* Byte for byte equal to release 1.3's build: A0's synthesized netlist,
  placed DEF and netlist, final DEF and final netlist; B0's DEF, netlist
  and ``eco/b0_changes.txt``; the grade's synthesized netlist, placed DEF,
  final DEF and final netlist; C0's DEF, netlist and spare list; C1's
  synthesized netlist, DEF, netlist and change list; and every database.
* The five GDS files (A0, B0, the grade, C0 and C1) are not byte equal,
  and are equal in geometry (KLayout's layout comparison, ``LayoutDiff``
  with smart cell mapping).
* The five SPEF files of the mending rounds of B0 and the grade differ only
  in their ``*DATE`` line.

C0's and C1's DEF being equal, their routing is that of runs r23 and r24, and C1's
patched netlist was proved equivalent to C1's synthesized netlist again
(EQUIVALENT, exit 0). D0's flow ended with the finishing timer's figures
of run r28 (setup +15.1 ps at SS, hold +5.1 ps at FF), and its sign-off
gave run r28's figures to the last digit (below).

Own checks
==========

The own checks of the ``make signoff`` target, without its sign-off runs,
passed on all six: ``check_metrics``, ``check_clock``,
``check_clock_slew`` and ``check_scan`` on A0 and B0, ``check_floorplan``,
``check_reset``, ``check_b0``, ``grade_checks GRADE=1300``, ``make
spare_checks`` and ``make d0_checks``. D0's routed lines were::

    INFO  spares               30 clusters, 420 listed, 420 unused and skipped, 0 used
    PASS  utilization          55.53% routed (cells with taps 9587.4 um2, macros 11235.8 um2, core 37498.4 um2), target 55.5% to 56.5%
    PASS  slvt_share           4.04% (2390 of 59129 cells), limit 32%
    PASS  hold_buffers         1.72% of cell area (2373 buffers, 164.1 um2), limit 8%
    scan_shift PASS: 8 chains, 11958 flops, 3118 shift cycles

A0, B0, the grade, C0 and C1 gave the figures of release 1.3.

Release runs
============

Nothing else ran on the machine during the release runs. D0 and C1 ran
side by side with seven cores each (62 min for the pair), then C0 alone
with twelve cores (52 min, of which 21 min passed between the DRC check's end and the
exception check's). The grade's run was then started alone
with twelve cores and stopped after a minute, before any check had ended,
and the last three ran as pairs with seven cores each: the grade beside A0
(``dcmp``), and B0 from the end of A0's run. The verdicts are given in the
table below.

=========================================  ==================================================  ==============
Command                                    Verdict                                             Time
=========================================  ==================================================  ==============
``signoff run signoff/dcmp_d0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       62 min 3 s
                                                                                               (-j 7)
``signoff run signoff/dcmp_c1.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       57 min 40 s
                                                                                               (-j 7)
``signoff run signoff/dcmp_c0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       52 min 9 s
                                                                                               (-j 12)
``signoff run signoff/dcmp_1300.toml``     SIGNOFF PASS, 31 passed (N/A antenna, rebuilt,      56 min 57 s
                                           levels)                                             (-j 7)
``signoff run signoff/dcmp.toml``          SIGNOFF PASS, 30 passed (N/A frozen, antenna,       54 min 16 s
                                           rebuilt, levels)                                    (-j 7)
``signoff run signoff/dcmp_b0.toml``       SIGNOFF PASS, 32 passed (N/A antenna, levels)       55 min 31 s
                                                                                               (-j 7)
=========================================  ==================================================  ==============

Each ran with ``--release``. The record check passed on every
configuration, against the rows of runs r13, r14, r21, r23, r24 and r28.
D0's figure line equals run r28's: setup +19.4 ps, hold +4.3 ps, power
65.43 mW, cell area 9,419.8 um2, 44,802 synthesized cells. Sign-off's
mutant check caught all drawn mutants on D0's and C1's RTL. Its RTL check
left 53 of 37,160 compare points of D0 to random cycles, and 75 of 37,152
of C1 (C1's run r24 had 52: the count rises when the check's ABC step
leaves no result, as in run r16).

Views
=====

``make views`` then wrote the views of all six in 16 min 43 s and
printed::

    views: b0/dcmp.lef equals a0/dcmp.lef
    views: 1300/dcmp.lef equals a0/dcmp.lef
    views: c0/dcmp.lef equals a0/dcmp.lef
    views: c1/dcmp.lef equals a0/dcmp.lef
    views: d0/dcmp.lef equals a0/dcmp.lef
    views: die area and 477 pins of b0/dcmp.def equal a0's
    views: die area and 477 pins of 1300/dcmp.def equal a0's
    views: die area and 477 pins of c0/dcmp.def equal a0's
    views: die area and 477 pins of c1/dcmp.def equal a0's
    views: die area and 477 pins of d0/dcmp.def equal a0's

Not checked
===========

* The limits of release 1.1 hold for all six: DRC on sampled windows, no
  device-level LVS, typical-only SRAM timing, RTL points on random cycles.
* The equivalence of D0's RTL to C1's is not proven (run r28); the
  lockstep check stands alone.

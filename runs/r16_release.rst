..
   ===========================================================================
   r16_release.rst : release 1.1 of A0 and B0 from a clean clone
   ===========================================================================

==================================================
r16 Release 1.1 from a clean clone (c197f41)
==================================================

A fresh clone of commit c197f41, beside the locked limits and with an
empty ``build/``, ran ``make signoff``, then the release runs of both
configurations one at a time, then ``make views``::

    make signoff
    signoff run signoff/dcmp.toml --release --out build/signoff/rel_a0
    signoff run signoff/dcmp_b0.toml --release --out build/signoff/rel_b0
    make views

All four ended with exit status 0. The sign-off command was version 1.6d.
Throughout the run the machine also carried three or four DRC draws of run
r15 at the lowest priority, four threads each, which raised the load to 17
to 25 on 15 cores.

Verdicts
========

The verdicts are given in the table below, with the time each step took.

=========================================  ==================================================  ==============
Step                                       Verdict                                             Time
=========================================  ==================================================  ==============
``make signoff``, dcmp                     SIGNOFF PASS, 30 passed, N/A frozen, antenna,       96 min 24 s
                                           rebuilt, levels                                     (both, with
``make signoff``, dcmp_b0                  SIGNOFF PASS, 32 passed, N/A antenna, levels        own checks)
``--release``, ``signoff/dcmp.toml``       SIGNOFF PASS, 30 passed, N/A frozen, antenna,       47 min 6 s
                                           rebuilt, levels
``--release``, ``signoff/dcmp_b0.toml``    SIGNOFF PASS, 32 passed, N/A antenna, levels        46 min 56 s
``make views``                             both revisions written; B0's LEF, die area and      5 min 35 s
                                           477 pins equal A0's
=========================================  ==================================================  ==============

The release runs judged lock (3 of 3 items), goals (3 of 3, die area 39,236
um2 against at most 39,300), record (17 of 17) and faults (5 of 5 on dcmp,
3 of 3 on dcmp_b0), and on dcmp_b0 also frozen (0 changes to ports, logic,
clock tree, pins, pin order or outline against A0's routed DEF) and rebuilt
(the rebuilt change list equals ``eco/b0_changes.txt``). Nothing was
pending. The last lines of the two release logs were::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dcmp_b0: 32 passed; not applicable: antenna, levels

Rebuild
=======

The clean clone's build was compared with the build of runs r13 and r14:

* byte for byte equal: the synthesized netlist, A0's placed DEF, final DEF
  and final netlist, B0's DEF and netlist, and the change list;
* the GDS files of A0 and B0 differ in 1,182 bytes each, their time stamps,
  and KLayout's layout comparison found their geometry equal;
* A0's views equal those of run r13 byte for byte except the SPEF's date
  line. B0's views were written for the first time from the B0 of run r14
  (the working build had kept views of an earlier B0).

Figures
=======

Every figure that the README quotes was measured again and is given in the
table below. All equal the README's values and ``runs/signoff.csv``,
except the two rows marked, which the README now gives as measured here.

==============================  ===============  ===============
Figure                          A0 (dcmp)        B0 (dcmp_b0)
==============================  ===============  ===============
Setup at SS / FF, func          +37.2 / +236.2   +37.2 / +236.2
Hold at FF, both modes          +7.4 ps          +1.3 ps
Worst data transition, SS       140.7 ps         109.0 ps
Clock pin slew at TT            47.4 ps          56.8 ps
Clock network, SS / FF (own)    74.1 / 60.8 ps   74.0 / 60.8 ps
Port skew at SS                 13.7 ps          13.6 ps
Static IR drop, VDD             1.82%            1.82%
Power on the workload, TT       88.0 mW          88.0 mW
Cell area (sign-off)            9,648.0 um2      9,683.7 um2
Utilization, routed (own)       56.14%           56.24%
SLVT share (own)                11.79%           11.72%
Hold buffers (own)              1.80%            2.10%
Die area                        39,236 um2       39,236 um2
Sustained workload              912              912
First beat of a sequence        8 cycles         8 cycles
Synthesized cells               48,727           48,727
Cells added, resized            --               469, 131 (0.87%)
Cells displaced (marked)        --               55 (0.08%)
RTL points on random cycles     51; 75 in the    51
(marked)                        release run
DRC, LVS, router markers        0, 0, 0          0, 0, 0
==============================  ===============  ===============

The README had given B0's displaced cells as 0.07%, the figure of its first
build (45 cells, run r14); ``make check_b0`` measured 55 of 68,982, 0.08%,
as the record of run r14 gives. The integration notes had given the same
first build's 129 resized and 45 moved cells; they now give 131 and 55, as
the change list of both builds holds.

The RTL check's compare points
===============================

The RTL check proves what it can with Yosys, writes the rest as a miter
(``rtl/abc.aig``), runs ABC on it (``&fraig -x -C 3000; &sat -a -z -C
3000``, which has no time limit or seed of its own on the command line),
and leaves what ABC does not decide to 64 random runs of 20,000 cycles,
listed in ``rtl/points.txt``. The four RTL checks of this run gave:

====================================  =======  =========================================
Run                                   Points   ABC's output in ``rtl/``
====================================  =======  =========================================
``make signoff``, dcmp                51       log, result and cases written, 2 min
``make signoff``, dcmp_b0             51       log, result and cases written, 2 min
``--release``, dcmp                   75       log and cases empty, no result written
``--release``, dcmp_b0                51       log, result and cases written, 2 min
====================================  =======  =========================================

The miter of the release run of dcmp equals those of run r13 and of this
run's ``make signoff`` apart from the time stamp that the writer puts in
its last bytes (5 bytes differ). ABC run by hand on it, twice on run r13's
and once on the release run's, left 51 outputs undecided each time, and
its results differed only in their time stamps. So on one netlist the
count is 51 when ABC finishes, and 75 when ABC leaves no result, the 24
extra points (``u_ingress.lit_run``, ``u_sched.rd_byte_q``,
``u_sched.item_q[40:41]`` and others) being those that ABC would decide.
The logs do not show what stopped ABC in the release run of dcmp; the
machine was loaded as given above. The counts of release 1.0 (52 in run
r12, 76 in runs r09 and r10 on the same netlist) fit the same pattern, but
the logs of runs r09 and r10 are no longer on the machine, so that is not
shown. Every one of the four runs found no difference in its random runs.

Open after this run
===================

* DRC windows: the release runs drew the windows of the whole runs of r13
  and r14 again (same seed, same layouts). Coverage by further draws is
  in run r15.
* ASAP7 has no LVS deck here. LVS traced the GDS's metal and vias to the
  cells' pins, and no device was extracted.
* 51 (75 in the release run of dcmp) of 37,152 compare points of the RTL
  check rest on 20,000 random cycles, not on a proof.
* The SRAM has a typical timing view only, so paths through it are
  estimates.
* The sustained workload meets 900 beats per 1,000 cycles by 1.3%.
* B0's hold slack at FF is +1.3 ps under 10 ps of uncertainty; the ECO
  holds ends to 1 ps.

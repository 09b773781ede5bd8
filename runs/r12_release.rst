..
   ===========================================================================
   r12_release.rst : release 1.0 of A0 and B0 from a clean clone
   ===========================================================================

==================================================
r12 Release 1.0 from a clean clone (13c4e3c)
==================================================

A fresh clone of commit 13c4e3c, beside the locked limits and with an
empty ``build/``, ran ``make signoff`` and then, one at a time, the
release runs of both configurations::

    make signoff
    signoff run signoff/dcmp.toml --release --out build/signoff/rel_a0
    signoff run signoff/dcmp_b0.toml --release --out build/signoff/rel_b0

All three ended with exit status 0. The sign-off command was version 1.6d.

Verdicts
========

The verdicts are given in the table below, with the time each step took.
For its first 22 minutes ``make signoff`` shared the machine with two DRC
draws of the section below, which raised the load to 45 on 15 cores.

=========================================  ==================================================  ==============
Step                                       Verdict                                             Time
=========================================  ==================================================  ==============
``make signoff``, dcmp                     SIGNOFF PASS, 30 passed, N/A frozen, antenna,       104 min 32 s
                                           rebuilt, levels                                     (both)
``make signoff``, dcmp_b0                  SIGNOFF PASS, 32 passed, N/A antenna, levels
``--release``, ``signoff/dcmp.toml``       SIGNOFF PASS, 30 passed, N/A frozen, antenna,       44 min 34 s
                                           rebuilt, levels
``--release``, ``signoff/dcmp_b0.toml``    SIGNOFF PASS, 32 passed, N/A antenna, levels        40 min 44 s
=========================================  ==================================================  ==============

The release runs judged lock (2 of 2), record (17 of 17) and faults (5 of
5 on dcmp, 3 of 3 on dcmp_b0), and on dcmp_b0 also frozen (0 changes to
ports, logic, clock tree, pins, pin order or outline against A0's routed
DEF) and rebuilt (the rebuilt change list equals ``eco/b0_changes.txt``).
Nothing was pending. The last lines of the two release logs were::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dcmp_b0: 32 passed; not applicable: antenna, levels

Rebuild
=======

Synthesis gave the netlist of runs r09 to r11 byte for byte. A0's final
DEF, B0's DEF and the change list equalled those of runs r09 and r10 byte
for byte. The GDS files differ only in their time stamps (1,536 bytes),
and KLayout's layout comparison found their geometry equal.

Figures
=======

Every figure that the README quotes from the sign-off command was
measured again and is given in the table below. Each equals the README's
value and the one recorded in ``runs/signoff.csv``.

==============================  ===============  ===============
Figure                          A0 (dcmp)        B0 (dcmp_b0)
==============================  ===============  ===============
Setup at SS, func               +19.1 ps         +19.1 ps
Hold at FF, both modes          +9.7 ps          +4.7 ps
Worst data transition, SS       143.3 ps         108.2 ps
Clock pin slew at TT            57.9 ps          57.9 ps
Port skew at SS                 9.2 ps           9.2 ps
Static IR drop, VDD             1.43%            1.43%
Power on the workload, TT       87.67 mW         87.67 mW
Cell area                       9,589.2 um2      9,591.1 um2
Die area                        39,946 um2       39,946 um2
Sustained workload              912              912
First beat of a sequence        8 cycles         8 cycles
Synthesized cells               48,727           48,727
Cells added, resized, moved     --               36, 26, 18
DRC, LVS, router markers        0, 0, 0          0, 0, 0
==============================  ===============  ===============

The own checks that ``make signoff`` runs passed on both layouts with the
figures of run r11: utilization 54.97%, SLVT share 10.89% (A0) and 10.93%
(B0), hold buffers 1.76%, the clock network within 80 ps (74.0 and 73.9
ps at SS, 62.6 ps at FF), eight scan chains flushed, and ``make check_b0``
at 0.09% added or resized and 0.02% displaced.

``make views`` then wrote both revisions' views in the same clone, and
confirmed that B0's abstract, die area and 477 pins equal A0's.

Further DRC draws
=================

The DRC check draws 80 of the die's 400 windows of 10 um at random. Each
released layout was also checked with seeds 2, 3 and 4
(``signoff run CONFIG --only drc --seed N``). The A0 draws with seeds 2
and 3 ran on the layout of run r09, which is the released one byte for
byte in its DEF and equal in geometry in its GDS. Every draw passed, and
each took 16 to 22 minutes with two side by side::

    PASS  drc  3 of 3 items passed   (A0 seeds 2, 3, 4; B0 seeds 2, 3, 4)
          note: 56569 to 61184 markers lie in 13 to 16 rules that stock
                blocks break too, and are not judged

Counted by the position of each window's layout, the four draws of each
revision (the release run's and seeds 2 to 4) covered 187 distinct windows
of A0 and 188 of B0, 188 of the 400 together. The other 212 windows were
not checked on the released layouts.

Open after this run
===================

* DRC checked 188 of the 400 windows of the released layouts, as given
  above.
* ASAP7 has no LVS deck here. LVS traced the GDS's metal and vias to the
  cells' pins, and no device was extracted.
* 52 of 37,152 compare points of the RTL check (``u_ingress.limit_q``
  among them) rest on 20,000 random cycles in each of the four runs.
  Runs r09 and r10 left 76 on the same netlist, so the count is not
  fixed from run to run.
* The SRAM has a typical timing view only, so paths through it are
  estimates.
* The sustained workload meets 900 beats per 1,000 cycles by 1.3%.

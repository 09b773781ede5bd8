..
   ===========================================================================
   r14_b0_outline.rst : B0 stepped from the A0 layout of run r13
   ===========================================================================

==============================================
r14 B0 on the A0 layout of run r13
==============================================

``make b0`` stepped B0 from the routed A0 database of run r13, with 10 ps
of hold uncertainty in both modes and a 110 ps transition limit on data.
A0 left 59 data pins over 110 ps and, under the raised uncertainty, hold
ends under the margin, so the ECO buffered and resized the first and added
390 hold buffers in two passes.

First build
===========

The first build passed ``make check_b0`` (469 added and 129 resized, 0.87%,
45 displaced, 0.07%) and ended with no data pin over 110 ps by OpenROAD's
extraction. The whole sign-off with ``--record`` then failed on one pin::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst load_slew18872/Y 0.1101 ns (at most 0.11)

Its hold slack at FF was +1.7 ps. Its figures were not kept in
``runs/signoff.csv``. A run before it stopped at the ``rebuilt`` check,
because the committed change list was still that of release 1.0, and was
started again once ``eco/b0_changes.txt`` had been written anew.

Fix
===

The ECO's mending rounds now hold data pins to the limit less 1 ps
(``eco_mend_margin``), the limit itself being read from the B0 constraints,
because the two extractions differ by about 0.1 ps on such pins. The first
mending round then resized five drivers (``load_slew18872`` among them)
where it had resized three, and the second found none within 109 ps.

Results
=======

The B0 of commit 78d5b78 passed the whole sign-off with ``--record``,
which wrote the ``dcmp_b0`` rows of ``runs/signoff.csv`` anew. The figures
are given in the table below.

==============================  ==============  ==============
Figure                          B0 (r10)        B0 (r14)
==============================  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS
Die area                        39,946 um2      39,236 um2
Setup WNS at SS / FF            +19.1 / +236.0  +37.2 / +236.2
Hold WNS at FF, 10 ps, both     +4.7 ps         +1.3 ps
Worst data transition at SS     108.2 ps        109.0 ps
Register clock pin slew at TT   57.9 ps         56.8 ps
Clock network at SS / FF (own)  73.9 / 62.6 ps  74.0 / 60.8 ps
Port skew at SS                 9.2 ps          13.6 ps
Static IR drop, VDD / VSS       1.43 / 1.11%    1.82 / 1.36%
Power on the workload           87.7 mW         88.0 mW
Cells added and resized         36 + 26         469 + 131
                                (0.09%)         (0.87%)
Cells displaced                 17 (0.02%)      55 (0.08%)
Hold buffers                    2,038 (1.76%)   2,476 (2.10%)
RTL points on random cycles     76 of 37,152    51 of 37,152
Faults check                    3 of 3 caught   3 of 3 caught
Run time                        --              36 min 18 s
==============================  ==============  ==============

The own checks passed on the B0 layout: utilization 56.24%, SLVT share
11.72%, hold buffers 2.10%, every clock-network pin within 80 ps at SS and
FF, and ``make check_b0`` with the supply wiring of A0 unchanged (44,372 VDD
and 43,732 VSS shapes). ``[frozen]`` passed with the table of release 1.0,
and ``[[rebuilt]]`` passed on the change list written anew.

Not checked
===========

* The hold margin that the ECO keeps is thin (+1.3 ps at FF), since the
  ECO holds ends to 1 ps.
* The DRC deck ran on 80 of the 400 windows in this run; the draws of
  run r15 on B0 ran on its first build.

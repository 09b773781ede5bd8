..
   ===========================================================================
   r07_b0_eco_trial.rst : first hold and transition ECO of the B0 stepping
   ===========================================================================

===================================
r07 First B0 ECO on the A0 database
===================================

The B0 stepping raises the hold uncertainty from 5 to 10 ps and lowers the
max transition from 150 to 110 ps, on the routed A0 database of run r06,
with RTL, pins, macros, power grid and clock tree frozen. ``make b0`` ran
``flow/eco.tcl`` on ``build/flow/finish.odb`` in 28 minutes 24 seconds. The
run was not signed off: there is no B0 sign-off configuration yet (see
the last section).

Survey of A0 at the B0 targets
==============================

Timed by the router's timer with extracted parasitics, A0 has hold WNS
+4.7 ps at FF with 10 ps of hold uncertainty, so no endpoint misses hold,
and 215 pins over 110 ps of transition (worst 146.7 ps at a repair buffer).
B0 is therefore mainly a transition fix.

Trials
======

Four trials, each started from the A0 database, decided the script. They
were run from scripts outside the repository, so their figures are given
here only as the reason for the settings.

* Repair with a 10% slew margin and hold padding, then incremental routing:
  1,292 cells added, the router left 123 markers near (111 to 130, 58) um
  after 22 minutes. This is the crowded spot below the write-buffer strip
  where run r05 had its 35 routing markers.
* The same repair, then every signal wire removed and the block routed
  again: clean in 2 minutes, but 898 pins over 110 ps, since the new
  routes differ from those that A0 was repaired for. A second repair on
  the global routes pushed setup to -49.8 ps and displaced 3,387 cells, so
  a full reroute was dropped.
* A 3% slew margin and no hold padding (a hold margin just under zero),
  with incremental routing: 465 buffers and 592 resized cells, clean
  routing after 11 minutes, 56 pins still over the limit. A second pass on
  the extracted ECO routes left 8 data pins up to 115.2 ps.
* A second pass with a 10% margin found 534 nets under the wider target
  and left 644 router markers in its early iterations; it was stopped.

ECO as run
==========

The script repairs in three passes, each on the extracted routes of the
last: ``repair_design`` with a 3% slew margin, ``repair_timing -hold``
with no margin beyond the raised uncertainty, ``detailed_placement``, and
an incremental global route of the touched nets followed by detailed
routing. Every router marker stops the stage. The passes are given in the
table below, with the pins over the limits at the start of each, the eight
SRAM clock buffers included.

=====  ==============  ========  =======  ==============  ==============
Pass   Pins over       Buffers   Resized  Nets rerouted   Detailed route
=====  ==============  ========  =======  ==============  ==============
1      215             465       592      1,260           462 s, clean
2      56              85        92       398             1,124 s, clean
3      18              19        25       94              75 s, clean
=====  ==============  ========  =======  ==============  ==============

The change list ``build/eco/b0_changes.txt`` is written by the stage.
Against the 69,800 A0 cells (macros and fillers excluded)::

    eco: of 69800 A0 cells, 569 added, 244 resized (1.16%, limit 4.0%),
    218 displaced (0.31%, limit 2.0%), 0 removed

The figures of the stage's own report, with the B0 hold uncertainty, are
given in the table below. The pins over the limits include the eight SRAM
clock buffers.

==============================  ==============  ==============
Figure                          A0 (r06)        B0 (r07)
==============================  ==============  ==============
Setup WNS at SS                 +22.8 ps        +22.8 ps
Hold WNS at FF, 10 ps           +4.7 ps         +3.7 ps
Pins over the limits            215             10
Clock skew SS / FF              41.2 / 22.2 ps  42.9 / 24.1 ps
Cells, utilization              69,800, 55.46%  70,369, 55.57%
Router markers                  0               0
==============================  ==============  ==============

Open after this run
===================

* Two data pins stay over 110 ps: ``u_stage.g_buffer[3].data_q[243]/D``
  at 160.3 ps and ``load_slew23756/Y`` at 138.1 ps. The first net was
  rerouted badly in pass 2 (270.5 ps) and pass 3 did not bring it under
  the limit. Both lie in the crowded spot named above.
* The eight SRAM clock buffers read 83.9 to 84.5 ps against the 80 ps
  clock limit in the router's timer, in A0 as in B0. The clock tree is
  frozen, and the whole sign-off run r06 passed its electrical check on
  A0 with them.
* No B0 sign-off configuration exists. The limits file of A0 sets
  ``timing.max_slew_ns`` to 0.150, and ``signoff validate`` refuses a
  configuration that includes it and sets 0.110, so B0 needs limits of
  its own. ``make signoff`` does not build B0.
* The stage stops when the changes pass the limits of the stepping; that
  guard has not yet been seen to fail on a bad input.
* The B0 constraints are applied by the ECO script from
  ``flow/settings/eco.tcl``; no B0 SDC files exist yet.

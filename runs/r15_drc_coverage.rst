..
   ===========================================================================
   r15_drc_coverage.rst : DRC draws on the layouts of the new outline
   ===========================================================================

======================================================
r15 DRC draws on the layouts of the new outline
======================================================

Sign-off's DRC deck checks 80 of the die's 400 windows in a run, drawn by
signal wiring, and a run with ``--seed N`` draws others. Further draws
were run on the A0 layout of run r13 and on B0 with ``signoff run CONFIG
--only drc --seed N``, each with its own ``--out``, while other work went
on. ``make drc_coverage`` then placed the windows of all draws of a layout
on the die's grid of 25 x 16 windows of 9.953 x 9.855 um and read the share
of the signal wiring (931,706 um of paths on M2 to M7 in A0) and of the
standard cells that they hold. Every draw passed.

The draws and their union are given in the table below. The first nine
draws of each layout ran while runs r13 and r14 were made; seeds 10 to 20,
22 and 23, and B0's seeds 2 to 8 again on its final build, ran beside the
release run r16 and after it, four threads each at the lowest priority,
about 37 minutes a draw with five side by side. Two A0 draws (seeds 21 and
25) were stopped before they ended, since the other draws already held
95%, and their windows are not counted.

==================================  =======  ========  ========  =========
Layout, draws                       Windows  Wiring    Cells     Result
==================================  =======  ========  ========  =========
A0, r13 run and seeds 2 to 9        257      89.1%     94.6%     all pass
A0, and seeds 10 to 20, 22, 23      300      95.3%     98.7%     all pass
B0, r14 run and seed 9              134      53.1%     56.1%     all pass
B0, and seeds 2 to 20, 22, 23       299      95.2%     98.8%     all pass
==================================  =======  ========  ========  =========

Every B0 draw counted here ran on its final build, the one that the
release run rebuilt byte for byte; the seven draws of its first build
(seeds 2 to 8, in the first version of this record) were run again on it.
A seed draws nearly the same windows on A0 and on B0, since their wiring
differs little (the same 80 for seeds 9, 10, 13 and 17, compared). A single draw holds 29 to 34% of the wiring, and each new
seed added less, since the draw favours the windows with the most wiring.
``make drc_coverage`` with its minimum of 95% of the signal wiring passes
on both layouts::

    PASS  drc_coverage  300 of 400 windows hold 95.3% of the signal wiring (minimum 95%) and 98.7% of the cell area
    PASS  drc_coverage  299 of 400 windows hold 95.2% of the signal wiring (minimum 95%) and 98.8% of the cell area

On A0 the 100 windows left out hold the following: 20 beside a bank in the
channels (1.9% of the wiring, 0.7% of the cells, the largest 1,952 um at x
= 49.8 to 59.7 um, y = 98.6 to 108.4 um), 48 over a bank only (1.8%, no
standard cell, the largest 1,992 um over the bank at x = 109.5 to 119.4
um, y = 78.8 to 88.7 um), 16 along the band's lower and upper edges (0.6%,
the largest 2,524 um at x = 59.7 to 69.7 um, y = 69.0 to 78.8 um), 11
along the die edge (0.3%) and 5 logic windows with no wiring. On B0 the
101 left out differ from A0's in three windows over a bank, which seeds 22
and 23 drew on one layout and not on the other: 50 over a bank only (2.0%), 19 beside a bank (1.8%), 16
along the band's edges (0.6%), 11 along the die edge (0.3%) and 5 logic
windows with no wiring.

Not checked
===========

* The windows left out, listed above, were not checked by the deck on
  either layout: 4.7% of A0's signal wiring and 4.8% of B0's.
* The coverage counts where each draw's windows lie; it judges no marker.
  Every draw passed sign-off's DRC check on its own.

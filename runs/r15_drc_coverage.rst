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

The draws and their union are given in the table below.

==============================  =======  ========  ========  =========
Layout, draws                   Windows  Wiring    Cells     Result
==============================  =======  ========  ========  =========
A0, r13 run and seeds 2 to 9    257      89.1%     94.6%     all pass
B0, r14 run and seed 9          134      53.1%     56.1%     all pass
B0, and seeds 2 to 8 (first)    257      89.2%     94.6%     all pass
==============================  =======  ========  ========  =========

A single draw holds 29 to 34% of the wiring, and each new seed added less,
since the draw favours the windows with the most wiring. The check's
minimum of 95% of the signal wiring was not reached on either layout, so
``make drc_coverage`` fails on both, and the item stays open.

On A0 with nine draws the 143 windows left out hold the following:
11 logic windows (2.5% of the wiring, the largest 6,271 um at x = 129.4 to
139.3 um, y = 39.4 to 49.3 um, below the strip), 34 beside a bank in the
channels (4.1%), 22 along the band's lower and upper edges (1.1%), 19 along
the die edge (0.6%) and 57 over a bank only (2.6%, no standard cell).

Not checked
===========

* B0's seeds 2 to 8 ran on its first build, which sign-off failed on one
  pin at 110.1 ps (run r14). The B0 that was signed off differs from it by
  the resizing of two more drivers, ten more displaced cells and their
  routes, and its own windows
  are those of run r14's whole sign-off and of seed 9.
* The windows left out were not checked by the deck on either layout.

..
   ===========================================================================
   r18_grade_routed.rst : the 1.3 GHz grade routed, and its utilization
   ===========================================================================

==================================================
r18 The 1.3 GHz grade routed (f4369cd to eb74813)
==================================================

Each layout below was built with ``make GRADE=1300 gds`` from the grade's
netlist, seed 1, on release 1.1's core. Figures by the flow's timer are
those of the finishing stage (OpenROAD's extraction is not used there);
utilization and shares are by ``make GRADE=1300 check_metrics`` on the
routed DEF.

Runs
====

====  ==========================================  ========  =======  =======  ==========  ===========
Run   Flow                                        Setup SS  Hold FF  Hold     Routed      Result
                                                  (flow)    (flow)   buffers  util.
====  ==========================================  ========  =======  =======  ==========  ===========
a     f4369cd: sizing under 150 ps, hold margin   +20.4     +6.1     3,093    56.63%      7 pins over
      5 ps, slew margin 20% on global routes                                              110 ps
b     a, slew margin 10% on global routes,        +14.3     +6.8     3,122    56.63%      not kept
      three mending rounds (26, 16, 15 pins)
c     eb74813: hold margin 3 ps, mending with     +16.7     +5.5     3,049    56.60%      kept
      buffers and port/scan_en drivers (25, 0)
d     c on A0's netlist (synthesis at 833 ps)     +15.3     +5.5     2,715    56.99%      not kept
e     c, placement without register spreading     +16.7     +5.5     3,049    56.60%      same as c
====  ==========================================  ========  =======  =======  ==========  ===========

Run a was also judged by ``signoff run signoff/dcmp_1300.toml --only
slack,electrical,clocks,sdc,frozen``: frozen, slack and the rest passed
(setup +27.1 ps at SS in the clock group, hold +6.0 ps at FF in both
modes), and electrical failed::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 7 pins over; worst load_slew15666/A 0.1238 ns (at most 0.11)

Five of the seven were the inputs of ``scan_en`` level-1 buffers, whose
level-2 driver is kept from repair, and two were loads of buffers already
at the strongest size behind long wires. The route stage now mends the
routed layout: by OpenROAD's extraction, each data pin over 109 ps gets a
driver at least twice as strong, a port or ``scan_en`` tree buffer
included, or, behind the strongest driver, a buffer among its late loads,
and the net is routed afresh. In run b, with the first form of the
mending, 15 pins stayed over because their drivers were kept from repair or
already strongest; in run c one round left none.

Utilization
===========

The routed layout of run c fills 56.60% of the core: 9,987.3 um2 of cells
with taps, 37 um2 over the band's 56.5% (9,951 um2). Its placed design
held 9,690.0 um2 (55.80%), so the growth from placement to routing is
3.07%, against 2.34% in A0; the grade's floorplan check now uses that
figure. The growth beyond A0's lies in three places, counted from the
movable cell area that the layout tool reports at each step:

==================================  ==========  ==========
Step                                A0 (r13)    Grade (c)
==================================  ==========  ==========
Placed, against A0                  --          +79 um2
Clock tree                          +90 um2     +113 um2
Setup repair after the tree         -133 um2    -109 um2
Hold repair after the tree          +96 um2     +158 um2
Global routes (repairs)             +143 um2    +147 um2
==================================  ==========  ==========

The hold repair is the largest part. The grade has 3,049 hold buffers
against A0's 2,086; tracing each chain of them to its end, 930 end at scan
inputs (A0: 402), 427 at data inputs (A0: 642) and 179 at buffer inputs (A0:
103). The grade's clock tree has 704 buffers and a depth of 8 to 9 against
A0's 570 and 6 to 8, with latencies of 309 to 333 ps at SS after the tree
against 247 to 276 ps, so each pair of neighbouring flip-flops on a scan
chain has longer clock branches of their own and more on-chip variation
between them. Why the tree builder made the grade's tree deeper was not
found: its settings are A0's, and the placement without register
spreading (run e) gave the same tree.

Four attempts did not bring the routed layout into the band: the first
flow of run r17 (over 10,000 um2 placed), run a (56.63%), run c with a
lower hold margin and mending (56.60%), and run d with A0's synthesized
netlist (56.99%; its placement held 9,725.1 um2). The item stands in
``signoff/pending`` with the figure of run c. The utilization check is
the project's own; it is not a check of the sign-off command.

Kept
====

Run c is the grade's layout (commit eb74813): flow setup +16.7 ps at SS,
hold +5.5 ps at FF, 3,049 hold buffers (2.45% of cell area), SLVT 10.40%
of cells, one mending round. Its whole sign-off is run r19.

..
   ===========================================================================
   r08_placement.rst : placement seeds and the strip's lower edge
   ===========================================================================

=================================================
r08 Placement seeds and the strip edge (2ef3439)
=================================================

The A0 layout of run r06 was placed again at commit 2ef3439 with seeds 1,
2 and 3, and global routing was run on the clock tree stage to read the
congestion at the strip's lower edge. Three changes to the placement were
tried against that congestion. None was kept, and the only change to the
flow is the comment on the seed in the settings of global placement.

Seeds
=====

The settings claimed that the placed slack moved by up to 450 ps between
seeds through the bypass from the bank input registers to the line
registers. That was not seen. At detailed placement no seed fails setup
at SS, and the worst slack of the three seeds lies within 24.3 ps. The
worst paths of every seed end in the scheduler, from its own entry
pointer or from the ingress, between registers about 10 um apart, through
24 to 26 levels of logic. At the
worst seed (2)::

    17.0   26  3  u_ingress.lit_count_q[3]/QN (38.0, 31.6) -> u_sched.rd_byte_q[3]/D (40.8, 20.3)
    20.7   21  3  u_ingress.head_q[134]/QN -> u_ingress.entries_q[667]/D

Before repair (scan-stitched placement, placement parasitics) the seeds
differ more, with a worst slack of -54.1, -20.4 and -55.6 ps, again from
``u_ingress.limit_q`` into the scheduler. No bypass path is among the
400 worst endpoints of seeds 1 and 3, which reach +48.4 and +57.8 ps, and
the worst of seed 2 has +61.7 ps::

    61.7   u_stage.g_buffer[7].pick_bank_q/QN (121.1, 62.2) -> u_align.aligned[186]/D (143.1, 18.4)

Repair closes the gap, so no change was made for the seed, which stays
at 1. Placement was seen to be repeatable: seed 1 gave a ``placed.def``
identical to that of the A0 build.

Strip edge
==========

Global routing of the A0 clock tree stage leaves 1,572 edges over the
adjusted capacity, and 1,511 of them lie between y = 50 and 66 um, along
the lower edge of the write-buffer strip (58.64 um). Of the 1,572, 1,506
are vertical edges, mostly on M3, M5 and M7. Near x = 111 to 130 um the
worst edge reaches 131% of the adjusted capacity.

Cell density is not the cause. In 4 x 2.16 um bins the cells cover 11 to
23% of the rows just below the strip and 29 to 34% of its lowest rows
there. The cause is the number of nets that cross the strip's lower edge.
The strip holds only the 2,248 write-buffer registers, which the floorplan
groups by name. Their next-state gates and their loads are free, and the
placer puts them below the strip. The D pins of 2,099 registers are driven
from below (median y = 42.4 um), each by a gate that drives that register
alone, and 1,781 registers have a load below. About 916 nets cross the
edge between x = 111 and 130 um, 629 of them on a write-buffer register.
That is about 27 nets for each 0.57 um edge, against 26 or 27 tracks on
most edges there after the adjustment.

Three trials, each from a copy of the scripts with only that change and
seed 1, were taken to global routing after the clock tree:

* T1: the density limit along the strip's lower edge raised from 3 to
  6 um into the strip and lowered from 40 to 30%.
* T2: between the mouths of channels 1 and 2 (x = 113.1 to 136.5 um),
  that edge held at 25% up to 6 um into the strip, the rest as in A0.
* T3: in the floorplan, each register's next-state gate that drives it
  alone joins the strip group (2,232 gates). The strip grew from 14.04 to
  19.44 um.

The figures of the four layouts are given in the table below. The WNS and
TNS at SS are those of ``make report`` at detailed placement. Congestion
counts the global-routing edges over the adjusted capacity, and density
is the cell cover of x = 111 to 131 um, y = 53.9 to 62.6 um.

==========================  ===========  ==========  ==========  ==========
Figure                      A0 (r06)     T1          T2          T3
==========================  ===========  ==========  ==========  ==========
WNS / TNS, seed 1           0 / 0 ps     0 / 0 ps    0 / 0 ps    0 / 0 ps
WNS / TNS, seeds 2 and 3    0 / 0 ps     --          --          --
Worst setup slack, seed 1   +31.4 ps     +21.2 ps    +37.6 ps    +30.9 ps
Worst setup, seeds 2 and 3  +17.0,       --          --          --
                            +41.3 ps
Cell area (um2)             9,535.9      9,434.4     9,517.7     9,743.3
Edges over, whole block     1,572        1,512       1,609       3,791
Worst edge, whole block     135%         140%        140%        148%
Edges over, spot            335          319         358         323
Worst edge, spot            131%         121%        128%        140%
Edges past unadjusted cap   1            2           1           196
Cell density, spot          27.9%        21.9%       18.8%       41.0%
==========================  ===========  ==========  ==========  ==========

T1 and T2 thin the cells at the spot but move the worst edge to the mouth
of channel 1 at (104.9, 58.1) um, at 140%, and T1 costs 10 ps of slack.
T3 moves the cut instead of removing it: the gates' own inputs, many of
them driven by single-load inverters and AO32 gates further down, now
cross the edge, and congestion more than doubles. None was kept.

Grouping the registers' fan-in logic with them would not help. Counted on the
placed netlist, the strip registers meet the rest of the block through
4,721 nets. With the whole fan-in cone that feeds them alone (6,562 gates
over 18 levels, 1,559 um2) they would still meet it through 4,802. The
crossings are therefore set by the write buffers' logic itself, 26
register nets per um on average along the 182 um edge (48 nets per um of
all kinds at the spot), and not by where the placer puts its cells.

Not checked
===========

* The trials were not routed in detail, so their router markers are
  unknown, and the route stage repairs and routes globally a second time
  before it judges edges short of tracks.
* Seeds 2 and 3 were not run for T1 to T3.
* After the clock tree the trials were read only for hold at FF (+10.0
  ps in each, as in A0) and setup at SS (+1.1, +0.4 and +17.0 ps against
  +2.6 ps in A0), not for slew or skew margins against later stages.
* T3 was taken through the clock tree by a working copy of that stage
  which adds a repeater on each SRAM clock feed (8 cells). A0, T1 and T2
  have the committed tree.
* The count of nets that cross the edge is taken from pin positions in
  ``placed.def``, not from the routes.
* Vertical capacity at the edge (the layer adjustment of the route stage,
  or more routing layers) and the RTL of the write buffers were not
  changed, since they lie outside the placement.

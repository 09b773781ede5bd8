..
   ===========================================================================
   r13_outline.rst : outline at 56% utilization, A0 signed off on it
   ===========================================================================

=====================================================
r13 Outline at 56% utilization, A0 sign-off (c47b070)
=====================================================

Release 1.0 filled 54.97% of a core of 245.592 x 155.520 um, sized from the
first placed run's growth, against the specification's 56%. The core is now
sized from the growth that run r09 measured from synthesis to routing
(7,302 to 9,758.3 um2 of cells with taps, 33.64%), with the height set to
the nearest group of eight rows and the width taken from it. The core is
244.512 x 153.360 um (37,498 um2) and the die 248.832 x 157.680 um (39,236
um2), 710 um2 less than release 1.0 and within the goal of 39,300 um2. The
bank band, channels and pin plan are those of release 1.0, so the whole cut
falls on the logic below and beside the band.

Both utilization checks now hold the routed figure to 55.5 to 56.5%. They
failed on the release 1.0 layout as expected::

    FAIL  utilization  54.97% routed (cells with taps 9758.3 um2, macros 11235.8 um2,
                       core 38194.5 um2), target 55.5% to 56.5%
    FAIL  utilization  54.38% placed (...), 54.97% expected routed, target 55.5% to 56.5%

Pins
====

On the new outline the pin placer chose a new order on every edge (282 of
the 296 west pins moved in the order). The floorplan now places each pin
from ``flow/pin_plan.txt``, written by ``scripts/pin_plan.py`` from the
placed DEF of release 1.0, at its old edge, layer and offset. The floorplan
check compares order and offsets with the plan, and failed on a layout whose
pins the placer had placed (3 of 3 edges).

Routing below the strip
=======================

With the pins of release 1.0 and the strip of release 1.0 (one region of
14.04 um across the band), the route stage stopped with three global
routing edges past their tracks at the strip's lower edge, below the mouths
of channels 1 and 2 (x = 104.9 and 126.5 um, usage 20 and 21 on reported
capacities of 14 and 15), with 2,088 edges over the adjusted capacity.
Counted on a placed netlist of the same outline, 41 to 57 nets crossed each
um of that edge below a channel mouth and about 30 between mouths. Below a
mouth the channel's own nets turn down through the strip (input registers
and SRAM outputs, 220 to 480 nets per mouth) and meet the write-buffer nets
at the strip's lower edge. About two thirds of the nets that cross the edge
belong to write-buffer registers (3,916 of 6,040 on that netlist).

The trials are given in the table below, each from seed 1 through global
routing, and the first five with the pins placed by the pin placer. The
edges are those over the adjusted capacity after repair, and short edges
those past their tracks by the route stage's count.

=================================  ======  =====  ============================
Trial                              Edges   Short  Result
=================================  ======  =====  ============================
Strip of release 1.0               1,227   0      Kept as reference
One strip part below each bank     1,738   0      Crossings stayed central
M5 straps at 10.8 um, not 5.4      1,391   0      IR drop 3.87% in sign-off
M7 straps 0.288 um, not 0.544      1,901   3      Worse
Strip parts, mouths and 2 um free  1,657   0      --
Pin plan, strip of release 1.0     2,088   3      Stopped before routing
Pin plan, mouths and 2 um free     1,691   0      +18.6 ps, hold +9.4 ps
Pin plan, mouths free              1,514   0      Kept: +31.6 ps, hold +6.3 ps
=================================  ======  =====  ============================

The strip is now five parts that leave each channel's width free, 18.90 um
high so that its registers keep 35% of it. Along its lower edge the nets
cross at 22 to 25 per um below the mouths and at up to 43 per um below the
strip parts (5,287 nets in all). After repair 1,514 edges are over the
adjusted capacity and none past its tracks: 251 of them along the strip's
lower edge (y = 48 to 52 um), 327 along the band's lower edge at the
channel mouths (y = 68 to 76 um), and about 420 in the logic below the
centre (x = 110 to 130 um, y = 32 to 44 um), where the scheduler stands.
The worst edge there reads 19 on a capacity of 15 at (115.7, 35.3) um.

The route stage's count of short edges was also corrected. An edge had
counted as short where its usage passed the reported capacity divided by
0.75, but tracks are whole, so an edge reported at 14 has at least 19. The
strip of release 1.0 with the pin placer's pins was short at two edges by
the old count and at none by the new, and a detailed route of that database
ended with no marker. The M7 trial stays short by the new count.

Seeds and paths
===============

At detailed placement seeds 1, 2 and 3 give a worst setup slack of +51.0,
+39.4 and +44.2 ps by the flow's timer, with no negative slack, so they lie
within 11.6 ps. Seed 1 stays pinned. The worst paths at placement start in
the ingress (``u_ingress.head_q`` to ``u_ingress.lit_pos_q``, 18 levels) and
in the scheduler (``u_sched.next_entry_q`` to ``u_sched.item_q``, 25 levels,
+55.9 ps). After routing the worst is +31.6 ps in the ingress, and the worst
endpoint below the strip, ``u_sched.rd_pos_q[7]`` from
``u_ingress.closed_q[0]``, has +34.7 ps. No path of the read alignment
network or the bypass is among the twelve worst of the finished layout.

Results
=======

The layout was built with ``make gds`` at commit c47b070, and the sign-off
command ran whole on it with ``--record``, which wrote the ``dcmp`` rows of
``runs/signoff.csv`` anew. The figures are given in the table below.

==============================  ==============  ==============
Figure                          A0 (r09)        A0 (r13)
==============================  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS
Die area                        39,946 um2      39,236 um2
Utilization (own check)         54.97%          56.14%
Setup WNS at SS / FF            +19.1 / +235.3  +37.2 / +236.2
Hold WNS at FF, both modes      +9.7 ps         +7.4 ps
Worst data transition at SS     143.3 ps        140.7 ps
Register clock pin slew at TT   57.9 ps         47.4 ps
Clock network at SS / FF (own)  74.0 / 62.6 ps  74.1 / 60.8 ps
Port skew at SS                 9.2 ps          13.7 ps
Static IR drop, VDD / VSS       1.43 / 1.11%    1.82 / 1.36%
Power on the workload           87.7 mW         88.0 mW
Cell area (sign-off, no taps)   9,589 um2       9,648 um2
Signal wire length              891,051 um      931,706 um
Hold buffers                    2,038 (1.76%)   2,086 (1.80%)
Router markers, DRC, LVS        0, 0, 0         0, 0, 0
RTL points on random cycles     76 of 37,152    51 of 37,152
Faults check                    5 of 5 caught   5 of 5 caught
Run time                        44 min 55 s     38 min 14 s
==============================  ==============  ==============

The own checks passed on the r13 layout: utilization 56.14% routed and
56.19% expected from the placed design, SLVT share 11.79%, hold buffers
1.80%, channels 11.5 to 13.5%, every clock-network pin within 80 ps at SS
and FF, clock tree on 507 leaf nets, eight scan chains flushed, no unknown
control output after reset, and the floorplan check with the pin plan. The worst IR drop moved to a clock leaf
buffer at the band's lower edge below channel 2 (151.8, 71.0 um).

Not checked
===========

* The DRC deck ran on 80 of the 400 windows in this run. Further draws
  are recorded in run r15.
* The trials were judged at global routing only, apart from the kept one,
  and their seeds 2 and 3 were not run.
* The crossing counts come from pin positions in the placed DEF, not from
  the routes.

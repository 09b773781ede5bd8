..
   ===========================================================================
   r23_c0_signoff.rst : C0, B0 with 30 spare clusters
   ===========================================================================

==============================================
r23 C0, spare cells on B0's routed layout
==============================================

``make c0`` placed 30 clusters of 14 cells, 420 cells of 50.3 um2, on the
filler sites of B0's routed database, and routed their 60 tie nets with
every other net's wiring held as special wiring. No cell of B0 moved. The
tie nets routed clean at the third attempt, after 9 sites had been taken
out where the held wires left a spare's pin no access point or a marker
touched a spare.

Trials
======

The first build tied the spare flops' data but not their clocks, because
the tie loop took only pins of signal type SIGNAL, and CLK is of type
CLOCK. Sign-off's structure check failed on it::

    fail undriven: 30 undriven nets and pins not listed under [[allow]] what = "undriven":
         spare_00_flop.CLK, spare_01_flop.CLK, ...

The same build showed the flop's own M2 shorting B0's M2 wires over a
filler run (20 markers, all at spare flops); the flop now takes only a
site that B0's M2 leaves clear by 40 nm. The clusters were then given a
second AO21 (run r24), and C0 was built again.

The first whole run of the final build was stopped in its faults check:
in the fault's copy of the project the routed databases are left out, so
``make check_clock`` rebuilt ``build/c0/c0.def`` from the flow before
checking it. The checks now take the damaged copy as it stands
(``make -o``), and ``--only faults`` caught both faults before this run.

Results
=======

The whole sign-off with ``--record`` gave SIGNOFF PASS, 31 passed, and
wrote the ``dcmp_c0`` rows of ``runs/signoff.csv``. The figures beside B0
(run r14) are given in the table below.

================================  ==============  ==============
Figure                            B0 (r14)        C0 (r23)
================================  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS / FF              +37.2 / +236.2  +37.2 / +235.7
Hold WNS at FF, both modes        +1.3 ps         +1.3 ps
Worst data transition at SS       109.0 ps        109.0 ps
Register clock pin slew at TT     56.8 ps         56.8 ps
Clock network at SS / FF (own)    74.0 / 60.8 ps  74.0 / 60.8 ps
Port skew at SS                   13.6 ps         13.6 ps
Static IR drop, VDD / VSS         1.82 / 1.36%    1.82 / 1.36%
Power on the workload             88.0 mW         88.0 mW
Cell area (sign-off)              9,683.7 um2     9,734.0 um2
Utilization (own check)           56.24%          56.37%
SLVT share (own check)            11.72%          11.72%
Hold buffers (own check)          2.10%           2.10%
Cells added                       --              420 spares
Nets rerouted                     --              60
RTL points on random cycles       51 of 37,152    51 of 37,152
================================  ==============  ==============

``nets_rerouted`` was 60, the tie nets, and no B0 net changed its wiring,
so no mending was needed. ``[frozen]`` against B0's routed DEF passed on
ports, logic, clock tree, placement, pins, pin order and outline; logic and
clock tree each allowed the 30 spare flops named under ``except``, and
placement found no B0 cell moved or removed (fillers are not counted).
equiv passed against A0's synthesized netlist with the spares present.
``[[rebuilt]]`` passed on the spare list. The faults ``c0_spare_used``
(``FAIL  insertion  no clock arrival at spare_00_flop/CLK``) and
``c0_spare_missing`` (``FAIL  spares``) were caught.

The own checks with the spare list (``make spare_checks``) passed on C0:
420 spares listed, all unused and skipped, utilization 56.37% with their
50.3 um2 counted, clock tree 11,968 sinks, 8 scan chains of 11,958 flops.

Not checked
===========

* As for B0, the DRC deck runs on sampled windows, and the SRAM has a
  typical view only.
* The spare flops are not in a scan chain; a change that uses one must
  join it to a clock leaf and a chain by metal, or list it as unscanned.

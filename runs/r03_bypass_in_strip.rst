..
   ===========================================================================
   r03_bypass_in_strip.rst : placement after moving the bypass choice
   ===========================================================================

=====================================
r03 Bypass in the strip (0d2e560)
=====================================

Run r02 missed setup by 174.7 ps on the bypass from the bank input
registers, which sit in the channels beside the macros, to the stage-6
line registers, and by 117 ps on the stage tag that fanned out to the
bypass compares of all eight banks. Both are RTL causes, so the RTL was
changed rather than the flow.

Each bank's write buffer became a ring with head and tail pointers. An
entry stays in place for the cycle after it drains, which is the cycle in
which the bank input register used to serve as a bypass source, so the bank
input registers now drive only the macro. The bypass choice is made in the
cycle after the grant, in the strip, against the waiting entries and the
lines pushed in that cycle, and is registered per bank. Stage 6 keeps only
an AND-OR select. Two further paths near zero in synthesis were shortened:
the per-lane source indices are computed a stage later from registered
fields, and the next step's stream context is selected a cycle ahead, with
forwarding when the step before it is of the same stream.

The figures before and after are given in the table below. The seeds were
run on copies of the placement scripts with only the seed changed.

========================  ==========================  ==========================
Figure                    r02 (9a4a72f RTL)           r03 (0d2e560)
========================  ==========================  ==========================
Synthesized cells         50,056                      48,735
Placed WNS / TNS (SS)     -174.7 / -1185.3 ps         0 / 0 ps
Worst setup slack         -174.7 ps                   +53.0 ps (seed 1), +45.0,
                                                      +43.0 and +65.3 (seeds 2-4)
Worst hold (SS)           +7.1 ps                     +13.0 ps
Placed cells              62,556                      56,686
Utilization               54.9%                       53.5%
Equivalence, placed       proved                      proved
========================  ==========================  ==========================

The worst remaining paths run from the ingress head register into the queue
entries and from the scheduler's record preparation into its step register,
all with +43 to +66 ps. The clock tree, hold at FF and routing were not run
in this record.

..
   ===========================================================================
   README.rst : table of the flow and sign-off runs of dcmp
   ===========================================================================

=================
Rowlock-DCMP runs
=================

Each run that decided something has a record in this folder. The table below
lists every run, newest last. Times are in ps, areas in um2, and a dash marks
a figure that the stage reached does not give.

===  ==================  ==========  =======  =========  ========  ===  ======  ============================
Run  Stage reached       WNS (SS)    TNS      Hold       Overflow  DRC  Area    Record
===  ==================  ==========  =======  =========  ========  ===  ======  ============================
r01  Synthesis           +11 (est.)  --       --         --        --   7,545   ``r01_first_synthesis.rst``
r02  Detailed placement  -174.7      -1185.3  +7.1       --        --   9,906   ``r02_first_placement.rst``
r03  Detailed placement  0 (+53.0)   0        +13.0      --        --   9,208   ``r03_bypass_in_strip.rst``
r04  Routed, GDS         -224.6      -15743   -0.5 (FF)  0         35   --      ``r04_first_route.rst``
r05  Whole sign-off      -213.7      -14210   -3.6 (FF)  0         35   10,012  ``r05_first_signoff.rst``
r06  Whole sign-off      +31.7       0        +9.4 (FF)  0         0    9,777   ``r06_second_pass.rst``
r07  B0 ECO, routed      +22.8       0        +3.7 (FF)  0         --   --      ``r07_b0_eco_trial.rst``
r08  Detailed placement  0 (+17.0)   0        --         --        --   9,536   ``r08_placement.rst``
r09  Whole sign-off      +19.1       0        +9.7 (FF)  0         0    9,589   ``r09_sram_clock_feed.rst``
r10  B0 whole sign-off   +19.1       0        +4.7 (FF)  0         0    9,591   ``r10_b0_signoff.rst``
r11  Both, from empty    +19.1       0        +4.7 (FF)  0         0    9,591   ``r11_signoff_from_empty.rst``
r12  Release, both       +19.1       0        +4.7 (FF)  0         0    9,591   ``r12_release.rst``
r13  Whole sign-off      +37.2       0        +7.4 (FF)  0         0    9,648   ``r13_outline.rst``
r14  B0 whole sign-off   +37.2       0        +1.3 (FF)  0         0    9,684   ``r14_b0_outline.rst``
r15  DRC draws           --          --       --         --        0    --      ``r15_drc_coverage.rst``
r16  Release, both       +37.2       0        +1.3 (FF)  0         0    9,684   ``r16_release.rst``
r17  Grade, placed       +48.8       0        --         --        --   9,690   ``r17_grade_placement.rst``
r18  Grade, routed       +16.7       0        +5.5 (FF)  0         0    9,987   ``r18_grade_routed.rst``
r19  Grade, sign-off     +25.0       0        +5.5 (FF)  0         0    9,820   ``r19_grade_signoff.rst``
r20  Release, all three  +25.0       0        +1.3 (FF)  0         0    9,820   ``r20_release.rst``
r21  Grade, sign-off     +19.5       0        +4.9 (FF)  0         0    9,752   ``r21_grade_hold_cells.rst``
r22  Release, all three  +19.5       0        +1.3 (FF)  0         0    9,752   ``r22_release.rst``
r23  C0 sign-off         +37.2       0        +1.3 (FF)  0         0    9,734   ``r23_c0_signoff.rst``
r24  C1 sign-off         +37.2       0        +1.3 (FF)  0         0    9,734   ``r24_c1_signoff.rst``
r25  Release, all five   +19.5       0        +1.3 (FF)  0         0    9,734   ``r25_release.rst``
r26  Views, C0 and C1    +37.2       0        +1.3 (FF)  0         0    9,734   ``r26_views.rst``
r27  Power, B0 and C1    --          --       --         --        --   --      ``r27_power_baseline.rst``
r28  D0 whole sign-off   +19.4       0        +4.3 (FF)  0         0    9,420   ``r28_d0_signoff.rst``
r29  Release, all six    +19.4       0        +1.3 (FF)  0         0    --      ``r29_release.rst``
r30  All six, sign-off   +10.1       0        +3.4 (FF)  0         0    9,647   ``r30_ingress_mend.rst``
r31  Grade, sign-off     +17.8       0        +4.6 (FF)  0         0    9,719   ``r31_grade_utilization.rst``
===  ==================  ==========  =======  =========  ========  ===  ======  ============================

``signoff.csv`` is generated: the sign-off command wrote its ``dcmp`` rows
with ``signoff run signoff/dcmp.toml --record`` in run r13, its
``dcmp_b0`` rows with ``signoff run signoff/dcmp_b0.toml --record`` in run
r14, its ``dcmp_1300`` rows with ``signoff run signoff/dcmp_1300.toml
--record`` in run r21 (first in run r19), and its ``dcmp_c0`` and
``dcmp_c1`` rows with ``--record`` on their configurations in runs r23 and
r24, and its ``dcmp_d0`` rows with ``--record`` in run r28. Run r30
wrote the rows of all six configurations again, each with ``--record`` on
its configuration, after the ingress mend, and run r31 wrote the
``dcmp_1300`` rows again with ``--record`` on the grade's new layout. Its
record check holds every later whole run to those figures within 2%. It
is written anew only by running that command again; it is not edited by
hand.

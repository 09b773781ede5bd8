..
   ===========================================================================
   r11_signoff_from_empty.rst : make signoff from an empty build, both revisions
   ===========================================================================

=======================================================
r11 Both revisions from an empty build/ (e45b27b)
=======================================================

A fresh clone of commit e45b27b, beside the locked limits and with an
empty ``build/``, ran ``make signoff`` once. It synthesized the frozen
RTL, built A0 to GDS, ran the B0 ECO on A0's routed database, ran the
sign-off command whole on ``signoff/dcmp.toml`` and then on
``signoff/dcmp_b0.toml``, and ran the own checks on both layouts.

The builds took 7 minutes 51 seconds from the start, the A0 sign-off run
43 minutes and the B0 run 43 minutes, on a machine with no other work.
A0's final DEF, B0's DEF and the change list were byte for byte those of
runs r09 and r10, and every figure equalled the recorded one::

    SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dcmp_b0: 32 passed; not applicable: antenna, levels

The lock, record and faults checks were judged in both runs (lock 2 of
2, record 17 of 17, faults 5 of 5 and 3 of 3), and rebuilt and frozen in
the B0 run. The figures are those of the README's table: setup +19.1 ps
at SS in both, hold +9.7 ps at FF in A0 and +4.7 ps with 10 ps of
uncertainty in B0, power 87.7 mW.

The own checks then passed on both layouts, and ``make signoff`` ended
with exit status 0 after 97 minutes 49 seconds. On each layout:
utilization 54.97%, SLVT share 10.89% (A0) and 10.93% (B0), hold buffers
1.76%, the clock tree on 425 leaf nets, the clock network within 80 ps
(74.0 and 73.9 ps at SS, 62.6 ps at FF), and all eight scan chains
flushed. The floorplan check, the reset simulation and ``make check_b0``
(0.09% added or resized, 0.02% displaced, none removed, supply wiring
equal to A0's) passed once.

Not run: ``signoff run --release`` on either configuration.

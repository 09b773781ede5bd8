..
   ===========================================================================
   r04_first_route.rst : first clock tree, routing and GDS
   ===========================================================================

================================
r04 First routed run (94db4ac)
================================

The netlist of 0d2e560 was taken through the clock tree, routing and
finishing to a GDS. The clock tree, routing and finishing scripts were
those of 94db4ac, but finishing and the GDS stream were run by hand once
each, because the SLVT fillers were missing from the settings and the
stream script could not tell the output format from its temporary name.
Both were fixed in 94db4ac.

After the tree, setup at SS had +25.0 ps and hold at FF +10.0 ps, with 443
tree buffers in six levels, 26.4 ps of skew and 228 to 255 ps of latency at
SS. Hold repair then added 4,024 buffers, mostly on scan SI paths near
-40 ps, and repair on the global-route estimate found about -228 ps of hold
into the write-buffer entries of bank 2. The hold buffers it put on the
paths from the completed-line register to those entries cost setup: -258.6
ps after global route and -224.6 ps (169 endpoints) after extraction. The
write-buffer branch of the tree, behind its clock gate, was the latest in
the block (292 ps extracted, against 173 ps for the earliest), so the cause
is skew between the gated branches and the free branch, not the logic.

The SRAM clock pins hang on their own buffers, fed from a tap of the
register tree chosen for 10 ps of hold slack at FF with 10 ps uncertainty
(review finding R4). After the tree every bank met that. After routing four
did not, as the table below gives.

====  ===================  ====================  =======================
Bank  Offset FF / SS (ps)  Hold at FF, CTS (ps)  Hold at FF, routed (ps)
====  ===================  ====================  =======================
0     22.0 / 53.7          12.4                  3.6
1     24.4 / 58.5          14.0                  5.8
2     23.1 / 44.9          12.2                  18.6
3     25.2 / 49.4          19.7                  20.0
4     27.3 / 56.5          22.0                  16.2
5     22.6 / 50.3          22.4                  14.7
6     16.1 / 41.9          13.6                  7.1
7     12.0 / 27.3          13.5                  1.0
====  ===================  ====================  =======================

Sign-off was run on this layout with ``--only
slack,electrical,clocks,routing,placement,macros,grid``. Its lines were::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  electrical   6 of 13 items passed
    FAIL  slack        39 of 42 items passed
    FAIL  routing      4 of 20 items passed

Setup at SS failed at -213.7 ps (``u_stage.line_bank[1]`` to
``u_stage.g_buffer[2].data_q[156]``), hold at FF at -3.6 ps into the data
pins of bank 7 in both modes, slew on 323 pins at SS (worst 301 ps, mostly
scan_en nets), and 259 ports had no buffer. The router left 35 markers in
one spot near (96 to 110, 57 to 59) um, where global routing had shown 139%
of capacity. The clocks check did not finish.

The next run balances the gated branches of the tree, buffers the ports and
the scan_en nets where they are made, relieves the congested spot, and
sizes the SRAM clock offset with margin.

..
   ===========================================================================
   r09_sram_clock_feed.rst : SRAM clock feeds within 80 ps, A0 signed off again
   ===========================================================================

=====================================================
r09 SRAM clock feeds, A0 whole sign-off (3c73df6)
=====================================================

The specification limits every clock net to 80 ps of transition. Sign-off
judges the register clock pins (60 ps at TT) and the data pins, but its
electrical check did not list a clock-network pin against the SDC's
``set_max_transition -clock_path 80``: in run r06 its SS report names
``load_slew22357/Y`` at 147.6 ps as the worst pin, and nothing else, while
OpenSTA on sign-off's own layout and SS parasitics reads the SRAM clock
buffers well over 80 ps. With the limit lowered to 50 ps in the same
session, ``report_check_types -max_slew -violators`` still listed no clock
pin. The own check ``make check_clock_slew`` now measures every pin of the
clock network at SS and FF, each corner in a session of its own, from
OpenROAD's extraction, which agreed with sign-off's SPEF to 0.1 ps on every
SRAM clock pin.

Cause
=====

On the r06 layout the check failed at SS on 11 of 13,189 pins::

    FAIL  clock_slew_ss  11 of 13189 clock network pins over 80.0 ps,
          worst 88.4 ps at g_bank[2].u_bank.ram_clock_buffer/A

Each SRAM clock pin loads 25 fF. The BUFx4 beside it read 84.0 to 84.7 ps
at its output, and the feed from the tap on the tree to that buffer, up to
200 um long, read up to 88.4 ps at the buffer's input (banks 1, 2 and 6).
The SRAM clock pins themselves read 63 ps. FF passed, with 75.5 ps at worst.
The tap choice of the clock tree stage held its placement estimate of the
feed to 80 ps, and extraction read the long feeds up to 25% higher.

Fix
===

Three changes in the clock tree stage (``flow/cts.tcl``,
``flow/settings/cts.tcl``):

* The buffer beside each SRAM clock pin is a BUFx12f.
* A BUFx12f repeater stands in the bank's channel, beside the buffer,
  halfway up from the tap driver. A first try at the straight-line
  midpoint put it inside a bank, and legalizing moved it below the band:
  bank 7's relay was then 146 um long and read 82.1 ps.
* The tap choice holds its estimate of every pin of the feed, the driver's
  output and the repeater's and buffer's inputs included, to 62 ps.

Banks 6 and 7 now tap the root net, as in r06, banks 0 to 2 the upper
levels and banks 3 to 5 the second level. The SRAM inputs keep 20.0 ps of
hold at FF under 10 ps of uncertainty at worst (bank 5) by the flow's
timer.

Results
=======

The layout was built with ``make gds`` at commit 3c73df6, and the
sign-off command ran whole on it with ``--record``, which wrote
``runs/signoff.csv`` anew. The figures are given in the table below.

==============================  ==============  ==============
Figure                          A0 (r06)        A0 (r09)
==============================  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS / FF            +31.7 / +240.4  +19.1 / +235.3
Hold WNS at FF, both modes      +9.4 ps         +9.7 ps
Worst data transition at SS     147.6 ps        143.3 ps
Register clock pin slew at TT   54.9 ps         57.9 ps
Clock network at SS (own)       88.4 ps, FAIL   74.0 ps
Clock network at FF (own)       75.5 ps         62.6 ps
Port skew at SS                 12.2 ps         9.2 ps
Static IR drop, VDD / VSS       1.75 / 1.62%    1.43 / 1.11%
Power on the workload           87.9 mW         87.7 mW
Cell area, utilization          9,777 um2,      9,589 um2,
                                55.46%          54.97%
Hold buffers                    2,204 (1.89%)   2,038 (1.76%)
Router markers, DRC, LVS        0, 0, 0         0, 0, 0
Faults check                    N/A             5 of 5 caught
Run time                        17 min 57 s     44 min 55 s
==============================  ==============  ==============

The own checks passed on the r09 layout: utilization 54.97%, SLVT share
10.89%, hold buffers 1.76%, channels 11.5 to 12.8%, clock tree present on
425 leaf nets, eight scan chains flushed (11,958 flops), no unknown
control output after reset, and the floorplan check. The whole run took
longer than r06's because the faults check is now judged and the machine
was shared with other runs.

Global routing of the route stage left 1,266 edges over the adjusted
capacity (r06: 1,572 at the clock tree stage), none short of tracks.

Not checked
===========

* The placement is that of r06: seeds were read in run r08 and not again.
* The DRC deck ran on 80 of the 400 windows, as in every whole run.

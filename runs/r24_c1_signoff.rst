..
   ===========================================================================
   r24_c1_signoff.rst : C1, the metal-only change on C0's spares
   ===========================================================================

==============================================
r24 C1, CLOSE_OK's slot in metal on C0
==============================================

``make c1`` put the change of ``eco/c1_rtl.patch`` on C0's spare cells:
a NAND2 used as an inverter and a NOR2 decode a CLOSE entry from the
pushed entry's kind at the ingress, an AO21 per slot bit ORs the bound
slot into the pushed entry's slot, and an AO21 per slot bit at the
scheduler ORs the item's slot into the step register under the term that
loads ``close_done``. The six gates took the nearest free spares, in
clusters 01 and 07, within 8.2 to 9.7 um of the centre of the cells they
join. The bound slot was found as an existing C0 net (``_049448_``,
``_049443_``) by its function on random register states.

Trials
======

Two trials came before the stage in its final form, both with one AO21 a
cluster. The first routed the 22 changed nets with every other wire held
and left 30 markers: the pins of ``spare_00_ao21`` and ``spare_10_ao21``
were hemmed in by held wires, and ``_015810_``, rerouted whole, ran along
an M2 rail beside its supply vias. With those two spares left out, the
second routed clean, but two gates then stood 25 and 30 um from their
cells. The clusters now hold two AO21 each (C0 was rebuilt), and the stage
leaves out spares near the markers of an attempt that does not route
clean. The final build routed at its first attempt.

Before routing, the patched netlist was proved equivalent to the netlist
synthesized from C1's RTL (``make c1``, equivalence checker, EQUIVALENT
with scan_en at 0). The 20 changed nets were then routed with every other
wire held, and the router left no marker.

Results
=======

The whole sign-off with ``--record`` gave SIGNOFF PASS, 31 passed, and
wrote the ``dcmp_c1`` rows of ``runs/signoff.csv``. The figures beside B0
(run r14) and C0 (run r23) are given in the table below.

================================  ==============  ==============  ==============
Figure                            B0 (r14)        C0 (r23)        C1 (r24)
================================  ==============  ==============  ==============
Verdict                           SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup WNS at SS / FF              +37.2 / +236.2  +37.2 / +235.7  +37.2 / +235.8
Hold WNS at FF, both modes        +1.3 ps         +1.3 ps         +1.3 ps
Worst data transition at SS       109.0 ps        109.0 ps        109.0 ps
Register clock pin slew at TT     56.8 ps         56.8 ps         56.8 ps
Port skew at SS                   13.6 ps         13.6 ps         13.6 ps
Static IR drop, VDD / VSS         1.82 / 1.36%    1.82 / 1.36%    1.82 / 1.36%
Power on the workload             88.0 mW         88.0 mW         88.0 mW
Cell area (sign-off)              9,683.7 um2     9,734.0 um2     9,734.0 um2
Utilization (sign-off)            --              56.37%          56.37%
Nets rerouted                     --              60              20
Spares used                       --              --              6
RTL points on random cycles       51 of 37,152    51 of 37,152    52 of 37,152
================================  ==============  ==============  ==============

The changed paths, read from sign-off's timing of this run at their
endpoints and, through each new net, by sign-off's own timing script run
again with ``report_checks -through`` on each net, are given in the table
below. Transitions are the worst pin of each net.

==================  ==================  ==============  ==============  ==============
New net             Endpoint            Setup at SS     Hold at FF      Transition SS
==================  ==================  ==============  ==============  ==============
``c1_entry_kind0``  entry slot bits     +305.5 ps       +109.3 ps       30.3 ps
``c1_entry_close``  entry slot bits     +305.5 ps       +102.3 ps       28.0 ps
``c1_entry_slot0``  entry slot[0]       +305.5 ps       +68.6 ps        63.3 ps
``c1_entry_slot1``  entry slot[1]       +307.1 ps       +68.8 ps        63.6 ps
``c1_step_slot0``   ``step_q[1]``       +154.2 ps       +52.0 ps        39.2 ps
``c1_step_slot1``   ``step_q[2]``       +124.6 ps       +44.8 ps        48.4 ps
==================  ==================  ==============  ==============  ==============

Of the existing nets that gained a load, the bound slot ``_049448_``
reached 79.3 ps and the item's slot ``_015810_`` 77.8 ps at SS. The
worst hold at FF on the D pins of the ten changed registers is +36.5 ps
(``entries_q[934]``). The worst setup, hold and transition of the block
are those of B0, on the same paths.

``[frozen]`` against C0's routed DEF passed on ``base_layers``, ports,
pins, pin order and outline, with no cell added, removed, resized or
moved. ``nets_rerouted`` was 20, the six new nets, the four cut nets, the
seven nets that gained an input and the three tie nets of the used
spares' clusters that lost loads (``eco/c1_changes.txt``). ``[[rebuilt]]``
passed on the change list and the spare list. equiv passed against C1's
synthesized netlist, and rtl against C1's RTL with 52 of 37,152 points on
random cycles. The faults ``c1_ingress_slot_field`` and
``c1_sched_slot_zero`` were caught by the bench; the mutant check caught
30 of 30 and 20 of 20.

The own checks with the spare list (``make spare_checks``) passed on C1:
utilization 56.37%, 414 spares unused and skipped, 6 used and judged as
logic, SLVT share 11.72%, hold buffers 2.10%, clock tree 11,968 sinks,
clock network 74.0 / 60.8 ps at SS / FF, 8 scan chains of 11,958 flops,
and the reset check on C1's RTL.

Not checked
===========

* The changed paths' slacks come from sign-off's timing script run again
  on this run's inputs with added reports, not from a check of sign-off.
* As for B0, the DRC deck runs on sampled windows, and the SRAM has a
  typical view only.

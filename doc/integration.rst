..
   ===========================================================================
   integration.rst : hand-off views of dcmp and their use at the top
   ===========================================================================

==============================
Rowlock-DCMP integration notes
==============================

1. Revisions and views
======================

``dcmp`` is handed over as one hardened block of 248.832 x 157.680 um
(39,236 um2), with its ports on M4 and M5 at the die edge and its supplies
``VDD`` and ``VSS`` on M9. A0 is the layout of run r30, from the RTL with
the ingress mend. B0 is the hold and transition ECO of the same run on
A0's routed database, with RTL, ports, pins, outline, macros, power grid
and clock tree unchanged. Release 1.2 adds a 1.3 GHz grade of the same footprint
(section 5). Release 1.3 adds C0, which is B0 with spare cells, and C1, a
change of C0's metal alone that gives ``CLOSE_OK`` the slot of the closed
stream (section 6). Release 1.4 adds D0, an all-layer stepping with C1's
function, clock gates that save power, and A0's footprint (section 7).
Every revision was laid out again from the mended RTL on release 1.1's
footprint and signed off in run r30, and the figures here are that run's
unless another is named.

Release 1.0 had a die of 249.912 x 159.840 um. Release 1.1 keeps every
pin on the edge, layer and track that it had in release 1.0 (the pin plan
``flow/pin_plan.txt`` gives each pin's offset from the die's lower left
corner along its edge), so only the north and east edges move, by 2.16 and
1.08 um. The east pins keep their heights and move with the east edge.

``make views`` writes A0's views into ``build/views/a0`` from the finished
database, and B0's into ``build/views/b0`` from the ECO database. C0's,
C1's and D0's go into ``build/views/c0``, ``build/views/c1`` and
``build/views/d0``, each from its own database. Each folder holds the files listed in the table below, under
the same names.

=======================  ===================================================
File                     Content
=======================  ===================================================
``dcmp.gds``             Layout, with the SRAM as an empty cell of its LEF size
``dcmp.lef``             Abstract, with every layer in use blocked over the die
``dcmp.def``             Placed and routed design
``dcmp.v``               Routed netlist without filler cells
``dcmp.spef``            Parasitics of the routed nets, for every corner
``dcmp_ss.lib``          Timing model at SS (0.63 V, 100 C)
``dcmp_ff.lib``          Timing model at FF
``dcmp_func.sdc``        Constraints of mode ``func`` as numbers
``dcmp_shift.sdc``       Constraints of mode ``shift`` as numbers
=======================  ===================================================

B0's abstract is written too, and ``make views`` fails unless it equals
A0's, together with the die area and the 477 pins of the two DEFs. A top
can therefore take either revision without a floorplan change. Only the
netlist, layout, parasitics, timing models and constraints differ. The
abstracts, die areas and pins of the grade, C0, C1 and D0 are compared with
A0's in the same way.

The GDS, DEF and netlist are copies of each revision's layout outputs. The
parasitics are extracted by OpenROAD from the routed DEF with the
platform's rules, the extraction that the block's transition checks were
run with and that agreed with sign-off's to 0.1 ps. The kit has one set of
RC rules, so the one SPEF serves the SS, FF and TT corners. Each timing model is written in a session with
only its own corner's libraries loaded, from the revision's functional
constraints (A0 ``func.sdc``, B0, C0, C1 and D0 ``func_b0.sdc``) read without
the input driver, since a model would count the driver into every arc and a session
with both corners gives the fast model the slow clock-to-output delays. In
the A0 views of run r30, the clock-to-output arc of ``m_axis_tvalid`` at
the smallest load and input slew reads 429.0 ps (rise) in the SS
model and 253.9 ps in the FF model.
Each mode's constraints are written in a session of their own, with the
tree built and the input driver included. They apply to the revision's
netlist, not to its timing model.

The ports, beat formats and events are given in the interface
specification. The SRAM ``fakeram_256x128`` has no layout of its own, and
the top must supply its view.

2. Clock and port timing
========================

The models carry the clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. Over the range of input slews the
registers are clocked as given in the table below (views of run r30).

=========  ====================  ====================
Revision   SS                    FF
=========  ====================  ====================
A0         223.2 to 401.6 ps     131.8 to 247.0 ps
B0         223.2 to 395.4 ps     131.8 to 242.3 ps
=========  ====================  ====================

In sign-off the mean arrival at the registers that face the ports was
333.6 ps at SS in A0 and B0, and their spread about that mean (port skew)
13.5 ps in A0 and 13.4 ps in B0, against 41.65 ps allowed. The port budgets of the specification (300 ps
at the inputs and 420 ps at the outputs of the 833 ps period) are taken
against that mean arrival, so the top's budget for a path into or out of
the block starts there, not at ``clk``. The worst slack of the paths from
the ``s_axis_*`` inputs and to the ``m_axis_*`` and ``evt_*`` outputs,
timed with the functional constraints of each revision and sign-off's
parasitics, with the clock tree propagated, is given in the table below
(OpenSTA on sign-off's database and SPEF of run r30).

=================  ==================  ==================
Ports              Setup at SS         Hold at FF
=================  ==================  ==================
Inputs, A0         +84.9 ps            +14.1 ps
Outputs, A0        +118.1 ps           +48.2 ps
Inputs, B0         +85.0 ps            +9.1 ps
Outputs, B0        +117.9 ps           +43.2 ps
=================  ==================  ==================

Hold at FF inside the block has 9.2 ps of slack in A0 (5 ps of
uncertainty) and 4.2 ps in B0 (10 ps), and flat timing across a
hierarchy commonly reads hold a few ps worse than the block alone. The top
should time the block flat (netlist and SPEF) at least once, rather than
from the models alone.

3. Power and scan
=================

Sign-off of A0 read a static drop of 1.53% on ``VDD`` and 1.25% on
``VSS`` with ideal supplies at the M9 pin shapes of each net, against the
3% budget of each rail. The top's own grid drop comes on top of that. The
power on the sign-off workload was 88.0 mW at TT, 59.2 mW of it in the
SRAM estimate of 4 mW per bank.

The block has eight scan chains, one of 1,495 flip-flops and seven of
1,496 (11,967 in all), from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz with
``scan_en`` high. ``scan_en`` is also the test enable of every clock gate.
Chain 0, the one of odd length, inverts its data and the others do not,
since ASAP7's scan flip-flop has only an inverted output. ``make check_scan`` flushes each chain of the
routed layout in simulation.

4. Changes from A0 to B0
========================

B0 raises the hold uncertainty from 5 to 10 ps in both modes and lowers
the max transition on data from 150 to 110 ps, with clock nets still at
80 ps. The ECO repaired the transition of the 22 data pins of A0 over
110 ps by buffering and resizing, among them inputs of the scan_en tree,
and added no hold buffer, since A0's hold repair already works to 10 ps.
It added 35 cells, resized 36 and moved 27 of A0's 68,724 aside by
legalization. The change list, with each cell's master and, for a move, its old and new
place, is ``eco/b0_changes.txt``, written by the ECO stage.

5. The 1.3 GHz grade
====================

Release 1.2 adds the grade ``dcmp_1300``, at 769 ps, laid out again from
the mended RTL in run r30 and with its flow's present options in run r31.
Its die,
pins, pin order and LEF abstract equal A0's (``[frozen]`` in its sign-off
and the comparison of ``make views``), so a top can take it in place of
A0 or B0 without a floorplan change. ``make views`` writes its views into
``build/views/1300`` under the same names, with the timing models written
from ``func_1300.sdc`` one corner a session, and the SDC of each mode from
``func_1300.sdc`` and ``shift_1300.sdc``.

Its models carry the clock tree as A0's do. The tree has 843 buffers and
inverters to A0's 604 and reaches the registers later: their clock pins
and the SRAMs' are reached 259.0 to 389.3 ps after the clock port at SS
and 150.8 to 232.4 ps at FF, against A0's 253.8 to 377.8 ps and 148.6 to
231.9 ps (OpenSTA on sign-off's database and SPEF, the grade's of run
r31 and A0's of run r30). The mean arrival at the registers that face
the ports was 335.3 ps at SS, with a port skew of 12.6 ps against 38.45
ps allowed. The port budgets stay at 300 ps
for inputs and 420 ps for outputs, taken against that mean arrival. The
worst slack of the port paths is given in the table below, with the
targets that B0's figures left at 769 ps (specification, section 13.2).

=================  ==================  ==================  ================
Ports              Setup at SS         Hold at FF          Setup target
=================  ==================  ==================  ================
Inputs             +19.8 ps            +12.4 ps            +20 ps
Outputs            +86.0 ps            +36.5 ps            +24 ps
=================  ==================  ==================  ================

The figures are sign-off's, from its timing reports of run r31. The
worst input path runs from ``s_axis_tvalid`` into the ingress skid
register ``skid_q[231]`` and misses the target by 0.2 ps. The grade's
worst setup path, +17.8 ps, runs from ``u_ingress.lit_count_q[6]`` to
``u_sched.rd_entry_q[1]``. Hold inside the grade has 4.6 ps of slack at
FF with 10 ps of uncertainty. The static drop was 1.27% on ``VDD`` and
1.29% on ``VSS``, and the power on the sign-off workload 92.2 mW at TT at
769 ps, 61.3 mW of it in the SRAM estimate. The grade's routed layout
fills 56.33% of the core, inside the band of 55.5 to 56.5%.

6. Revisions C0 and C1
======================

Release 1.3 adds two revisions on B0's footprint, with B0's constraints
and limits. C0 (``dcmp_c0``) is B0 with 420 spare cells in 30 clusters on
sites that were filler, with no other cell moved and no other wire
changed. It is the base that would tape out. C1 (``dcmp_c1``) connects eight
of those spares by metal alone and changes one event field. The
specification, section 14, describes both.

In C1, ``CLOSE_OK`` carries in ``evt_slot`` the slot that the closed
stream was bound to. In A0, B0, the grade and C0 it carries 0.
``CLOSE_IDLE`` gives 0 in every revision, and no other event, field or
timing at the ports changes (interface specification, section 6). A host
that reads the slot of ``CLOSE_OK`` must therefore know which revision it
drives.

The spare list ``eco/c0_spares.txt`` names every spare, one a line. The C0
build writes it again as ``build/c0/c0_spares.txt``, and the sign-off of C0
and of C1 compares the two. Its columns are given in the table below.

============  ==============================================================
Column        Content
============  ==============================================================
``cluster``   Cluster number, 0 to 29
``instance``  ``spare_NN_ROLE``, with NN the cluster in two digits
``cell``      The spare's cell
``x_um``      x of the cell's lower left corner, in um
``y_um``      y of the cell's lower left corner, in um
============  ==============================================================

Each cluster holds 14 cells, with the roles ``flop``, ``nand4``,
``nor4``, ``oa22``, ``ao22``, ``oa21``, ``buffer``, ``nand2``, ``nor2``,
``ao21a``, ``ao21b``, ``delay``, ``tielo`` and ``tiehi``. Their inputs
hang on the cluster's tie nets, ``spare_NN_tie_lo`` and
``spare_NN_tie_hi``. A later change takes the nearest free spare of the
cell that it needs, where a spare is free while every input is on a tie
net of its cluster. The change moves the inputs from the tie net to its
own nets and drives a new net from the output, in metal alone, and the
spare keeps its name and place. The spare list stays as it is, and the
project's own checks then report the spare as used and judge it as logic.
A used flop must be joined to a clock leaf net and to a scan chain by
metal, since the clock check takes it as a sink and the scan check
expects it in a chain.

C1's change list ``eco/c1_changes.txt`` is written by the patch and
compared with the built one by C1's sign-off. Its lines are given in the
table below.

============  ==================================================  ========
Line          Content                                             C1
============  ==================================================  ========
``spare``     Spare, cell, gate, input pins with their nets and   8
              the new output net
``cut``       Old net, the loads moved off it and the new net     4
``made``      New net                                             8
``rerouted``  Net routed by the change                            25
============  ==================================================  ========

``make views`` writes the views of C0 and C1 under the names of section 1,
with the timing models and constraints from ``func_b0.sdc`` and
``shift_b0.sdc``. It fails unless their LEF abstract, die area, pins and
pin order equal A0's, so a top can take either in place of A0 or B0
without a floorplan change.

The figures of C0 and C1 are given beside B0's in the table below, from
run r30.

=============================  ============  ==============  ===============  ==============================
Figure                         B0            C0              C1               Source
=============================  ============  ==============  ===============  ==============================
Spare cells                    none          420, 50.3 um2   420, 50.3 um2    spare list
Spares used                    none          0               8                change list
Nets routed over the base      none          60              27               tie nets of C0, change list
Utilization, routed            56.14%        56.28%          56.28%           ``make check_metrics`` with
                                                                              the spare list
=============================  ============  ==============  ===============  ==============================

In run r30 C0's tie nets routed clean at the tenth attempt, after 57 sites
had been taken out, and C1's changed nets at the first. Sign-off's
``nets_rerouted`` must equal the C0 and C1 counts of the table. The
setup, hold, transition, IR drop and power figures of C0 and C1 stand in
the README's table of section 1.

7. The D0 stepping
==================

D0 (``dcmp_d0``) is the next all-layer stepping. It has C1's function, so
``CLOSE_OK`` carries the closed stream's slot as in C1, and no port, event,
field or cycle at the ports differs from C1's (interface specification,
section 6). It is laid out anew from its own netlist, to B0's constraints
and limits, on A0's footprint: its LEF abstract, die area, 477 pins and pin
order equal A0's, and ``make views`` writes its views into
``build/views/d0`` from ``func_b0.sdc`` and ``shift_b0.sdc`` and fails
unless they do.

D0 adds 20 clock gates, ICGs with their test enable on ``scan_en``, so
that 40 gates clock 7,816 of the 11,969 flip-flops and the eight SRAM
clocks (specification, section 15). Each SRAM's clock pin is gated by the
bank's ``enable_q``, the register that drives its ``ce_in``, so the macro
sees a clock edge only in the cycles in which it is accessed. In shift mode
every gate is open. A top that models the SRAM with a view of its own must
accept a macro clock that stops while ``ce_in`` is low.

On the workload D0 draws 65.6 mW at TT against C1's 88.0 mW (run r30). Of the saving, 17.8 mW is the clock pins of the eight macros, which
the kit's SRAM view charges 1.345 pJ on every edge, enabled or not. A
compiled SRAM's view conditions most of its clock energy on the enable,
so on a real memory the gate would save mainly the clock feed, its buffers
and the pin's load, and D0's figure would lie nearer C1's. Both figures
count the specification's 4 mW for each macro.

D0 carries C0's spare plan, 420 spares in 30 clusters, placed as fixed
cells before the clock tree and routed with the design. Its spare list
``eco/d0_spares.txt`` has the columns of C0's list, and the D0 build
writes it again as ``build/d0/flow/spares.txt``, which D0's sign-off
compares. A later metal change on D0 takes its spares as section 6 gives
for C0.

The figures of D0 beside B0's and C1's are given in the table below, from
run r30.

=============================  ============  ============  ============
Figure                         B0            C1            D0
=============================  ============  ============  ============
Setup at SS                    +18.1 ps      +18.1 ps      +25.2 ps
Hold at FF                     +4.2 ps       +4.2 ps       +3.4 ps
Port skew at SS                13.4 ps       13.4 ps       29.6 ps
Clock latency at SS            333.6 ps      333.6 ps      352.3 ps
Power on the workload, TT      88.0 mW       88.0 mW       65.6 mW
Utilization, routed            56.14%        56.28%        55.72%
=============================  ============  ============  ============

8. Limits of the figures
========================

Paths that touch the SRAM are estimates, because the macro has a typical
timing view only. The DRC deck of sign-off ran on 80 of the die's 400
windows in each whole run. Twenty-two draws on release 1.1's A0 and B0
(run r15) checked 300 and 299 of them, holding 95.3% and 95.2% of the
signal wiring. They were not repeated on the layouts of run r30, each of
which was checked on the 80 windows of its own whole run only. ASAP7 has
no LVS deck here, so LVS traced metal and vias to the cells' pins without
extracting devices.

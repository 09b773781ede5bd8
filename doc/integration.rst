..
   ===========================================================================
   integration.rst : hand-off views and their use at the top
   ===========================================================================

==============================
Rowlock-DCMP integration notes
==============================

1. Views
========

``dcmp`` is handed over as one hardened block of 249.912 x 159.840 um, with
its ports on M4 and M5 at the die edge and its supplies ``VDD`` and ``VSS``
on M9. ``make views`` writes the views from the final database into
``build/views``. They are listed in the table below.

====================  ======================================================
File                  Content
====================  ======================================================
``dcmp.gds``          Layout, with the SRAM as an empty cell of its LEF size
``dcmp.lef``          Abstract, with every layer in use blocked over the die
``dcmp.def``          Placed and routed design
``dcmp.v``            Routed netlist without filler cells
``dcmp.spef``         Parasitics of the routed nets
``dcmp_ss.lib``       Timing model at SS (0.63 V, 100 C)
``dcmp_ff.lib``       Timing model at FF
``dcmp_func.sdc``     Constraints of mode ``func`` as numbers
``dcmp_shift.sdc``    Constraints of mode ``shift`` as numbers
====================  ======================================================

The ports, beat formats and events are given in the interface
specification. The SRAM ``fakeram_256x128`` has no layout of its own, and
the top must supply its view.

2. Timing models
================

Each timing model is written with one corner loaded, because a session with
both corners gives the fast model the slow clock-to-output delays. The
constraints read for the models leave out the input driver, since a model
would count it into every arc. The top applies its own driver.

The models carry the clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. In the models written from the
layout of run r06, the registers are clocked 158 to 386 ps after ``clk`` at
SS and 98 to 236 ps after it at FF, over the range of input slews. The port
budgets of the specification (300 ps at the inputs and 420 ps at the
outputs) are taken against the mean clock arrival at the block's registers,
so the top's budget for a path into or out of the block starts at that
arrival, not at ``clk``.

Paths that touch the SRAM are estimates, because the macro has a typical
timing view only.

3. Margins
==========

Hold at FF inside the block has 9.4 ps of slack in whole sign-off run r06,
and flat timing across a hierarchy commonly reads hold a few ps worse than
the block alone. The top should time the block flat (netlist and SPEF) at
least once, rather than from the models alone.

The constraints of ``dcmp_func.sdc`` and ``dcmp_shift.sdc`` name a register
clock pin of the block as the reference of the port delays. They apply to
the block's netlist, not to its timing model.

..
   ===========================================================================
   r01_first_synthesis.rst : first synthesis and the stream count
   ===========================================================================

==============================
r01 First synthesis (0a34dd2)
==============================

The full RTL was synthesized with ``make syn`` (LVT with SLVT combinational
cells, SS corner, register names kept). The number of stream contexts,
``NUM_STREAMS``, was then set from the cell count, as the specification asks.
The counts are given in the table below.

==================  ==========  ==========  ==========
``NUM_STREAMS``     Cells       Registers   Source
==================  ==========  ==========  ==========
8                   50,056      11,730      ``make syn`` at 0a34dd2
4                   49,121      not read    ``make syn`` at e7fa9d0 with the
                                            parameter set to 4 in a scratch copy
==================  ==========  ==========  ==========

Eight contexts come nearest 50,000 cells, so ``NUM_STREAMS`` stays 8. The
synthesis estimate met 833 ps with 11 ps to spare, the latest path running
from the scheduler's record preparation to its step register
(``u_sched.prep_entry_q`` to ``u_sched.item_q``). SLVT cells were 5.8% of the
total. The run at four contexts changed only the parameter's default in
``rtl/dcmp.sv`` of a scratch copy. Eight contexts lie 56 cells above 50,000
and four lie 879 below.

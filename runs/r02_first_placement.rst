..
   ===========================================================================
   r02_first_placement.rst : first placement of the full netlist
   ===========================================================================

================================
r02 First placement (a96dcd0)
================================

The netlist of r01 was taken through floorplan, power grid, scan swap,
global placement, scan stitching and detailed placement with repair
(``make place report check_floorplan``, four threads, about 40 s). The
floorplan check passed all 41 items and the placed netlist proved equivalent
to the RTL.

Setup at SS misses by 174.7 ps. The failing paths all start at the bank
input registers, which also serve as the bypass copy of the line being
written, and end at the stage-6 line registers of the alignment network::

    Startpoint: g_bank[5].u_bank.write_data_q[125]
    Endpoint:   u_align.aligned[253]
                 -174.7   slack (VIOLATED)
    Startpoint: g_bank[0].u_bank.write_data_q[108]
    Endpoint:   u_align.aligned[236]
                 -161.0   slack (VIOLATED)

The bank input registers are fenced in the channels beside the macros, so
the bypass data crosses the bank band to the select logic below it and the
path is mostly buffers. A second group carries the stage tag from
``u_align.access_q`` to the bypass compares of all eight banks. The fix is in
the RTL: the copy of a line being written is kept in the write-buffer strip,
so that nothing in the channels feeds the bypass, and the bypass hits are
found a stage earlier.

The figures of the run are given in the table below.

==================  ==========
Figure              Value
==================  ==========
WNS / TNS (SS)      -174.7 / -1185.3 ps
Worst hold (SS)     +7.1 ps
Utilization         54.9%
Cells               62,556
Scan flip-flops     11,728 in eight chains of 1,466
SLVT share          9.9%
Channel density     14.7 to 15.3%
==================  ==========

Hold at FF, the clock tree and routing were not run.

..
   ===========================================================================
   r05_first_signoff.rst : first whole sign-off run, both modes
   ===========================================================================

====================================
r05 First whole sign-off (752e3de)
====================================

The sign-off command ran whole on the routed layout of run r04, with a copy
of ``signoff/dcmp.toml`` whose ``[files]`` named that run's netlist, DEF and
GDS. It timed both modes (``func`` and ``shift``) at SS, TT and FF with
extracted parasitics, and took 19 minutes. Its verdict was::

    SIGNOFF FAIL dcmp (not signed off): 21 passed; failed: gatesim, routing,
    drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

The checks that passed were lock, size, structure, design, bench, coverage,
crossings, equiv, mutants, placement, grid, macros, parasitics, corners,
power, rtl, ir, exceptions, constrained, sdc and goals. The failing lines,
shortened, were::

    FAIL  slack   setup/func/SS: -0.21371 ns, u_stage.line_bank[1] to
                  u_stage.g_buffer[2].data_q[156]/D; 151 of 25041 endpoints
          slack   hold/func/FF and hold/shift/FF: -0.003564 ns,
                  g_bank[7].u_bank.write_data_q[71] to u_ram/wd_in[71]
    FAIL  electrical  slew/func/SS: 323 pins over, worst 0.3014 ns;
                  port_buffers: 259 ports meet logic with no buffer
    FAIL  clocks  slew/func/TT: 60.693 ps (at most 60) on 13 of 11960 pins
    FAIL  routing 35 markers near (96 to 110, 57 to 59) um
    FAIL  drc     M3.S.6, M4.S.2, M5.S.2, V4.S.1-2-3 in the same spot
    FAIL  lvs     shorts: 15, in the same spot
    FAIL  gatesim every run: unexpected egress beat in cycle 1
    ERROR record  runs/signoff.csv has no row for dcmp

The figures of the run are given in the table below.

=====================  ==================
Figure                 Value
=====================  ==================
Synthesized cells      48,727
Cell area              10,012 um2
Core / die area        38,194 / 39,946 um2
Wire length            829,920 um
Power                  88.3 mW (workload)
Setup / hold slack     -213.7 / -3.6 ps
IR drop                1.78% (12.5 mV)
Clock latency, skew    234 ps, 45.6 ps
Workload               912 beats per 1,000 cycles
First beat             8 cycles
=====================  ==================

Diagnosis and next fixes, by failure:

* Setup, clock slew and the SRAM hold come from the clock tree, as run r04
  found: the gated write-buffer branch arrives late, hold repair added
  buffers on its data paths, and the SRAM offset shrank after routing. The
  tree is to be balanced across the clock gates and the SRAM offset sized
  with margin.
* Slew and port buffers come from stages before the tree: the scan_en nets
  of the stitching stage were never repaired, and no stage buffered the
  ports.
* Routing, DRC and LVS fail in one congested spot, which global routing had
  already shown at 139% of capacity. The fix is lower density there.
* Gate-level simulation failed because the testbench compared outputs from
  the first cycle, before the power-up reset had acted, while the netlist's
  flip-flops start at random. The testbench now ignores the ports until the
  power-up reset has acted, and the gate-level check run alone on the same
  netlists then passed every run from every start state (24 of 24 items).
* The record check needs a run with ``--record``, taken once a routed
  layout passes timing.

Each miss stands in ``signoff/pending`` with its figure.

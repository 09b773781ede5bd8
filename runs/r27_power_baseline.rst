..
   ===========================================================================
   r27_power_baseline.rst : power of B0 and C1 on the workload
   ===========================================================================

=============================================
r27 Power baseline of B0 and C1
=============================================

The power check of sign-off ran alone on B0 and on C1 as built at commit
79e9334, the routed databases of runs r14 and r24, which were not rebuilt.
The two runs went one after the other with four jobs each. An RTL
simulation of C1's workload run, with a probe bound into the design, then
counted the load enables of the registers that the D0 stepping is to gate.
These figures are the baseline against which D0 is measured.

Neither configuration sets a window, so the power check takes its activity
from the whole workload run on the routed netlist, from 0 to 6,185.4 ns or
7,425 cycles at 833 ps with the power-up reset. It annotated every pin
(261,402 on B0, 262,458 on C1) and reports at TT in the functional mode.

Power parts
===========

The parts that the power check reports are given in the table below, in
mW. Internal, switching and leakage power leave out the 32.0 mW that the
specification counts for the eight macros, and the macro part includes it.

=====================  ==========  ==========
Part                   B0 (r27)    C1 (r27)
=====================  ==========  ==========
Total (power_mw)       88.019      88.022
Internal               42.741      42.741
Switching              12.085      12.087
Leakage                1.193       1.194
Clock network          4.948       4.949
Sequential             12.840      12.840
Combinational          11.067      11.069
Macro                  59.163      59.163
Pad                    0.000       0.000
Workload energy        544.43 nJ   544.45 nJ
=====================  ==========  ==========

C1 differs from B0 by 3 uW, which its spare cells and the six gates of its
change account for. Every figure below is the same on both.

SRAM clocks
===========

The Liberty of ``fakeram_256x128`` charges 1.345 pJ on each rising and each
falling edge of ``clk``, with no condition on ``ce_in``, and every macro's
clock pin toggles twice a cycle on the workload. The eight clock pins take
25.83 mW, 3.229 mW each. That is 29.4% of the total and 95% of the macros'
27.16 mW of Liberty power, beside 1.03 mW of leakage and 0.30 mW on the
other pins. Of the 25.83 mW, 17.83 mW falls in cycles in which ``ce_in`` is
low.

Each bank's ``enable_q``, which drives ``ce_in``, is given in the table
below. The netlist duty is the share of the power check's window in which
the register's output is 1, and the RTL count is the number of cycles in
which the probe found it at 1.

====  ==============  ==================  ============  ================
Bank  Netlist duty    RTL cycles at 1     Clock pin     With ce_in low
====  ==============  ==================  ============  ================
0     30.56%          2,269 of 7,425      3.229 mW      2.242 mW
1     30.77%          2,285 of 7,425      3.229 mW      2.236 mW
2     31.01%          2,303 of 7,425      3.229 mW      2.228 mW
3     31.59%          2,346 of 7,425      3.229 mW      2.209 mW
4     31.38%          2,330 of 7,425      3.229 mW      2.216 mW
5     30.91%          2,295 of 7,425      3.229 mW      2.231 mW
6     30.88%          2,293 of 7,425      3.229 mW      2.232 mW
7     30.68%          2,278 of 7,425      3.229 mW      2.239 mW
====  ==============  ==================  ============  ================

The two runs agree on every bank to the cycle.

Idle flip-flops
===============

Of the 11,960 flip-flops (12.84 mW), 5,376 are clocked from the 20 ICGs and
take 0.27 uW each on average. Of the 6,584 ungated flip-flops, 3,756 have an
output that changes in fewer than 5% of the window's cycles, and these take
5.65 mW. A flip-flop counts as gated when an ICG output drives its clock
pin through buffers alone. C1's 30 spare flip-flops have no output
connected and are left out. The ungated groups with the most such
flip-flops are listed in the table below, by RTL register.

===============================  ============  ==========  ==========  ==========
Register                         Flip-flops    Under 5%    Their mW    uW each
===============================  ============  ==========  ==========  ==========
``u_ingress.entries_q``          1,256         1,256       1.837       1.463
``u_egress.fifo_q``              1,184         1,184       1.804       1.524
``u_ingress.skid_q``             294           291         0.433       1.487
``u_ingress.stage_data_q``       256           256         0.393       1.537
``u_sched.position_q``           136           136         0.195       1.431
``u_stage.context_partial_q``    128           61          0.097       1.596
``u_sched.item_q``               103           56          0.088       1.563
``u_dict.length_q``              52            52          0.079       1.519
``u_sched.step_q``               101           39          0.058       1.498
``u_sched.granted_q``            101           39          0.061       1.564
``u_align.aligned``              544           39          0.067       1.718
62 other registers               --            347         0.535       --
===============================  ============  ==========  ==========  ==========

The four planned groups hold 2,987 of the 3,756 flip-flops and 4.47 mW.
Three flip-flops of ``skid_q`` change in 5.3 to 6.0% of cycles. Every
flip-flop of ``fifo_q`` kept its value through the whole run.

Enables of the planned gates
============================

The routed netlist has no net for these load conditions, since synthesis
folded them into the hold gates. They were counted in an RTL simulation of
C1's workload run (``design_c1.json``, ``+test=workload``) with the probe of
``tests/power/``, on every rising edge from time 0 to the end of the run.
That is the window of the power check, 7,425 cycles, of which 8 are in
reset and 3 have an unknown term before the reset acts. The run passed the
bench with the same cycle count as the power check's run, and B0's RTL gives
the same counts. The duties are given in the table below.

========================  ==================================================  ==============  ========
Gate                      Load condition                                      Cycles at 1     Duty
========================  ==================================================  ==============  ========
``entries_q[e]``          ``consume & queue_push & queue_write_q[1:0]==e``    67 for each e   0.90%
``skid_q``                either of the two terms below                       782             10.53%
``skid_q``, first term    ``accept & head_valid_q & !consume``                391             5.27%
``skid_q``, second term   ``consume & skid_valid_q``                          391             5.27%
``stage_data_q``          ``consume & dict_push``                             512             6.90%
``fifo_q[e]``             ``fifo_push & write_q[2:0]==e``                     0 for each e    0.00%
========================  ==================================================  ==============  ========

On the same run ``s_axis_tvalid`` is high in 95.87% of cycles and
``m_axis_tready`` in 99.99% (7,424 cycles).

Against the plan
================

The plan's figures for B0 hold: 88.0 mW with the same parts, 25.8 mW on
the eight clock pins, an enable duty of 30.6 to 31.6%, about 17.9 mW of
clock pin energy in idle cycles, 5,376 gated flip-flops, and 3,756 ungated
flip-flops under 5% with 1,256 in ``entries_q``, 1,184 in ``fifo_q`` and
547 in ``skid_q`` and ``stage_data_q``. The following do not match its
choice of gates:

* ``skid_q`` and ``stage_data_q`` have enable duties of 10.53% and 6.90%,
  above the 5% by which the plan chooses candidates. Their flip-flops
  change in fewer than 5% of cycles because a load leaves about two thirds
  of the bits of ``skid_q`` and half of those of ``stage_data_q`` as they
  were. A gate would still stop their clocks in about 89% and 93% of
  cycles.
* ``fifo_q`` is never loaded on the workload. With ``m_axis_tready`` high
  in all but one cycle, every beat passes the empty FIFO to the output
  register. Its gates would stop the clock of 1,184 flip-flops in every
  cycle, while the workload never opens them, so only the directed tests
  with backpressure exercise the gated path.

Commands
========

The commands run are given in the table below, from the project's root.

==============================================================================  ===========================  ==========
Command                                                                         Result                       Time
==============================================================================  ===========================  ==========
``signoff run signoff/dcmp_b0.toml --only power --out build/d0_power/b0 -j 4``  power PASS, 88.019 mW        6 min 29 s
``signoff run signoff/dcmp_c1.toml --only power --out build/d0_power/c1 -j 4``  power PASS, 88.022 mW        5 min 59 s
``python3 scripts/power_parts.py build/d0_power/b0``                            figures above                3 s
``python3 scripts/power_parts.py build/d0_power/c1``                            figures above                3 s
``python3 tests/power/gate_duty.py design_c1.json build/d0_power/duty_c1``      BENCH PASS, duties above     1 s
``python3 tests/power/gate_duty.py design.json build/d0_power/duty_b0``         BENCH PASS, the same counts  1 s
==============================================================================  ===========================  ==========

``gate_duty.py`` takes the simulator command from ``POWER_SIM``, which was
set from the simulator variables of ``tools/tools.mk`` with the bench as the
top. ``make gate_duty DESIGN_JSON=design_c1.json`` runs it so and gives the
same counts. Both scripts were seen to fail on bad inputs:

* ``power_parts.py`` on a sign-off output folder that holds timing and
  equivalence results only: ``FAIL  power_parts  report.json has no power
  check``.
* ``power_parts.py`` on B0's folder without its activity: ``FAIL
  power_parts  .../activity/activity.tcl is missing``.
* ``gate_duty.py`` with a simulator command that exits with 1: ``FAIL
  gate_duty  the simulator exited with 1``, and without ``POWER_SIM``:
  ``FAIL  gate_duty  POWER_SIM is not set``.

Not checked
===========

* Power rests on the SRAM's typical-only Liberty and the specification's
  count of 4 mW a macro, so every figure here is an estimate. The power
  check's activity comes from a run without cell delays, which leaves out
  glitch power.
* The planned gates' duties come from the RTL. The netlist has no matching
  net, so only the bank enables were compared between the two runs.
* No saving was measured. The figures above give the planned gates'
  activity, and D0's own power check gives the result.

Routing and ECO
===============

The route stage of commit 86e805d ran from the clock tree of commit
2c11c20's flow (8 threads). Global route ended with no overflow. The repair
at global route and then the antenna repair (0 violations after three
iterations) left::

    Clock core_clk slow: insertion 4.775 ns, earliest 3.084 ns, skew 1.692 ns over 6944 sinks
    Timing slow: setup WNS -2.258 TNS -61.43, hold WNS -0.830 TNS -13.43
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -1.096 TNS -52.99

Detailed routing reached 0 violations (17,223 after the first pass, then
3,730 and 3,233). The antenna check then found 85 violations, two rounds of
diodes and rerouting took them to 2 and then 0, and the router ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Detailed route: 0 violations, 3373 s
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 3906009 um.
    Total number of vias = 413181.

On the extracted database (capacitance 12% up at the slow corner, 12% down
at the fast one)::

    Clock core_clk slow: insertion 4.502 ns, earliest 2.867 ns, skew 1.634 ns over 6944 sinks
    Clock core_clk fast: insertion 2.170 ns, earliest 1.277 ns, skew 0.893 ns over 6944 sinks
    Timing slow: setup WNS -1.707 TNS -36.18, hold WNS -0.651 TNS -7.51
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.539 TNS -28.84

The skew grew from 0.738 ns after the tree to 1.634 ns once the tree's
wires were extracted, so the ECO stage balances the tree again on the
extracted delays before it repairs. Two rounds put in 231 and 119 delay
cells::

    Clock balance: latest 4.502 ns, 231 delay cells
    Clock balance: latest 4.468 ns, 119 delay cells
    Clock core_clk slow: insertion 4.468 ns, earliest 3.731 ns, skew 0.737 ns over 6944 sinks

Repair then added 38 buffers for slew, fanout and capacitance, resized 41
cells for setup and added 376 hold buffers; 806 cells in all were added or
resized, and only those were legalized. Setup repair stopped at -0.059 ns
on the enable of the trellis unit's root clock gate::

    final |       0 |      41 |        0 |      0 |    14 |    -0.0% |   -0.059 |       -0.1 |       -0.1 |      1 | u_core.u_gate_trellis.u_cell/GATE
    [WARNING RSZ-0062] Unable to repair all setup violations.

A root gate sits at the trunk's end and takes its clock 3 ns before the
registers that drive its enable, so its gating check has that much less
time than a register-to-register path.

The first round rerouted 1,363 nets and ended with 0 router violations and
0 antenna violations (the first reroute left 20 antenna faults, then 1, then
none) in 2,975 s. The final stage's extraction, after fill, then read::

    Clock core_clk slow: insertion 4.353 ns, earliest 3.381 ns, skew 0.972 ns over 6944 sinks
    Clock core_clk fast: insertion 1.911 ns, earliest 1.477 ns, skew 0.433 ns over 6944 sinks
    Timing slow: setup WNS -1.007 TNS -14.06, hold WNS -0.385 TNS -8.11
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.169 TNS -7.04

The repair had run on the wires from before the reroute. The worst path now
ends at a leaf clock gate's enable, through a buf_1 that drives a long
rerouted net (1.95 ns)::

    1.95    9.38 v fanout15461/X (sg13g2_buf_1)
    0.00   13.29 ^ leaf_clock_gate_169/GATE (sg13g2_slgcp_1)

A second ECO round therefore starts from the final database and its own
extraction (flow/eco2.tcl, stage 6_eco): the fill comes out, the tree is
balanced and the design repaired again, the touched nets are rerouted, and
the fill goes back.

Second round
------------

The second round (flow/eco2.tcl, stage 6_eco, 6 threads) started from the
final database with its own extraction. It balanced the tree again, put a
buf_16 in front of the eg_clk pad, added or resized 266 cells and rerouted
514 nets, with 0 router and 0 antenna violations at the end (2,880 s)::

    Clock core_clk slow: insertion 4.350 ns, earliest 3.541 ns, skew 0.809 ns over 6944 sinks
    Timing slow: setup WNS -0.743 TNS -0.78, hold WNS -0.169 TNS -0.20
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.078 TNS -0.19

signoff's timing checks on that database (``--only`` slack, electrical,
clocks, parasitics, routing, antenna and placement, ``-D stage=6_eco``)::

    fail setup/func/slow_1p08V_125C: -0.74287 ns, u_core.u_trellis.u_bm.step_valid$_DFF_PN0_/Q to u_core.u_gate_trellis.u_cell/GATE; 2 of 18960 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.16883 ns; 3 of 18818 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.078037 ns; 5 of 18818 endpoints miss
    fail output_hold/func/slow_1p08V_125C: -0.5706 ns, u_core.u_egress_tx.eg_valid$_DFF_PN0_/Q to eg_valid; 12 of 15 endpoints miss

Against the first round, the setup misses fell from 47 endpoints to 2 and
the hold misses from 159 to 5, and egress output hold went from -3.0 ns to
-0.57 ns. What remains in func is the gating check of the trellis unit's
root clock gate, whose enable comes from a register clocked 3 ns later than
the gate itself, and the last half nanosecond of egress hold, which the
buffer did not fully take up. The shift-mode misses are unchanged, since
neither round times the scan ports or rst_n in test mode.

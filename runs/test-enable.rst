Leaf clock gates on scan enable
===============================

On the final netlist of release 1.0 (commit 5de4732), ``make
test-mode-outputs NETLIST=build/indri_feq/6_final.v`` failed: no egress pin
and not ``jtag_tdo`` changed after a falling edge, but the bench's SPI read
of the ID register returned 0 in test mode, so its traffic part never ran.
The RTL and the synthesized netlist passed, and the placed netlist failed
the same way.

Cause
-----

Synthesis turns register enables into clock gates (``leaf_clock_gate_*``)
with their test enable tied low. The floorplan stage joined that pin to the
net of the clock gate wrappers, ``u_core.test_enable`` (``scan_en |
test_mode``), so that every gate opens in shift. With ``test_mode`` high
and ``scan_en`` low those gates stood open too, and 1,112 gates' registers
loaded on every cycle. A register enable is function, so a leaf gate may
open in shift only.

Fix
---

The final stage moves the leaf gates to scan enable on the routed
database. The buffer tree that repair had built on ``u_core.test_enable``
(242 nets) keeps its cells and wires: its three first buffers take
``scan_en_core`` from the pad, and the seventeen wrapper gates move to the
tree's root net, which repair then buffers for fanout. The change is in
the final stage and not in the floorplan stage because the floorplan
change would rebuild every stage; at the next rebuild from the floorplan,
the join belongs there. From the stage's log (8 threads)::

    Leaf gate test enable: 242 nets, 1112 leaf gates, 17 wrapper gates, 3 buffers at the root
    Leaf gate test enable: 3 buffers moved to scan_en_core, 17 wrapper gates to u_core.test_enable, 17 nets to route again
    6_final: 4 cells added or resized
    Final repair, round 1: 19 cells added or resized
    Final repair, round 2: 1 cells added or resized
    Final repair, round 3: 0 cells added or resized
    6_final: done in 4840 s

The first reroute left the root net's three new buffers over their
capacitance and fanout limits, and the flow's own timing, which leaves
``scan_en`` free, found hold at -0.337 ns (fast) from ``scan_en`` to the
test enable of ``leaf_clock_gate_87``. The first repair round fixed both,
and the flow's hold ended at +0.096 ns (fast), +0.213 ns (typical) and
+0.398 ns (slow). Sign-off holds ``scan_en`` constant in every mode, so
those hold cells serve only the flow's own view.

The stage ended with "misses remain" on one pin, ``link_clk_rise_head/X``
at a fanout of 12. That count takes the net's four antenna diodes as
loads; sign-off counts diodes as capacitance and not as fanout, and read 8
(at most 8) for the same pin on release 1.0. The stage's fanout count was
added with this change and does not yet leave diodes out.

Result
------

The netlist of the final stage's first repair round passes the test-mode
bench, traffic included::

    egress words 360, 4 scan patterns of 96 shift cycles
    eg_data: 1839 changes after rising edges (at least 64), 0 after falling edges, 0 away from edges
    eg_valid: 393 changes after rising edges (at least 4), 0 after falling edges, 0 away from edges
    eg_line: 955 changes after rising edges (at least 4), 0 after falling edges, 0 away from edges
    eg_frame: 206 changes after rising edges (at least 4), 0 after falling edges, 0 away from edges
    jtag_tdo: 88 changes after rising edges (at least 32), 0 after falling edges, 0 away from edges
    TEST MODE OUTPUTS PASS

The counts are above the RTL's (1,098, 200, 400, 8 and 86), because on the
netlist the bench's four scan patterns shift random data through the chains
and into the egress registers. A scratch copy of the bench without the scan
patterns gave the same counts on the RTL and on the final netlist of commit
08c8b0b (174 egress words; 1,070, 192, 384, 4 and 54 changes), so the
traffic part behaves as the RTL in test mode.

``make final-checks`` now runs the check on the final netlist. The whole
sign-off of the new database is in runs/signoff-fifth.rst.

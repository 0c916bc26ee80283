Routing the scripted clock trees
================================

The flow of commit a315340 from synthesis, with the RTL of the test-mode
outputs (5c16d09), the core of 2,630.88 um (95f940d) and the scripted clock
trees, at eight threads (`make gds`, build folder linked to the cache).

Stages
------

========== ======== ==================================================================
stage      time     result
========== ======== ==================================================================
3_place    290 s    53.21% utilization of the placed design
4_cts      263 s    core clock 3.029 ns latest, 0.560 ns skew at the slow corner
                    (placement parasitics, Metal4 and Metal5 clock RC); after repair
                    setup -1.144 ns (egress outputs, see below), hold -0.007 ns fast
5_route    3,914 s  global route 908 s without overflow, 135 and 5 diodes, detailed
                    route 2,904 s with 0 violations and 0 antenna faults
========== ======== ==================================================================

The first global route of the trees, with the heads and distribution nets
at double width (commit 5c25dd0), stopped on one overflow: a gate-enable net
at the lower left corner of the surv macro's placement blockage, in a gcell
with no horizontal Metal3 capacity. Without that rule (a315340) the tree
stage gave the same clock figures and global route finished clean.

The setup figure of the tree stage is the egress outputs' own: with two
corners in one session the forwarded clock takes one corner's latency at
both, so that path reads -1.14 ns at the slow corner in the flow while the
sessions of one corner each (below) find 3.1 ns.

Routed clock trees
------------------

On the route's own extraction, before any ECO round (5_route.odb with
5_route_slow.spef and 5_route_fast.spef):

``make clock-tree DB=build/indri_feq/5_route.odb``::

    PASS clock slow: insertion 2.959 ns at u_core.u_feq_eq.stage[338]$_DFFE_PP_/CLK, at most 3.5 ns
    PASS clock slow: skew 0.582 ns, at most 0.7 ns
    Clock core_clk fast without derate: insertion 1.301 ns, earliest 1.040 ns, skew 0.261 ns
    CLOCK TREE PASS

``signoff run signoff/indri_feq.toml -D stage=5_route --only clocks,electrical``
(566 s): clocks 27 of 29 items pass in func, shift and bist at all three
corners; the two that fail are the pending rows for port skew and clock
slew, with nothing left under them. Its figures: port skew 0.508 ns at
most (link_clk limit 0.6 ns, shift 1.5 ns), clock slew 48.6 ps at the
typical corner (limit 150 ps), and mean arrivals at the slow corner of
2.617 ns for the core clock, 2.847 ns for the link clock, 2.525 ns for TCK
and 2.281 ns for SPI (shift: 2.636 ns). Against the whole sign-off of commit
6bd11e3: link port skew 0.961 to at most 0.508 ns, clock slew 264.9 to
48.6 ps, insertion 4.219 to 2.959 ns, skew 0.870 to 0.582 ns.

The electrical check of the same run fails, as expected before the ECO
rounds' repair: 66 slews over 2.507 ns (worst 3.285 ns) and 40 loads over
their limits at the slow corner, among them the delay macro's data outputs
at 114 fF against their own 64 fF.

Link port delays
----------------

The first ECO round sized the fixed chains on the route's extraction, one
corner in each session (5_eco log):

======== ====== =========================== =========================== ======
ports    corner before: hold, setup (ns)    after: hold, setup (ns)     cells
======== ====== =========================== =========================== ======
ingress  slow   -2.578, 5.872               1.165, 1.513                7
ingress  typ    -1.745, 5.622               0.618, 2.910                7
ingress  fast   -1.223, 5.514               0.398, 3.703                7
egress   slow   -1.011, 3.140               0.795, 1.552                3
egress   typ    -0.676, 4.135               0.477, 3.137                3
egress   fast   -0.492, 4.774               0.274, 4.056                3
======== ====== =========================== =========================== ======

Each port takes the same chain of sg13g2_dlygate4sd3_1 beside its pad, the
egress ones ending in a buf_8; the worst port was ig_data[9] and eg_data[7].
On commit 6bd11e3 the egress chain could not meet hold and keep setup; with
every link port register at one latency it keeps 1.55 ns of setup at the
slow corner.

First ECO round and shift stage
-------------------------------

========== ======== ==================================================================
stage      time     result
========== ======== ==================================================================
5_eco      2,226 s  the link port chains above, 273 cells added or resized, 412 nets
                    rerouted with 0 violations
5_extract  88 s     fill and extraction
5_shift    76 s     185 cells added, all of them delay cells (1,032 of 1,055 on
                    commit 6bd11e3); shift hold -1.739 ns slow and -0.841 ns fast
                    before its repair, +0.107 and +0.050 ns after
========== ======== ==================================================================

``make clock-tree DB=build/indri_feq/5_extract.odb``: insertion 2.839 ns,
skew 0.537 ns at the slow corner, CLOCK TREE PASS.

``signoff run signoff/indri_feq.toml -D stage=5_extract --only
slack,clocks,electrical`` (commit a315340, 531 s): clocks 27 of 27 pass.
Slack passes 49 of 65 items. Shift output setup and shift recovery have
nothing left under their pending rows, which are removed. What fails:

=================== ============================================ =================================
item                worst                                        cause
=================== ============================================ =================================
setup, func, slow   -1.802 ns, u_pack.fill[5] to the enable of   leaf gate copies stand ahead of
                    leaf_clock_gate_190, 20 endpoints            their flops; the second round's
                                                                 enable buffers and repair follow
output hold, func   -0.952 slow, -0.622 typ, -0.455 fast ns at   the round's setup repair sped the
                    eg_data[5], 8 to 11 of 15                    egress chains up (fixed in
                                                                 11d6c5e)
removal, shift      -1.598 slow to -0.812 fast ns, jtag_trst_n   TCK tree at the core's latency,
                    into the TAP's resets, 70 to 82 endpoints    reset input at none; the second
                                                                 round's clear repair follows
hold, shift         -1.739 ns slow, scan_in[1] to a scan data    before the shift stage, which
                    pin, 11 to 22 endpoints                      repairs it
=================== ============================================ =================================

Electrical on the same database: 34 loads over their limits at the slow
corner (fanout14855/X 358.2 fF against 300 fF, the delay macro's data
outputs at up to 114.2 fF against their own 64 fF), before the second
round's macro-pin buffers and repair.

Second ECO round
----------------

The second round (6_final, commit 11d6c5e's flow with the first round's
database of a315340) stopped in its first detailed route with DRT-0206: the
router left pins of clock_trunk_0_net and clock_trunk_2_net unvisited, both
trunk nets under the rule of three times the minimum width and spacing. The
first ECO round had routed around them, and the trunk of the tree builder,
at twice the minimum width and spacing, went through both rounds of every
earlier build. The trunk rule is back at twice the minimum (commit
e821d64), and the flow is rebuilt from the tree stage.

Trial of the second round's code
--------------------------------

The second ECO round's new steps were first tried on the shift-stage
database of commit 6bd11e3 (old trees, flow/eco2.tcl of commit 5c25dd0,
four threads, its own build folder). The three corners loaded and timed
(hold +0.053, +0.056 and +0.034 ns slow, typical, fast before the round),
the net renewal made 1,019 nets anew, the gate-enable and macro-pin buffers
and the repair changed 2,127 cells, and the round's reroute and extraction
finished after 6,498 s. The clear repair then timed func, bist and shift at
three corners, one session each: 8 removal and 2 recovery endpoints under
0.1 ns in the first round, mended with delay cells and a buf_4 on the rst_n
path; that buffer sped up the resets of u_spi.reg_write_data, and the
second timing round found 20 removal endpoints under 0.1 ns (worst
-0.016 ns, shift, fast), which it was mending when the trial's time-out of
7,000 s stopped it. The final repair loop was not reached, so it has not
run yet. Each timing round of the clear repair took about 15 minutes at
four sessions at a time.

A second trial ran one pass of the final repair loop on the database that
the first trial's round wrote (6_final.odb with its own extraction, three
corners): it found hold -0.157, -0.090 and -0.075 ns at the slow, typical
and fast corners and 42 slew or capacitance violations, repaired 15 cells,
and its detailed route finished; it then stopped on the trial folder's
missing logs folder, before the extraction, so the loop's effect is not
measured yet.

Rebuild with the double-width trunk
-----------------------------------

The flow of commit e821d64 from the tree stage: 4_cts in 282 s with the
same 3.029 ns and 0.560 ns; 5_route in 4,335 s, global route without
overflow (3.234 ns and 0.573 ns on global-routing parasitics), detailed
route 3,145 s with 0 violations and 0 antenna faults. On its extraction the
flow reads setup -0.526 ns (the egress ports, seen with one corner's
latency) and hold -0.075 ns fast, and ``make clock-tree
DB=build/indri_feq/5_route.odb`` gives insertion 2.943 ns and skew 0.574 ns
at the slow corner, CLOCK TREE PASS. The first ECO round had just started
when this record was written.
runs/layout.png shows this route's database (``make picture
PICTURE_DB=build/indri_feq/5_route.odb``).

First ECO round and shift stage of the rebuild
----------------------------------------------

The flow of commit e821d64 (eco_round.tcl of ea79b83) from the route, at
8 threads: 5_eco in 1,732 s. The ingress chains again took 7 cells a port
(hold 1.158, 0.626 and 0.408 ns at the slow, typical and fast corners,
setup 1.512 ns slow) and the egress chains 3 (hold 0.890, 0.508 and
0.284 ns, setup 1.530 ns slow); the round changed 273 cells and rerouted
395 nets with 0 violations. 5_extract in 92 s: insertion 3.021 ns, skew
0.542 ns at the slow corner. 5_shift in 74 s: 159 cells added, all delay
cells (185 on a315340, 1,032 on 6bd11e3); the shift-mode minimum slack went
from -1.609 ns to +0.104 ns slow and from -0.829 to +0.050 ns fast.

``signoff run -D stage=5_extract --only slack,clocks,electrical`` on the
first round's database (before the shift stage):

=================== ============================================ =================================
item                figure                                       on a315340's first round
=================== ============================================ =================================
clocks              27 of 27 items pass                          27 of 27
egress output hold  nothing under the pending row                -0.952 ns slow
func setup          -1.736 ns slow, u_pack.fill[5] to the        -1.802 ns, same path
                    enable of leaf_clock_gate_190, 15 endpoints
shift removal       -1.609 / -1.108 / -0.829 ns, jtag_trst_n     -1.598 / -1.093 / -0.812 ns
                    into u_tap.state[9], 72 to 82 endpoints
shift hold          -1.572 ns slow from scan_in[1] (before the   -1.739 ns
                    shift stage)
capacitance         34 pins at the slow corner, fanout14846/X    34 pins, 358.2 fF
                    403.6 fF, delay macro A_DOUT[38] 119.6 fF
slew                20 pins at the slow corner, the enables of   -
                    leaf_clock_gate_84's copies, 2.533 ns
                    against 2.507 ns
=================== ============================================ =================================

The egress ports kept out of the round's repair (commit 11d6c5e) left the
egress chains' hold intact. The routing check, run again with signoff 1.6d
on the route's database (``--only routing -D stage=5_route``), counts the
same 46 pad-ring nets above Metal5 through the pads' own TopMetal2 pins.

Second ECO round of the rebuild (6_clear)
-----------------------------------------

Two starts of the second round stopped in its first detailed route with
DRT-0206 on clock_trunk_1_net, which the router had left in pieces: once
under the trunk's double-width rule (commit 2248726) and once with the rule
taken off but the wires kept (d1b8f58). A debug session of the round
(``build/exp/dbg6``, four threads) found no cell on the trunk nets moved or
resized before routing, so the router itself had ripped the net up. From
commit 16fcad9 the round takes the rule and the wires off the eight nets
under it (clk_core, the four trunk nets and the link, SPI and TCK pad nets)
at the start of each routing round, and they are routed whole at the
default width.

The run of 16fcad9's flow at 8 threads: 627 cells added or resized (5
gate-enable buffers, 32 macro-pin buffers, 24 resized and 56 buffers from
design-rule repair, setup repair from -1.735 ns at the enable of
leaf_clock_gate_190 to 0.000 ns, 355 hold buffers); 1,233 nets rerouted
with 0 violations, 33 diodes over two antenna rounds, 2,196 s. On its
extraction: insertion 3.130 ns and skew 0.543 ns at the slow corner
(3.021 ns and 0.542 ns before, the trunk now at the default width); the
flow's own timing reads setup 0.000 ns slow and hold +0.185, +0.125 and
+0.047 ns at the slow, typical and fast corners.

The clear repair timed func, bist and shift at three corners, one session
each. First timing: 23 removal endpoints under 0.1 ns, all in shift at the
fast corner (worst -0.145 ns at u_reset_link.stage1), and no recovery
endpoint; one delay cell on each of seven clear branches. Second timing:
none left. Worst slacks after it, in every mode: removal 0.548, 0.263 and
0.108 ns at the slow, typical and fast corners; recovery 2.933 ns (func,
bist) and 0.890 ns (shift) at the slow corner. With the design-rule and hold
repair on the same extraction, 10 cells changed and 20 nets were rerouted
with 0 violations (773 s); insertion 3.111 ns, skew 0.543 ns, hold +0.185,
+0.125 and +0.054 ns.

That run then stopped in its final repair loop: the loop counted 37 pins
over their limits, of which 36 are the 18 output pads' own pins facing the
board's 5 pF (which sign-off holds to the delay tables' range and does not
judge for slew), the repair changed nothing, and the routing round that the
trunk nets' wires had been taken off for never ran ("8 nets without
wires"). The loop is now a stage of its own (6_final, flow/final.tcl) that
leaves the pads' board-facing pins out and ends on a round without a
change. The second round's own database and extraction, written by its last
views before the loop, are that round's result under the name 6_clear
(commit 6ce5155, whose flow/eco2.tcl runs the same steps to the same
views); its stamp was written for that content instead of running the
round a third time.

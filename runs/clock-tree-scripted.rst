Scripted clock trees
====================

The tree builder's core clock tree missed the specification's insertion of
3.5 ns by 0.7 ns and its skew of 0.7 ns by 0.17 ns after routing (whole
sign-off of commit 6bd11e3, runs/signoff-third.rst), and the link, SPI and
TCK trees sat up to 2.2 ns ahead of it in shift mode. flow/cts.tcl now
builds every tree by script, level by level (the specification, Clock tree
and power grid, gives the levels and their budget). Each trial ran the
clock tree stage alone on a placed database, at four threads, side by side
with another; figures are at the slow corner without derate, on placement
parasitics with the platform's clock wire RC (2.49 ohm and 0.145 fF per um)
unless a row says otherwise.

Trials
------

=== ================================================ ========= ========= ========= ==========
run change                                           latest,   earliest, latest    skew after
                                                     no delay  no delay  after     balance
                                                     cells     cells     balance
=== ================================================ ========= ========= ========= ==========
t1  first script: trunk buffers 900 um apart, the    3.564     2.387     -         -
    last one 1,000 um short of the roots; gate
    copies per 64 sinks within 150 um (361 copies)
t2  a trunk buffer at the roots                      3.602     2.424     3.599     0.684
t3  trunk buffers 600 um apart, copies within        3.418     2.397     3.417     0.652
    100 um (632 copies)
t5  bisection cuts at the widest gap                 3.486     2.418     -         -
t7  t5 on the placed database of the new RTL         3.468     2.406     3.466     0.664
    (576 copies), design rules repaired
t8  t7 estimated with Metal4 and Metal5 layer RC     2.634     2.010     2.634     0.625
t9  t8, distribution levels take more groups where   2.794     2.009     2.793     0.559
    a group would spread wider than 500 um per
    level; balance window 0.3 ns; double-width
    heads and distribution nets; egress clock gate
    beside its pad
t10 t9 with repeaters every 350 um on heads and      3.038     2.011     3.029     0.559
    distribution nets (139 repeaters)
=== ================================================ ========= ========= ========= ==========

t1 to t5 ran on the placed database of commit 6bd11e3, t6 onwards on that
of the RTL with the test-mode outputs. t4 repeated t3 with the delay chains
of the test clocks timed cell by cell, and t6 stopped for a missing
parasitics update before the design-rule repair. A review of t4 before the
tree entered the flow gave the cases CR-6 to CR-12 of doc/design_review.rst;
t8 to t10 answer them. t10 ran the flow's script of commit 5c25dd0. Its
global route in the flow stopped on one overflow, a gate-enable net at a
corner of the surv macro's blockage, with the heads and distribution nets at
double width. The flow then dropped that rule (the estimate above already
takes minimum width); its tree stage gave the same insertion and skew
(3.029 and 0.560 ns), and its global route no overflow.

Wire estimate
-------------

The platform's clock wire RC (2.49 ohm and 0.145 fF per um) is about five
times what the routed Metal4 and Metal5 give for long wires: the trunk nets
of commit 6bd11e3, 550 um at double width, extracted at 0.75 ohm and
0.09 fF per um. On the final database of that commit the platform's RC gave
5.332 ns of insertion at the slow corner, the layer RC of Metal4 and Metal5
4.405 ns, and the extraction 4.430 ns. From t8 on the tree stage estimates
clock wires with the layer RC; t1 to t7 used the platform's. t7 re-timed
with the layer RC read 2.743 ns latest and 2.245 ns earliest.

Levels
------

The latest sink of t1, a feq_eq register, platform RC::

    u_pad_clk                   pad             0.272
    clock_trunk_0, _1           buf_16          0.563, 0.995
    u_gate_feq                  slgcp_1         1.603
    root head                   buf_16          1.799
    distribution, two levels    buf_16          2.122, 2.791
    leaf gate copy              slgcp_1         3.292
    leaf head                   buf_16          3.447
    leaf buffer                 buf_8           3.563

The second trunk buffer drove 1,000 um of wire into the six roots, and the
root gate took 0.61 ns on the slow edge that it got. With a buffer at the
roots (t2) the gate takes 0.22 ns. The lower distribution level drove eight
gate copies up to 700 um apart; smaller groups of sinks (t3) give more,
closer copies, and the latest sink came 0.18 ns earlier.

The latest sink of t10, a feq_eq register, after balance, layer RC::

    level                 cells                          arrival   stage
    pad                   u_pad_clk                      0.272     0.272
    trunk                 four buf_16, 600 um apart      1.056     0.784
    root gate             u_gate_feq                     1.269     0.213
    root head             buf_16                         1.500     0.231
    distribution          two buf_16 levels, four        2.525     1.025
                          repeaters between them
    leaf gate             copy of leaf_clock_gate_128    2.740     0.215
    leaf head, leaf       buf_16, buf_8                  3.029     0.289

Against the budget the trunk is on its 0.8 ns; the distribution takes
1.03 ns for 0.6 ns because of the repeaters, which the typical corner's
slew limit needs (t9 without them: 64 clock pins over 150 ps on the
estimate, the unit heads at up to 0.60 ns; t10: 14, all on the nets from
the four clock pads to their first buffers, whose routed extraction in
commit 6bd11e3 stayed within the limit). The latest sink sits at 3.03 ns
against 3.5 ns before routing.

Test clocks
-----------

In t10 the delay chains brought each test branch's mean latency to within a
delay cell of the core clock's mean (2.558 ns before the core's balance) at
the slow corner:

============= ======= =========== ============ ================= ===============
branch        sinks   mean before cells added  slow after stage  fast after stage
============= ======= =========== ============ ================= ===============
link rise     893     2.024       1            2.82 to 3.27      1.25 to 1.47
link fall     21      3.045       0            (with link rise)  (with link rise)
spi rise      91      1.714       1            2.31 to 2.54      1.04 to 1.13
tck rise      234     2.447       0            2.19 to 2.67      0.99 to 1.22
tck fall      2       2.124       1            (with tck rise)   (with tck rise)
core          6,944   -           -            2.47 to 3.03      1.14 to 1.39
============= ======= =========== ============ ================= ===============

The 68 link port registers span 2.819 to 3.199 ns at the slow corner
(0.38 ns, limit 0.6) and 1.248 to 1.470 ns at the fast one; the old tree
gave 0.961 ns. Every clock's mean lies within 0.34 ns of the core's at the
slow corner and 0.10 ns at the fast one, where the shift-mode port skew
allows 1.5 ns. After the stage's own repair t10 reads setup -0.049 ns at
the slow corner and hold -0.007 ns at the fast one.

Clock tree buffers
==================

The clock tree of commit ead0478 missed the specification's insertion of
3.5 ns by 0.75 ns. We traced the latest core-clock sink at the slow corner
(placement parasitics) back to the pad, with the arrival at each output::

    u_pad_clk                  sg13g2_IOPadIn   0.272
    clock_trunk_0 .. _4        sg13g2_buf_16    0.552 .. 1.376
    u_core.u_gate_feq.u_cell   sg13g2_slgcp_1   1.550
    u_gate_feq driver          sg13g2_buf_8     1.693
    clkbuf_0_u_core.clk_feq    sg13g2_buf_4     1.868
    ... four buf_16 levels                      2.848
    leaf_clock_gate_128        sg13g2_slgcp_1   3.039
    clkbuf_0__42027_           sg13g2_buf_4     3.221
    ... three buf_16 levels                     3.767
    clkbuf_4_6__f__42027_      sg13g2_buf_4     4.103
    clkbuf_leaf_89__42027_     sg13g2_buf_16    4.425

The trunk takes 1.1 ns, the unit's tree down to the leaf gate 1.35 ns and
the leaf gate's own tree 1.39 ns. A buf_4 that drives eight buffers took
0.34 ns, twice a buf_16 stage. Two trial trees were built on the same
placement (4 and 6 threads, stopped after the balance rounds):

========================================= ========= ======== =========== ========
tree                                      insertion skew     hold before repair
                                          slow, ns  slow, ns setup WNS   WNS fast
========================================= ========= ======== =========== ========
buf_4, buf_8, buf_16, 150 um (ead0478)    4.254     0.639    -1.001      -2.322
the same, 400 um between buffers          4.381     0.673    -1.424      -2.241
buf_8 and buf_16 only, 150 um             3.983     0.574    -1.022      -2.408
the same, leaf gates copied per 150 um    3.917     0.696    -2.233      -2.378
========================================= ========= ======== =========== ========

A longer distance between buffers gained nothing, since the buffers stand
where the branches split rather than along long wires. Without buf_4 the
insertion fell by 0.27 ns and the skew by 0.07 ns, so the flow now builds
the tree from buf_8 and buf_16 alone. The insertion still misses 3.5 ns by
about 0.5 ns.

What remains is the leaf gates' trees: a leaf gate enables a whole pipeline
stage, whose flops lie up to 500 um apart, so it needs four levels of its
own. The third trial split every leaf gate with 16 flops or more into
copies, one for each group of flops within 150 um (396 copies). It gained
only 0.07 ns, since the unit trees then had more sinks to reach and grew a
level, while skew rose to 0.696 ns and setup before repair fell to
-2.23 ns, so the copies were not kept. After the flow's own repair and
legalization the adopted tree reads 4.166 ns and 0.738 ns at the slow
corner (4_cts stage log); legalization moves the tree's buffers, which are
not fixed in place.

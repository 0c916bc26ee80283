Clock power: where idle power goes, review, first trials
========================================================

Idle standard-cell power is 4.360 mW on the final database of release 1.3
(``make power-breakdown``), three quarters of it clock distribution that
runs whatever the enables. Before changing the trees we measured where each
milliwatt goes, had the plan reviewed, and ran two trials at the clock tree
stage.

Where the power goes
--------------------

Release 1.3's final netlist, extraction and DEF, at the typical corner with
the idle and workload runs' activity, set up as ``make power-breakdown``
does. Per clock cell, ``sta::instance_power`` and the pin and wire
capacitance of its output net, walking every clock net from the four clock
pads (OpenSTA scripts outside the repository; the group sums equal those of
``make power-breakdown``). Capacitances are those of the extraction.

=============================== ===================== ========= ========= ======= =======
group                           cells                 internal  switching wire    pins
                                                      uW        uW        fF      fF
=============================== ===================== ========= ========= ======= =======
link tree (``link_clk_*``)      122 buf_16, 34 buf_8  1009      451       2239    4026
core above the root gates       51 buf_16, 12 buf_8   853       402       1033    1680
(``clock_ungated*``)
repeaters, link                 30 buf_16             218       106       954     522
repeaters, ungated core         9 buf_16              135       77        325     192
repeaters, gated core           56 buf_16             0 (568    0 (297    1790    1154
                                                      at full   at full
                                                      load)     load)
trunk                           4 buf_16              60        46        233     75
delay cells, ungated core       11 dlygate4sd1_1      28        27        20      163
and link                        and 6                 8         9         14      104
=============================== ===================== ========= ========= ======= =======

The link tree's 1.463 mW at 50 MHz is about 20 pF switched each cycle, but
only 6.27 pF is load: 2.24 pF of wire, 2.28 pF of its own buffers' inputs,
1.46 pF of the CLK pins of 290 leaf-gate copies and 0.28 pF of flop,
inverter and latch clock pins. The rest, about 14 pF, is the internal
power of the buffers themselves (72 fJ an edge for a buf_16, 37 fJ for a
buf_8). 64 of its buf_16 are fanout-1 feed and head pairs in front of
groups of plain sinks (532 uW), driving neighbours under 50 um away at
about 22 ps. The ingress FIFO's 35 leaf gates became 290 copies, 2.8 flops
each.

The link tree crosses the die. Its buffers lie from x = 360 to 2,645 um;
823 ingress FIFO and 39 ingress flops sit at x = 692 to 1,014 um near the
west ingress pads, and 48 egress flops and the ``eg_clk`` forward gate near
the east egress pads. The rise branch runs from the pad buffer through
three repeaters and a delay cell to its head at (872, 1591) um, and seven
repeaters on to the forward gate (5.16 mm of wire); the fall branch takes
five repeaters to its head and three more east (4.24 mm). Nets whose sinks
are all in the east draw 502 uW for 49 sinks.

The core distribution above the root gates has a root head, up to three
repeaters, 7 buf_16 at its first level (fanout 3.4) and 24 at its second
(fanout 6.2, 128 to 237 um a net), feeding 141 leaf-gate copies of 26
gates (92 of them the egress FIFO's) and 9 plain-sink groups. Two thirds of
its power is buffer internal power; of its switching, 38% is wire, 30% its
own buffers' inputs, 26% gate CLK pins and 6% flops.

Resizing each tree buffer but the trunk and repeaters in memory to the
smallest of buf_4, buf_8 and buf_16 that keeps every pin it drives under
100 ps at the typical corner, with no reroute, took the idle figure from
4.36 to about 2.86 mW; the latest core sink did not move and link latency
grew by 0.04 to 0.13 ns. Ten clock pins inside the trees already read over
150 ps on the final extraction in that setup (seven TCK repeater inputs at
151 to 203 ps and three distribution inputs of ``u_gate_trellis`` at 161
to 168 ps); sign-off's clock slew, which is judged at sinks, read 50.6 ps.

Review
------

The plan of the change (each level takes the smallest cell that keeps its
slew budget, fewer repeaters, small feed buffers, fewer leaf-gate copies,
the existing balance, no RTL change) went to a reviewer with the
requirements and the specification before the trials. The fifteen cases
are in doc/design_review.rst (CP-1 to CP-15). The first is that any delay
added below a clock gate comes off that gate's enable setup, which already
binds the worst func path.

Trials
------

A copy of flow/cts.tcl with one cell setting per level
(runs/clock-power-levels.diff) ran on the placed database of release
1.3.1's build, four threads. tests/clock_tree/trial_power.tcl measures the
power of the cells on ungated clock nets at the typical corner with every
clock running at its SDC rate (the SPI and TCK trees, stopped at idle, are
left out of the sum) and the worst clock-pin slew on the placement
estimate; tests/clock_tree/trial_gates.tcl the setup at every clock gate's
enable at the slow corner. Trial t1 ran before the review came back.

=========================== ================ ========== ========== =========== ========= =========== ===========
trial                       cells            running at link tree  core above  repeaters delay cells worst leaf
                                             idle, mW   mW         gates, mW   mW        mW          enable, ns
=========================== ================ ========== ========== =========== ========= =========== ===========
release 1.3.1 build         as the flow      4.199      1.361      1.193       0.585     0.135 (35)  +0.080
t1: every level one size    heads, root and  3.171      0.748      0.687       0.564     0.277 (89)  +0.058
down                        edge heads and
                            distribution
                            buf_8, leaves
                            and feeds buf_4
t2: only above the leaf     distribution,    3.156      0.949      0.825       0.364     0.101 (36)  +0.053
gates                       root and edge
                            heads and
                            repeaters buf_8,
                            feeds buf_4
=========================== ================ ========== ========== =========== ========= =========== ===========

=========================== ============ ========== =============== =============== ============
trial                       insertion    skew, slow worst sink slew second leaf     leaf enables
                            slow, ns     ns         typical, ps     enable, ns      under 0.2 ns
=========================== ============ ========== =============== =============== ============
release 1.3.1 build         2.872        0.556      59.9            +0.341          1
t1                          2.962        0.577      94.6            +0.245          1
t2                          2.994        0.553      85.1            +0.224          1
=========================== ============ ========== =============== =============== ============

Both trials take 1.03 and 1.04 mW off the clock cells that run at idle, on
this measure, and keep every sink under 100 ps on the estimate. Shrinking
the leaves (t1) doubled the delay cells that the balance adds and cost the
leaf enables 0.02 to 0.1 ns, as CP-1 says. t2 leaves the levels below the
gates alone and still cost the enables 0.03 to 0.12 ns, since the launching
flops and the gates sit in different branches whose latencies moved apart.
The worst enable path stays positive at this stage, where setup as a whole
reads -1.4 ns before routing's repair, so its margin after routing is
open. Neither trial went through routing, and the idle run's own figure
(``make power-figures``) was not measured on either. The target needs
1.09 mW off that figure.

Second round: fewer leaf-gate copies
------------------------------------

The cell settings became part of flow/cts.tcl (``CTS_HEAD_CELL`` and the
like, one for each level), so that the second round ran the flow's own
script with environment settings only. Each trial started from the placed
database of release 1.3.1's build on four threads, and was measured with
the same two scripts. The same measure on that build's own clock tree
stage gives the first row. Besides the cell sizes, the trials tried
``CTS_GROUP_SPAN``: a leaf gate is copied for each group of its sinks within
that span, and the ingress FIFO's 35 gates each enable a word whose flops
lie across about 320 um.

=========== ============================= ====== ========== ======= ======= ======= ========= ======= ======= ====== ====== ======== ========
trial       settings                      gate   running at link    core    leaf    repeaters delay   sink    insert skew   worst    worst
                                          copies idle, mW   tree    above   gates   mW        cells   slew,   slow,  slow,  leaf     root
                                                            mW      gates   mW                (cells) ps      ns     ns     enable   enable
                                                                    mW
=========== ============================= ====== ========== ======= ======= ======= ========= ======= ======= ====== ====== ======== ========
release     as the flow of 78be77c        598    4.199      1.361   1.193   0.768   0.585     35      59.9    2.872  0.556  +0.080   +0.429
1.3.1
t3          t2 and heads buf_8            598    2.992      0.815   0.740   0.744   0.364     62      85.6    2.951  0.574  +0.143   -0.147
t4          t3, span 150 um               318    2.355      0.622   0.596   0.526   0.415     20      108.2   3.112  0.565  +0.334   -0.253
t5          t3, span 200 um               172    1.791      0.454   0.468   0.266   0.428     9       90.3    3.076  0.584  +0.182   -0.016
t6          t5 with distribution and      172    2.096      0.556   0.615   0.267   0.441     19      73.4    3.012  0.572  +0.186   -0.017
            root heads buf_16
t7          t5 with root heads buf_16     172    1.806      0.454   0.474   0.266   0.419     12      90.3    3.045  0.582  +0.076   -0.013
t8          span 200 um, heads buf_8,     172    2.372      0.568   0.617   0.267   0.667     32      73.4    2.932  0.562  +0.245   +0.561
            feeds buf_4, the rest as
            before
=========== ============================= ====== ========== ======= ======= ======= ========= ======= ======= ====== ====== ======== ========

The delay cells column counts those on ungated nets. The worst root enable
is setup at the GATE pin of the units' root clock gates (``u_gate_snr`` in
every row but t8, whose worst is ``u_coef3``'s gate at +0.561 ns).

The span does most of the work. At 200 um the ingress FIFO's gates take
172 copies instead of 598, so the link tree drives 426 fewer gate clock
pins, and every unit's distribution has fewer loads and fewer buffers. Each
copy then drives up to 64 flops through its head and eight leaves, and the
sinks still stay under 110 ps on the estimate.

Smaller distribution buffers, root heads, edge heads and repeaters save
another 0.3 to 0.6 mW (t5 against t8), but every trial with them put the
root gates' enables below zero, down to -0.253 ns: the flops that launch a
root gate's enable sit below the distribution, which those cells slow,
while the root gate's own clock comes from the trunk, which they do not
touch. Routing's repair would have to take that back in the enable logic
of ``u_gate_snr``. t8 keeps those levels at buf_16 and makes only the
levels below the distribution smaller (the heads of gate copies and plain
groups to buf_8, the fanout-1 feeds to buf_4), with a span of 200 um. Its
root enables rise to +0.561 ns and its worst leaf enable to +0.245 ns,
since the flops and their gates now hang on fewer, closer branches. It
takes 1.83 mW off the measure, against 1.09 mW that the target needs off
the idle figure, and its insertion and skew are those of release 1.3.1
within 0.06 ns.

t8's settings are the flow's defaults from commit cdd75e4 on, and the
flow's own clock tree stage on eight threads gave the same insertion and
skew (2.932 ns, 0.562 ns at slow, 172 copies) as the trial on four.

t8 went through the whole flow as release 1.4 (runs/release-1.4.rst). On
the idle run's own figure (``make power-figures``) it draws 2.748 mW of
standard-cell power for release 1.3.1's 4.269 mW, 1.52 mW less where the
trial measure had 1.83 mW.

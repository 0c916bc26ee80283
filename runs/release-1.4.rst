Release 1.4: clock power recovery
=================================

Release 1.4 builds the clock trees of release 1.3.1 with smaller cells
below the distribution and fewer leaf-gate copies, as trial t8 chose them
(runs/clock-power-trials.rst): a leaf gate is copied for each group of its
sinks within 200 um instead of 100 um, the heads beside gate copies and
plain groups are buf_8 instead of buf_16, and the fanout-1 feeds in front
of plain groups are buf_4. The trunk, the root heads, the distribution and
the repeaters keep buf_16, since smaller cells there put the root gates'
enables below zero in the trials. The RTL and constraints are those of
release 1.3.1, and so is every stage but the clock tree stage and the
antenna stage, whose SRAM branch now traces a gate inside a macro to its
pin through the macro's own layout (commit 6aefb01). The netlist and DEF
up to placement are the same (runs/stage-digests.txt).

Build
-----

A clean checkout of commit b0d47e1 beside the locked files was built from
an empty build folder with ``make all`` (8 threads a stage, 2 h 17 min with
the views, while the release 1.3.1 rebuild below ran beside it), and then
``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``. The flow,
tests and constraints of that commit are those of the release commit; the
commits after it add records, documents and the measurement scripts
``tests/clock_tree/level_delays.tcl`` and ``release_cases.tcl``
(``make clock-cases``). The stages' own lines::

    Clock distribution: 2 levels, 172 gate copies                 (4_cts; 598 in release 1.3.1)
    Clock core_clk slow: insertion 2.932 ns, skew 0.562 ns         (4_cts)
    Clock core_clk slow: insertion 3.079 ns, skew 0.669 ns         (5_route)
    Clock core_clk slow: insertion 3.079 ns, skew 0.568 ns         (5_eco, after its balance)
    5_eco: 516 cells added or resized
    Shift stage: 308 cells added, 308 of them delay cells
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.182 TNS 0.00   (6_clear)
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.053 TNS 0.00
    Final repair: no miss left                                     (6_repair, after 2 rounds)
    Antenna stage: antenna_strict_1 on net14246 at u_core.u_surv.macro.u_macro/A_ADDR[5] (ratio 218.5, 173.5 at the pin)
    Antenna stage: 1 diodes, 0 gates left
    6_final route: 1 nets, 0 violations

The route added 0.15 ns of insertion and 0.11 ns of skew to the tree
stage's estimate. On the latest sink's path (``u_gate_feq``,
``tests/clock_tree/level_delays.tcl``) the distribution took 0.16 ns more
(0.99 to 1.15 ns) and the trunk 0.06 ns less. The first ECO round's
balance took the skew back to 0.568 ns. The ECO rounds' balance also added
most of the clock delay cells: 185 behind the clk pad and 160 behind ig_clk on the final database,
against 165 and 16 in release 1.3.1.

The antenna stage traced the two ``u_surv`` gate polygons that the strict
deck found on the repair stage's GDS to ``A_ADDR[5]`` through the macro's
own layout, and one diode cleared both.

Release 1.3.1 rebuilt
---------------------

Commit 78be77c was built again from an empty build folder beside the
release 1.4 build (``make gds``, 2 h 27 min), for the figures below and to
show that release 1.3.1 still builds. ``make digests`` on that build
against release 1.3.1's list::

    DIGESTS MATCH runs/stage-digests.txt

runs/stage-digests.txt now holds release 1.4's list, from its one build;
tests/cases/stage_digests_other.txt is that list with release 1.3.1's
4_cts line, on which ``make digests-bad`` must fail. Release 1.4 was built
once, so its own repeat is not shown.

Before and after
----------------

Power at the typical corner on each final database with its extraction
(``make power-figures``, ``make power-breakdown``, ``BREAKDOWN_RUN=workload``
for full load). Timing and clock figures from the whole sign-off of each
release and the own checks in ``make signoff``; release 1.3.1's hold at
each mode and corner comes from ``signoff run --only slack,clocks`` on its
rebuilt final database, which has the digests of the one it signed off.

================================== ================ ================
figure                             release 1.3.1    release 1.4
================================== ================ ================
idle, standard cells               4.269 mW         2.748 mW
idle, total                        7.875 mW         6.354 mW
two lines, standard cells          12.713 mW        9.765 mW
full load, standard cells          37.458 mW        30.302 mW
full load, total                   72.019 mW        64.867 mW
peak, standard cells               52.430 mW        42.812 mW
insertion, slow (clock tree check) 2.833 ns         2.925 ns
skew, slow (clock tree check)      0.525 ns         0.544 ns
clock slew, typical (sign-off)     48.0 ps          85.7 ps
link_clk port skew, slow           0.219 ns         0.293 ns
shift port skew, slow              0.645 ns         0.494 ns
setup WNS, func, bist, shift        0.000 ns (all)   0.000 ns (all)
hold WNS fast, func and bist       +0.052 ns        +0.053 ns
hold WNS fast, shift               +0.052 ns        +0.041 ns
hold WNS slow, func and shift      +0.223, +0.218   +0.182, +0.182
removal, worst (shift, fast)       +0.059 ns        +0.124 ns
recovery, worst                    +0.680 ns        +1.276 ns
egress output hold (fast)          +0.172 ns        +0.207 ns
IR drop at full load, VDD          0.527%           0.460%
sign-off power at full load        76.60 mW         69.45 mW
standard cells, final database     61,404           59,503
synthesized cells (size check)     51,301           51,301
gate copies                        598              172
flow, empty build folder           2 h 25 min       2 h 17 min
================================== ================ ================

The final cell counts leave out filler, decap and tap cells. Both flow
times ran beside another build of the same size.

Standard-cell power by group, by the names that the clock scripts give
their cells:

============================== ============= ============= ============= =============
group                          idle 1.3.1    idle 1.4      full 1.3.1    full 1.4
                               mW (cells)    mW (cells)    mW            mW
============================== ============= ============= ============= =============
link clock tree                1.382 (148)   0.558 (80)    1.382         0.558
distribution above the root    1.198 (59)    0.606 (41)    1.198         0.606
gates (``clock_ungated_*``)
clock repeaters                0.472 (124)   0.576 (134)   1.219         1.426
clock trunk                    0.108 (4)     0.104 (4)     0.108         0.104
clock delay cells              0.150 (181)   0.255 (345)   0.507         0.574
root gates and the             0.008 (584)   0.008 (426)   7.355         4.317
distribution below them
leaf gates and their trees     0.452 (3753)  0.144 (2106)  7.168         4.328
SPI and TCK trees              0.000         0.000         0.007         0.004
units' logic, repair cells     0.499         0.497         18.514        18.385
all standard cells             4.269         2.748         37.458        30.302
============================== ============= ============= ============= =============

The link tree and the distribution above the root gates halved: the
ingress FIFO's gates take 172 copies instead of 598, so the link tree
drives 426 fewer gate clock pins and needs 68 fewer buffers, and every
unit's distribution has fewer loads. At full load the gated trees save
another 5.9 mW for the same reason. The repeaters and delay cells grew
(+0.21 mW at idle), since the ECO rounds' balance delays the link
tree's earlier west branches to meet its east branch. The units' logic is
unchanged.

Review cases
------------

Every case of the clock power review has its covering run in
doc/design_review.rst (CP-1 to CP-15). Those that occurred:

* The route took the skew from 0.562 to 0.669 ns before the first ECO
  round balanced it again (CP-8).
* After routing the link_clk port skew read 0.490 ns at slow against a
  limit of 0.6 ns (release 1.3.1: 0.224 ns; ``signoff run --only clocks
  -D stage=5_route`` on both builds). The egress registers arrived at the
  end of the east branch as before (3.06 and 3.08 ns), while the mean of
  the port registers fell from 2.86 to 2.57 ns, because the west branches
  lost most of their load. The ECO rounds' balance took it to 0.293 ns on
  the final database (release 1.3.1: 0.219 ns) (CP-2).
* Sink slew rose from 48.0 to 85.7 ps at typical; inside the tree the clock pin
  of ``u_delay``'s macro clock gate reads 157.7 ps at typical and the
  distribution inputs of ``u_gate_trellis`` up to 263 ps (CP-6). The
  sign-off clocks check holds register clock pins only.
* The shift stage added 308 delay cells for 178 (CP-9), and the ECO
  balance 164 more clock delay cells (CP-10).

Sign-off
--------

The whole sign-off of that database (signoff 1.6d, ``--record``, 92 min
for sign-off and own checks on 12 jobs)::

    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           drop/VDD 0.46 % (at most 1.6), 5.52 mV at clock_trunk_3
                       drop/VSS 0.35325 % (at most 1.6), 4.24 mV at u_core.u_gate_trellis.u_cell_dist_1
    PASS  lvs          26 of 26 items passed, 2967 s
    PASS  drc          3 of 3 items passed, 5563 s
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing item is the pads' TopMetal2 pins on the same 46 pad-ring nets,
its 'tool:' row in signoff/pending. runs/signoff.csv holds the recorded
figures. Own checks on the final netlist::

    UTILIZATION PASS: 53.21% is within 1 points of 53%
    ROUTING LAYERS PASS: 2654457 shapes of 59745 routed nets on Metal5 and below
    PASS clock slow: insertion 2.925 ns, skew 0.544 ns (3.071 and 0.809 ns with both SDC derates)
    GATING SHARE PASS (97.4% >= 90%)
    CLOCK TREE PASS, TEST MODE OUTPUTS PASS, SCAN SHIFT PASS, BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS: idle cells 9.1%, two-line cells 32.2%, SRAMs 25.0%
    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

The job's targets are met: idle standard-cell power 2.748 mW (at most
3.27 mW), full-load cell power 30.302 mW (at most 37.43 mW), insertion
and skew within 3.5 and 0.7 ns, port skew and clock slew within the
clocks check's limits at every corner, and no slack, electrical or clocks
item failing. ``make views-check`` passed on the views of this database.

What was not done
-----------------

* Release 1.4 was built once; its digests were not repeated by a second
  empty-cache build.
* Only trial t8 went through routing; the other trials' order was not
  checked against the idle run (CP-5).
* The macro clock gate of ``u_delay`` takes 157.7 ps at its clock pin at
  the typical corner; no check of the project or of sign-off judges a
  clock gate's clock pin, and the gate's setup and hold met.

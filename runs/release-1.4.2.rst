Release 1.4.2
=============

Release 1.4.2 mends one defect of release 1.4.1 in the RTL and lays the
design out once more from the flow's first stage.

Defect and test
---------------

Release 1.4.1 kept a host coefficient write from being lost behind a tone
or swap completion step of the same line and tone by holding that step at
the head until the write had reached the macro, for up to eleven frames.
A held tone also stops the head from taking ingress words while the link
goes on delivering one every 2.06 core cycles. The 32-word ingress FIFO
absorbs one such hold, but the head's 3% margin over the link wins back
only about five words in the two SPI frames that the next write takes, so
holds that meet the traffic one after another fill the FIFO, and a word
that arrives at a full FIFO is lost with no count and no error bit.

``test=host_load +seed=1`` (new, tests/gen_cases.py ``host_load``):
CONTROL 0x440 (LMS off), all eight lines enabled, each shadow table filled
with one entry (b from 2 to 15, g 512) and swapped in with a 1,024-tone
burst; then two symbol periods of full load, the eight lines' 1,024-tone
bursts back to back at the link rate, with a host coefficient write in
every second SPI frame, 96 in all. Each write stores the word that every
coefficient already holds, so the symbols are the same in either order.
In the first period each write's 40th spi_sclk edge comes 3 core cycles
after the ig_clk edge that launches its tone's word, plus 14 cycles for
each earlier write (at most 60), which follows the lag that the holds of
release 1.4.1 leave at the head; in the second period each comes 0 to 20
cycles ahead of its tone's word, so that a head that never waits meets the
tone within the write's eleven frames.

On release 1.4.1 (commit 8f9b20d, the same bench and case files,
``signoff run --only lock,design,bench``: 17 of 18 items)::

    fail run/test=host_load,seed=1: BENCH FAIL egress word 4576: got line 0 frame 0 data 845c, expected line 0 frame 0 data dadc at 582389.0 ns (op 94)

A probe bound into ``table_ctrl`` and ``ingress_fifo`` of that build (a
scratch Verilator build of the bench with two bind modules; not in the
tree) gave::

    PROBE write 1 held its tone 11 decisions
    PROBE write 2 held its tone 11 decisions
    PROBE write 3 held its tone 11 decisions
    PROBE ingress word dropped at a full FIFO, 577831.0 ns, 1 so far
    ...                                                    4 so far
    PROBE write 4 held its tone 11 decisions
    PROBE ingress word dropped at a full FIFO, 581231.0 ns, 5 so far
    ...                                                    11 so far

The mend (commit 46da98f): ``feq_eq`` keeps the line, tone and word of the
host coefficient write in flight with a count of eleven frames, and a tone
or completion step of that line and tone that leaves the head within them
captures the written word in place of the macro's old word, as it would
have read after the write-back. One host command is in flight at a time,
so one register serves. ``table_ctrl`` holds nothing for a host write any
more, so a write costs the ingress only its own slot. On the mended RTL
the bench passes 18 of 18 items in 14 s, and the same probe, bound into
``feq_eq`` and ``ingress_fifo``, reads::

    host_load:  ingress drops 0, coefficient writes 96, reads that took the forwarded word 41
    host_order: ingress drops 0, coefficient writes 128, reads that took the forwarded word 28
    workload:   ingress drops 0, coefficient writes 2, reads that took the forwarded word 0

``test=host_order``, whose writes store values that differ from the old
word and its LMS update, still passes, so a write racing a tone or a
completion is kept with forwarding in place of the hold.

``make function`` on the mended RTL: bench 18 of 18, coverage 98.607% of
lines and 96.462% of branches (98.603% and 96.454% in release 1.4.1),
mutants 26 of 30 over all modules with one more proved equivalent, and 17
of 20 in control logic. The draw lost release 1.4.1's caught mutant of the
guard counter, which is gone, and the mutant ``u_pack.credit[0]`` stuck at
1, which signoff proved equivalent on release 1.4.1, is reported as a
survivor this time; runs/mutants-second.rst explains why it is
equivalent. The other survivors are the six that that record explains. No
mutant was drawn in the forwarding logic. ``make four-state``,
``make test-mode-outputs`` and ``make func-equivalence`` pass.

Four hand mutants of the forwarding logic and one more were run through
the bench in a scratch copy of commit 0be5e31 (tests not in the tree):
forwarding never, a count of 10 frames, forwarding tones only and a
compare without the tone index fail ``test=host_order`` (the last also
``test=host``); a compare without the line passed every run, and
``test=host_load`` gained, at commit df92e8b, four writes with LMS on to
one line's tone while another line's burst passes that tone index, each
followed by a read of both coefficients. That mutant now fails
``test=host_load`` at egress word 12482, and release 1.4.1 still fails it
at egress word 4576.

Layout
------

The RTL change reaches the synthesis stage's input, so ``make gds views``
(8 threads a stage) redid every stage from 1_synth, in the build folder
that held release 1.4.1, on the RTL of commit 46da98f; no flow script,
constraint or other stage input changed. It took 3 h 31 min beside the
bench, mutant and probe runs above (2 h 29 min for release 1.4.1 alone).
The stages' own lines::

    Scan chain 0: 4122 flops, scan chain 1: 4122 flops            (3_place; 4107 and 4106 in release 1.4.1)
    Clock distribution: 2 levels, 196 gate copies                  (4_cts; 167)
    Clock core_clk slow: insertion 2.920 ns, skew 0.570 ns         (4_cts)
    Clock core_clk slow: insertion 2.946 ns, skew 0.530 ns         (5_route)
    Shift stage: 205 cells added, 204 of them delay cells          (5_shift; 300)
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.288 TNS 0.00   (6_clear)
    6_shift: 10 cells added or resized
    Final repair, round 4: 203 cells added or resized              (6_repair)
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.287 TNS 0.00   (6_repair, last judgement)
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.015 TNS 0.00
    Final misses: u_core.u_delay.macro.u_macro/A_DOUT[3] (capacitance, 0.07 pF against 0.06)
    Final repair: misses remain
    Antenna stage: antenna_strict_1 on net10542 at u_core.u_snr0.macro.u_macro/A_BIST_ADDR[0] (ratio 207.5, 174.3 at the pin)
    Antenna stage: 1 diodes, 0 gates left
    6_final route: 1 nets, 0 violations

The repair stage used all four rounds (release 1.4.1 ended after three
with no miss) and ends on its own extraction with one capacitance miss of
under 0.01 pF on an SRAM data output and three drivers over the fanout
limit of 8 (``fanout14789``, ``wire15816``, ``leaf_clock_gate_239_3_leaf_1``;
release 1.4.1's last judgement also listed three). Those are the flow's
own readings; the sign-off's electrical check judges them.

Sign-off
--------

The whole sign-off of that database (flow of commit 46da98f; signoff
1.6d, ``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``,
started on the working tree of commit df92e8b when the flow ended, 1 h
45 min beside the other runs) ends::

    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed, 3045 s
    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_delay.macro.u_macro/A_DOUT[3] 65.21 fF (at most 64)
            (the same pin in shift and bist)
    OPEN  routing      5 of 6 items passed
            fail top_layer: 46 nets above Metal5: clk on TopMetal2 at 588.000 105.000 um, ...
    PASS  drc          3 of 3 items passed, 6255 s
    SIGNOFF FAIL indri_feq (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and every other check that had ended passed (lock, design, size, structure,
placement, crossings, antenna, coverage, parasitics, equiv, corners, grid,
exceptions, constrained, sdc, macros, rtl). Its figures: setup WNS 0.000
ns in every mode and corner, hold +0.032 ns (shift and func, fast),
link_clk port skew 0.497 ns, clock slew 97.9 ps, IR drop 0.465% (5.58 mV)
at 70.23 mW, 51,635 synthesized and 40,744 logic cells. ``--record``
renewed runs/signoff.csv from this failing run; that change was not kept,
so the file still holds release 1.4.1's figures. The routing
item is the pads' TopMetal2 pins on the same 46 pad-ring nets, its 'tool:'
row in signoff/pending, tried again here. The own checks on that final
netlist all passed::

    Chain 0: 4122 flops, 5 lockup latches, 4121 shift cycles, not inverting
    Chain 1: 4122 flops, 0 lockup latches, 4122 shift cycles, not inverting
    SCAN SHIFT PASS (each of the 24 clock orders)
    UTILIZATION PASS: 53.38% is within 1 points of 53%
    ROUTING LAYERS PASS: 2701011 shapes of 60355 routed nets on Metal5 and below
    PASS clock slow: insertion 2.871 ns, skew 0.510 ns
    GATING SHARE PASS (97.5% >= 90%)
    CLOCK TREE PASS, TEST MODE OUTPUTS PASS, BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS: idle cells 9.2%, two-line cells 32.3%, SRAMs 25.0%
    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

Electrical ECO
--------------

The pin over its limit is the one that the repair stage's last judgement
named: its four rounds were spent, and the last route left the net 1.2 fF
over. The antenna stage (6_final), which already routes a few nets after
the repair, now also buffers an SRAM data output that the repair stage's
own extraction reads over 56 fF, with the repair stage's procedure, in the
same route as its diodes (commit 3505f2d). Run in a scratch build folder
that started as a copy of this build, so that only 6_final and 6_gds were
redone::

    Macro pin u_core.u_delay.macro.u_macro/A_DOUT[3]: buffered
    Antenna stage: antenna_strict_1 on net10542 at u_core.u_snr0.macro.u_macro/A_BIST_ADDR[0] (ratio 207.5, 174.3 at the pin)
    6_final: 2 cells added or resized
    6_final route: 3 nets, 0 violations
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.015 TNS 0.00

``signoff run --only electrical,slack`` on that database (own --out)::

    PASS  slack        63 of 63 items passed, 203 s
    PASS  electrical   28 of 28 items passed, 203 s
    figures: period_ns=9.708 setup_slack_ns=0 hold_slack_ns=0.032438

A whole sign-off of that database was started in the scratch checkout of
commit 3505f2d and stopped by hand before LVS, DRC and the other long
checks ended, to free the cores for CI before that session ended.

Whole sign-off of the ECO database
----------------------------------

The scratch build's 6_final stamp held the digest that stage.sh computes
for the committed antenna stage on the build folder's own 6_repair
database and GDS (both byte for byte those of the scratch build), so its
6_final and 6_gds results and views were copied into the working build
folder, and ``make gds views NUM_CORES=8`` there reported every stage up to
date and wrote the views again.

The first whole sign-off of it (``make -k -j 2 signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` at commit 8b7e502) failed electrical on the
pending rows alone::

    FAIL  electrical   28 of 31 items passed, 261 s
            fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row indri_feq:electrical:capacitance/func/slow_1p08V_125C: remove the row
            (the same for shift and bist)

The three rows were removed (commit 7b232e3) and that run was stopped
before DRC and LVS ended. ``make signoff-run NUM_CORES=12
SIGNOFF_FLAGS=--record`` at commit 7b232e3 (signoff 1.6d, 1 h 53 min
beside the own checks and the rebuild below) ends::

    PASS  bench        18 of 18 items passed, 22 s
    PASS  electrical   28 of 28 items passed, 217 s
    PASS  slack        63 of 63 items passed, 236 s
    PASS  clocks       27 of 27 items passed, 341 s
    OPEN  routing      5 of 6 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1597 s
    PASS  power        5 of 5 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  ir           2 of 2 items passed, 1858 s
    PASS  lvs          26 of 26 items passed, 3169 s
    PASS  drc          3 of 3 items passed, 6119 s
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and lock, design, size, structure, antenna, placement, parasitics,
coverage, crossings, corners, equiv, grid, exceptions, constrained, sdc,
macros, rtl and goals passed too. The routing item is the pads' TopMetal2
pins on the same 46 pad-ring nets, its 'tool:' row. ``--record`` renewed
runs/signoff.csv from this run. Its figures::

    setup        0.000 ns in every mode and corner (scan_lockup_1, borrowing)
    hold         +0.032 ns (shift and bist, fast: u_regs.start_coef[14] to u_coef0 A_DIN[14]; +0.032 in func)
    removal      +0.072 ns (rst_n to u_reset_link_core.stage2, shift, fast)
    recovery     +0.529 ns (rst_n to u_egress_tx.falling_byte[0], shift, slow)
    output hold  +0.209 ns (eg_line[1], func, fast)
    port skew    link_clk 0.423 ns (slow; at most 0.6), shift 0.497 ns (at most 1.5)
    clock slew   97.9 ps at u_trellis.u_acs.survivor_word[22] (typical; at most 150)
    IR drop      VDD 0.465% (5.58 mV), VSS 0.362% (4.35 mV) at 70.23 mW, limit 1.6%
    size         51,635 synthesized cells, 40,744 logic cells
    power_mw=70.226 cell_area_um2=1.0484e+06 wire_length_um=3.9111e+06 timed_endpoints=64382

The README's release 1.4.2 column of the first database had given 0.497 ns
as the link_clk port skew; that is the shift-mode scan clock's figure, and
link_clk reads 0.423 ns.

The own checks of ``make signoff`` ran beside the first of these runs on
the same final netlist and all passed (``SCAN SHIFT PASS`` is printed once
for each of the 24 clock orders)::

    Chain 0: 4122 flops, 5 lockup latches, 4121 shift cycles, not inverting
    Chain 1: 4122 flops, 0 lockup latches, 4122 shift cycles, not inverting
    SCAN SHIFT PASS
    BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    GATING SHARE PASS (97.5% >= 90%)
    UTILIZATION PASS: 53.38% is within 1 points of 53%
    ROUTING LAYERS PASS: 2701050 shapes of 60356 routed nets on Metal5 and below
    PASS clock slow: insertion 2.871 ns at u_core.u_feq_eq.host_read_data[1]$_DFFE_PP_/CLK, at most 3.5 ns
    PASS clock slow: skew 0.510 ns, at most 0.7 ns
    CLOCK TREE PASS
    TEST MODE OUTPUTS PASS
    idle cells               9.2%        15%  PASS
    two-line cells          32.3%        40%  PASS
    two-line SRAMs          25.0%        35%  PASS
    POWER RATIOS PASS
    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

Hand-off checks on the same database
------------------------------------

``make views-check`` (VIEWS PASS: 12 views; abstract and timing models
with 46 pins each), ``make egress-timing``, ``make clock-cases``,
``make power-figures`` and ``make digests``::

    EGRESS slow rise: eg_clk at its pin 6.856 ns after the ig_clk edge, data 1.828 ns (eg_line[1]) to 3.192 ns (eg_data[1]) after eg_clk, 13 outputs
    EGRESS slow fall: eg_clk at its pin 7.587 ns after the ig_clk edge, data 1.446 ns (eg_data[7]) to 2.650 ns (eg_data[1]) after eg_clk, 8 outputs
    EGRESS typ rise: eg_clk at its pin 4.247 ns after the ig_clk edge, data 0.936 ns (eg_line[1]) to 1.934 ns (eg_data[1]) after eg_clk, 13 outputs
    EGRESS typ fall: eg_clk at its pin 4.570 ns after the ig_clk edge, data 0.875 ns (eg_data[7]) to 1.772 ns (eg_data[1]) after eg_clk, 8 outputs
    EGRESS fast rise: eg_clk at its pin 2.957 ns after the ig_clk edge, data 0.506 ns (eg_line[1]) to 1.228 ns (eg_data[1]) after eg_clk, 13 outputs
    EGRESS fast fall: eg_clk at its pin 3.058 ns after the ig_clk edge, data 0.566 ns (eg_data[7]) to 1.226 ns (eg_data[1]) after eg_clk, 8 outputs

    run         window us   cells mW    SRAM mW    pads mW   total mW
    idle            100.0      2.775      0.008      3.598      6.381
    two_lines       750.0      9.769      5.413      6.153     21.335
    workload        750.0     30.232     21.616     13.790     65.638
    peak            332.0     42.758     34.114     19.255     96.127

    CASES slew typ leaf gates, trees  sink  worst   97.9 ps at u_core.u_trellis.u_acs.survivor_word[22]$_DFFE_PP_/CLK, 0 pins over 150 ps
    CASES slew typ root gates, heads  sink  worst  134.1 ps at u_core.u_surv.u_clock_gate.u_cell/CLK, 0 pins over 150 ps
    CASES slew typ tck tree           sink  worst  132.4 ps at leaf_clock_gate_83_copy_14/CLK, 0 pins over 150 ps
    CASES slew typ tck tree           tree  worst  216.1 ps at clock_repeater_51/A, 7 pins over 150 ps
    CASES slew typ pad net            tree  worst  208.1 ps at tck_pad_buffer/A, 2 pins over 150 ps
    CASES slew typ repeaters          tree  worst  174.0 ps at clock_repeater_54/A, 1 pins over 150 ps
    CASES slew slow root gates, heads  tree  worst  176.4 ps at u_core.u_gate_feq.u_cell_dist_5_5/A, 13 pins over 150 ps
    CASES delay cells behind u_pad_clk sg13g2_dlygate4sd1_1: 141
    CASES delay cells behind u_pad_ig_clk sg13g2_dlygate4sd1_1: 124

At the typical corner no clock pin of a flop, latch, macro or clock gate
is over 150 ps (release 1.4.1: four leaf gates up to 188.6 ps); inputs of
buffers inside the TCK tree and its pad net still are, up to 216.1 ps. The
ECO rounds left 265 clock delay cells (509 in release 1.4.1). Idle
standard-cell power is 2.775 mW against 2.644 mW in release 1.4.1, and
full load 30.232 mW against 30.359 mW. ``make digests`` differs from
release 1.4.1's list at every stage, as the RTL changed; its output is
now runs/stage-digests.txt. ``make picture`` on this database wrote
runs/layout.png byte for byte as the first database's picture.

The antenna stage with nothing to change
----------------------------------------

The antenna stage's branch for a database with no diode and no macro pin
to buffer had not run since commit 3505f2d. It was run in a scratch build
folder whose 6_repair database, GDS and extraction were this final
database's own (``BUILD_DIR=... NUM_CORES=3 openroad ... flow/antenna.tcl``,
28 min 47 s)::

    Antenna stage: 0 macro pins buffered
    Antenna stage: no diode, 0 gates left

Its 6_final had the same netlist, components, routes and special wiring
as its input, but another DEF digest (031791e3 against f326cc55): the
fillers, removed and placed again, had no supply connection, so the DEF
listed the power nets' connections cell by cell and left out the
fillers. The repair stage's own two branches that change nothing do the
same. Commit 9eda154 calls ``global_connect`` after the fillers in all
three branches, as ``final_views`` does. The same run at commit 9eda154
(22 min 46 s, same scratch folder, its earlier results removed) gave::

    Antenna stage: 0 gate polygons over the limit
    Antenna stage: 0 macro pins buffered
    Antenna stage: no diode, 0 gates left
    DIGEST 6_final     netlist adc34a99bc04c0bd410cfcbfc9d2ea19 def f326cc559aeccf35362ecef67ac63ff6

the netlist and DEF digests of its input, the final database. The repair
stage's two branches that change nothing have not run since the change.

None of the three branches runs in this build: the repair stage changed
cells in each of its four rounds, and the antenna stage buffered one pin
and placed one diode. To show that the committed flow gives the signed-off
database, ``make gds NUM_CORES=8`` at commit 9eda154 ran in a second
scratch build folder that started as a copy of this one (1 h 45 min
beside the sign-off)::

    6_repair: done in 4712 s
    6_repair_gds: up to date
    6_final: done in 1589 s
    6_gds: up to date

6_repair.odb, 6_final.odb, 6_final.def, 6_final.v and 6_final.gds came
out byte for byte the same, and the extraction differs only in its date
line; the GDS stages were up to date because their inputs' content had
not changed.

What was not done
-----------------

* The build judged here was not from an empty build folder: its first
  stages were redone because the RTL changed, the antenna stage of commit
  3505f2d was redone in a scratch build folder, and the repair and antenna
  stages were redone once more at commit 9eda154. A later build from an
  empty build folder gave the same netlist and DEF digests at all 15
  stages (runs/traceback-start.rst).
* The sign-off of commit 7b232e3 read the working tree while commit
  9eda154 changed flow/antenna.tcl and flow/repair.tcl; signoff reads
  neither, and the database is the same.
* The sign-off's split of its 70.23 mW into macros and pads was not read
  for this release.
* The three branches that change nothing (two in the repair stage, one in
  the antenna stage) repeat the same three lines: end the incremental
  route, place the fillers, ``global_connect``. One procedure would belong
  in flow/eco_round.tcl, which every stage from 5_eco on lists as an input,
  so moving them there would redo those stages and the sign-off; they were
  left as three copies.
* ``.ci/run`` passed on a clean clone of commit 1ae3c68 with an empty
  HOME in 592 s, on a clean clone of commit 762a3ed in 550 s, and on a
  clean clone of commit d6175f4 (the records of this sign-off) in 602 s,
  beside the no-change run above.
* The probe builds and the hand mutants are scratch runs outside the
  tree; only their printed lines are kept here.

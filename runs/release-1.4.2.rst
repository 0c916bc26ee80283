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

The whole sign-off of that database (``make -k -j 2 signoff NUM_CORES=10``
in the scratch checkout of commit 3505f2d) had not ended when this record
was written. By then it had reported lock (not applicable there), design,
size, bench, structure, antenna, placement, crossings, coverage,
parasitics, electrical (28 of 28), equiv, slack (63 of 63), corners,
grid, clocks, constrained, exceptions and sdc as passed, and routing,
macros, gatesim, power, ir, mutants, rtl, LVS and DRC not yet. Every own
check on its final netlist passed: scan shift in all 24 clock orders,
utilization 53.38%, 60,356 routed nets on Metal5 and below, gating share
97.5%, clock tree, test-mode outputs, BIST netlist and stuck bits, power
ratios and the strict antenna check.

What was not done
-----------------

* No whole sign-off of release 1.4.2 has passed its electrical check: the
  first database's run failed it, and the ECO database's run had passed
  electrical and 27 other checks but had not ended LVS, DRC and the rest
  when the session ended. The README's figures stay release 1.4.1's.
* ``make views-check``, ``make egress-timing``, ``make power-figures``,
  ``make clock-cases`` and ``make digests`` were not run on either
  database, and runs/stage-digests.txt is still release 1.4.1's list.
* The build folder of the working checkout holds the database of commit
  46da98f's flow; ``make gds`` at commit 3505f2d redoes 6_final and 6_gds
  there. Release 1.4.2 was built once, and not from an empty build folder
  (its first stages were redone because the RTL changed).
* The capacitance miss stands in signoff/pending, one row for each mode
  that signoff names, until a whole sign-off of the ECO database passes.
* ``.ci/run`` passed on a clean clone of commit 1ae3c68 with an empty
  HOME in 592 s, beside the two sign-off runs, and on a clean clone of
  commit 762a3ed in 550 s.
* The ECO database's whole sign-off was stopped by hand before LVS, DRC
  and the other remaining checks ended, to free the cores for CI before
  the session ended; it has to be run again.
* In the antenna stage, a database with no diode and no macro pin over
  its limit now has its fillers removed and placed again, where before it
  was left as it was. No run has taken that branch since the change.
* The probe builds and the hand mutants are scratch runs outside the
  tree; only their printed lines are kept here.

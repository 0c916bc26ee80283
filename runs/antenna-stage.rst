Antenna stage: diodes from the strict check, in the flow
========================================================

The strict antenna check (``make antenna-strict``) failed on the final GDS
of commit 3d63a15 on seven gate polygons at three cells
(runs/signoff-seventh.rst), and a trial outside the flow cleared them with a
diode beside each cell (runs/antenna-trial.rst). Commit eebe781 makes that
edit a stage of the flow.

Change
------

* The final stage becomes the repair stage: flow/final.tcl is now
  flow/repair.tcl and writes 6_repair.*. Its stage inputs now also name
  flow/io_delay.tcl and the shift and bist constraints, which it reads; the
  earlier list left them out, so a change there would not have redone it.
  Its MISSES comment now names the -1.280 ns of the b4cac3c rebuild as a
  setup miss. Its messages keep the words "Final misses" and "Final
  repair".
* 6_repair_gds streams the repair stage's database with flow/gds.py
  (GDS_STAGE=6_repair; no picture).
* 6_final (flow/antenna.tcl) runs tests/antenna/strict.py on that GDS on 8
  threads. It stops unless the verdict line and the listed gates agree. It
  then finds the cell whose outline holds each polygon's first corner, and
  puts one ``sg13g2_antennanp`` on each signal input of that cell but the
  clock. For a gate inside an SRAM, it puts one on the memory's signal
  input nearest to it; a gate in a pad cell is reported and left. It then
  legalizes and routes only those cells and nets (flow/eco_round.tcl), and
  writes the final database, DEF, netlist and extractions. With no gate
  over the limit, it writes the repair stage's views under its own name.
* 6_gds streams the final database as before.

Run
---

``make final`` then ``make gds`` in the working checkout, on the cache that
the flow of commit 3d63a15 had built (runs/rebuild-final-repair.rst); every
stage up to 6_shift was up to date by content. 8 threads a stage, from
22:57 to 00:39 UTC.

============ ======= ===================================================
stage        time    result
============ ======= ===================================================
6_repair     1,978 s byte for byte the 6_final.odb, .def and .v of
                     3d63a15; its log equals that stage's log but for
                     times ("Final repair: no miss left" after round 3)
6_repair_gds 404 s   the same GDS but for the structures' dates
6_final      1,500 s strict check about 20 minutes, ECO 266 s
6_gds        418 s   final GDS and picture
============ ======= ===================================================

The antenna stage's lines::

    ANTENNA STRICT FAIL: 7 gate polygons over their limit in build/indri_feq/6_repair.gds
    Antenna stage: 7 gate polygons over the limit
    Antenna stage: antenna_strict_1 on net14007 at leaf_clock_gate_140_copy_4/GATE (ratio 201.2)
    Antenna stage: antenna_strict_2 on net13626 at leaf_clock_gate_140_copy_4/SCE (ratio 201.2)
    Antenna stage: antenna_strict_3 on net15153 at wire10115/A (ratio 200.5)
    Antenna stage: antenna_strict_4 on net4559 at u_core.u_tab_b0.read_data\[20\]$_DFFE_PP_/RESET_B (ratio 200.2)
    Antenna stage: antenna_strict_5 on u_core.table_read_data\[91\] at u_core.u_tab_b0.read_data\[20\]$_DFFE_PP_/SCD (ratio 200.2)
    Antenna stage: antenna_strict_6 on u_core.u_tab_b0.macro_data\[20\] at u_core.u_tab_b0.read_data\[20\]$_DFFE_PP_/D (ratio 200.2)
    Antenna stage: antenna_strict_7 on net11634 at u_core.u_tab_b0.read_data\[20\]$_DFFE_PP_/SCE (ratio 200.2)
    Antenna stage: 7 diodes, 0 gates left
    6_final: 7 cells added or resized
    6_final route: 7 nets, 0 violations
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.202 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.095 TNS 0.00

The setup WNS of 0.000 in the stage's own timing is the lockup latch of
chain 0, which borrows time, as in sign-off; the same session's path report
gives the worst flop path, to the enable of ``leaf_clock_gate_184``, at
+0.04 ns. The egress ports are out of this session's timing, as in the
repair stage. The legalizer put each diode within 8 um of its cell. These are the same
cells and nets as in the trial. Before the stage was run, its mapping part
was tried on the final database of 3d63a15, with the strict check's lines
from that commit's sign-off; it named the same seven pins.
After the run, the same part was tried once more on that database with
four made-up gate lines: a point inside the SRAM of ``u_tab_b0`` got its
nearest signal input (``A_ADDR[6]``), a point in the ``clk`` input pad and
one at (5, 5) um were reported and left, and the leaf clock gate's point
got GATE and SCE as before. These branches have not met a real gate of
the strict check.

Whole sign-off and own checks
-----------------------------

The whole sign-off of commit eebe781 from a clean clone
(runs/signoff-eighth.rst) judged this database. ``make antenna-strict`` in
its own checks printed::

    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

Every slack of the sign-off's slack check, worst by mode, corner and kind,
equals that of 3d63a15 to the picosecond.

Routing item tried again
------------------------

The notes of the sign-off command were corrected after version 1.2 and ask
that each 'tool:' row be tried again. ``signoff run signoff/indri_feq.toml
--only routing`` (signoff 1.6d) on the final database of 3d63a15, before
this stage ran::

    OPEN  routing      5 of 6 items passed, 176 s
            fail top_layer: 46 nets above Metal5: clk on TopMetal2 at 588.000 105.000 um, eg_clk on TopMetal2 at 3228.000 425.000 um, ...

The same 46 pad-ring nets; the row stays in signoff/pending. The same
notes say that a partition's timing view is to be written with one corner
loaded: flow/views.tcl already writes each corner in an OpenROAD session of
its own.

What it decides
---------------

The strict antenna miss is closed in the flow, and the final database is
that of this stage. A diode now stands on the reset net (net4559) and the
scan enable net (net11634) of one flop, since the check names a gate
polygon and not the pin. Whether a diode on the pin nearest to the polygon
would do was not tried.

Left open: the stage inputs of 5_eco and 6_clear still leave out the
shift and bist constraints that flow/io_delay.tcl reads. A change to
those files alone would not redo these two stages. Adding them would
redo every stage from 5_eco on, about an hour and a half, so it was left
for a session that rebuilds anyway.

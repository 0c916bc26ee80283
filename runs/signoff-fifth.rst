Fifth whole sign-off (release 1.1)
==================================

``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 08c8b0b placed beside the locked files, with ``build/``
linked to the cache that held every stage. The clone found every stage up
to 6_gds up to date by content; 6_final and 6_gds had been built from the
flow of that commit just before, on 8 threads (runs/test-enable.rst). The
database differs from release 1.0 by the leaf clock gates' test enable,
moved to scan enable, and the 24 cells that the final stage added or
resized around it. ``signoff run`` ran whole in the func, shift and bist
modes at the slow, typical and fast corners, with the project's own checks
on the final netlist beside it.

============ ====== ==============================================================
check        result figure or first failing item
============ ====== ==============================================================
lock         pass   judged against the locked files beside the clone
design       pass
size         pass   51,301 synthesized cells, 40,443 without buffers and ties
bench        pass   14 of 14 items
structure    pass
placement    pass   die 3,333.96 um square, 56.24% of the core routed
antenna      pass
coverage     pass
crossings    pass   14 of 14 items
equiv        pass   compared with scan_en and test_mode low
parasitics   pass
electrical   pass   28 of 28 items
slack        pass   63 of 63 items (worst margins below)
corners      pass
grid         pass
exceptions   pass
constrained  pass
clocks       pass   27 of 27 items: port skew link_clk 0.211 ns, shift
                    0.502 ns, SPI 0.126 ns, TCK 0.197 ns; clock slew 49.5 ps
sdc          pass
macros       pass
gatesim      pass   16 of 16 items
routing      open   top_layer: 46 pad-ring nets above Metal5, the pads' and
                    bond pads' own TopMetal2 pins ('tool:' row); 5 of 6 items
                    pass
mutants      pass   26 of 30 caught over all modules, 17 of 20 in control
                    logic (runs/mutants-second.rst)
power        pass   37.72 mW in the check's own full-load run, 8.75 mW of it
                    in the pads
ir           pass   worst static drop 3.10 mV on VDD (0.258%) and 2.44 mV on
                    VSS (0.203%) at that load, against 1.6%
rtl          pass   one of 27,770 compare points rests on 20,000 random cycles
lvs          pass   26 of 26 items, 4,085 s
drc          pass   3 of 3 items, 9,699 s; 791 markers inside black boxes, where
                    a bond pad meets its I/O cell, are not counted
goals        pass   2 of 2 items
record       n/a    17 figures written to runs/signoff.csv (--record)
============ ====== ==============================================================

The run's last line::

    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's top_layer item, whose pending row
is a 'tool:' row. ``make -k`` ended without an error.

Worst slacks by mode and corner, from the slack check's sta.tsv files of
this run (bist equals func; the lockup latch of chain 0 reads 0.000 ns in
every row, since it borrows time):

====== ====== ======= ======= ======== ======= ======== ==============
mode   corner setup   hold    recovery removal output   output hold
                                                setup
====== ====== ======= ======= ======== ======= ======== ==============
func   slow   0.103   0.398   2.951    0.548   1.564    0.537
func   typ    2.235   0.213   5.573    0.263   3.140    0.303
func   fast   3.293   0.106   7.052    0.108   4.055    0.169
shift  slow   0.072   0.398   0.884    0.548   19.368   5.956
shift  typ    1.964   0.147   2.573    0.236   23.352   3.456
shift  fast   2.959   0.006   3.480    0.067   25.329   2.276
====== ====== ======= ======= ======== ======= ======== ==============

Against release 1.0 the worst setup moved from +0.105 ns at
``u_acs.held_metric[143]`` to +0.103 ns at ``u_acs.survivor_word[26]``
(func, slow) and shift setup from +0.073 to +0.072 ns; every hold, removal
and output figure is within 0.003 ns of its value there.

The project's own checks in the same run, on the final netlist and
database, all passed: scan shift (two chains of 4,078 flops, 5 lockup
latches on chain 0, 0 of 256 bits wrong on each), gating share 97.4%
(7,948 of 8,156 flops), BIST on the netlist (20,545 core cycles from the
start scan, 2,308 TCK cycles with polls), each macro's stuck bit logged by
that macro alone (12 of 12), utilization 53.21% placed (56.24% routed, for
information), routing layers (62,794 routed nets on Metal5 and below), the
clock tree (insertion 2.963 ns and skew 0.527 ns at the slow corner without
derate, 3.111 ns and 0.797 ns with both SDC derates, 1.304 ns and 0.234 ns
at the fast corner), power ratios (idle cells 11.6%, two lines cells 34.1%
and SRAMs 25.0%) and test-mode outputs on the final netlist with traffic
(360 egress words; eg_data 1,839, eg_valid 393, eg_line 955, eg_frame 206
and jtag_tdo 88 changes after rising edges, none after falling edges).

Then, in the main checkout on the same database: ``make views`` and ``make
views-check`` (VIEWS PASS, 12 views), ``make egress-timing``, ``make
power-figures`` (full load 72.785 mW, peak 105.828 mW) and ``make
power-breakdown`` (doc/specification.rst, Power).

What was not run: ``signoff run --release``, since signoff/pending holds
the routing tool row and the release bars allow no open item.

Delay cells of the shift-mode hold stage
----------------------------------------

The shift-mode hold stage (6_shift) reports "Inserted 32 hold buffers"
(RSZ-0032), but it changed 1,374 cells. A count of the masters in 6_clear
and 6_shift finds exactly 1,374 more sg13g2_dlygate4sd3_1 cells (and two
more antenna diodes); RSZ-0032 counts insertion points, not cells, as on
5_shift before. 1,327 of the new delay cells are driven by a scan flop's Q,
and their loads are 944 scan data pins, 371 functional data pins and about
250 logic inputs. On entry only one endpoint missed hold (WNS and TNS both
-0.376 ns at the typical corner, ``u_pack.pending[12]``), but the stage
repairs with a margin of 0.15 ns at three corners, and 1,672 endpoints lay
within it. The margin therefore costs about 1,370 delay cells, several
hundred of them on functional paths, where 5_shift now needs 185. Func
setup still holds (+0.103 ns).

A trial beside the sign-off ran a scratch copy of the stage's script with a
margin of 0.05 ns and a goal of 0.03 ns on the same 6_clear database, in a
build folder of its own on 4 threads. It found 44 endpoints within the
margin and changed 17 cells::

    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.053 TNS 0.00
    6_shift: 17 cells added or resized
    6_shift route: 30 nets, 0 violations

After its reroute and extraction the same one endpoint missed, by more
(-0.38 ns at the fast corner against -0.161 ns with the stage's margin),
and the final stage's delay cells beside that pin are the fix for it in
both cases. The final stage, run on the trial's database in the same folder, put
2 delay cells beside that pin (-0.377 ns fast before them), and after its
first repair round the flow's functional hold read +0.052 ns at the fast
corner::

    Shift hold: 2 delay cells ahead of u_core.u_trellis.u_pack.pending[12]$_DFFE_PN0P_/SCD
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.052 TNS 0.00

Its second round was still running when this record was written, and no
sign-off check ran on the trial. The next change to the shift-mode hold
stage should take the smaller margin. It was not made here, since it changes 6_shift and every
stage after it, and this database is the one that the run above judged.

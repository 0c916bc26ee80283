Fourth whole sign-off
=====================

Stopped run on commit 2dc81b5
-----------------------------

``make -k -j2 signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran from a clean
clone of commit 2dc81b5 placed beside the locked files, with ``build/``
linked to the cache that held every stage; the clone found every stage up
to 6_gds up to date by content. The run was stopped about 25 minutes in,
once the slack check had reported, since that check found one endpoint
short in the shift mode and the final database had to change. What had
reported by then:

============ ====== ==============================================================
check        result figure or first failing item
============ ====== ==============================================================
lock         pass   judged against the locked files beside the clone
design       pass
size         pass
bench        pass   14 of 14 items
structure    pass
coverage     pass
antenna      pass
placement    pass
crossings    pass   14 of 14 items
equiv        pass
parasitics   pass
corners      pass
electrical   fail   every item passes; only the pending row had nothing under it
slack        fail   shift hold -0.331 / -0.376 / -0.373 ns at the slow, typical
                    and fast corners, one endpoint: scan_in[1] through one delay
                    cell into the scan data pin of u_pack.pending[12]; the
                    pending rows of setup, removal and output hold had nothing
                    under them
============ ====== ==============================================================

Worst slacks of that run by mode and corner (sta.tsv of the slack check;
bist equals func):

====== ====== ======= ======= ======== ======= ======== ==============
mode   corner setup   hold    recovery removal output   output hold
                                                setup
====== ====== ======= ======= ======== ======= ======== ==============
func   slow   0.108   0.185   2.931    0.547   1.564    0.535
func   fast   3.293   0.054   7.049    0.108   4.055    0.168
shift  slow   0.075   -0.331  0.886    0.518   19.368   5.953
shift  fast   2.960   -0.373  3.481    0.053   25.329   2.276
====== ====== ======= ======= ======== ======= ======== ==============

The func setup path is u_acs.held_metric[143] at the slow corner; the
enables of the leaf gate copies, -1.736 ns after the first ECO round, meet
setup after the second. Latch setup reads 0.000 ns at scan_lockup_0 (time
borrowing).

The own checks that had finished in the same run, on that final netlist:
scan shift through both chains (4,078 flops each, 5 lockup latches on
chain 0), gating share 97.4%, BIST on the netlist (20,545 core cycles,
2,308 TCK cycles), the stuck bit of each of the 12 macros logged exactly by
its own macro, utilization 53.21% placed (55.91% routed, for information),
routing layers (61,400 routed nets on Metal5 and below), and the clock tree:
insertion 2.963 ns and skew 0.528 ns at the slow corner without derate
(3.111 ns and 0.798 ns with both SDC derates), CLOCK TREE PASS.

The shift-mode miss came from the shift stage, which repairs the shift mode
on the first round's extraction while its new cells are unplaced and
unrouted: it put one delay cell on scan_in[1] and read +0.050 ns at the
fast corner, and the routed cell read -0.373 ns. The flow's own session on
6_clear's extraction reads the same -0.331, -0.376 and -0.373 ns as
sign-off. Commit 37b5c48 adds the 6_shift stage, which repairs shift-mode
hold on the routed extraction at all three corners before the final stage.

Shift-mode hold stages
----------------------

The 6_shift stage of commit 37b5c48 (8 threads, 1,896 s) read the same
shift hold as sign-off on 6_clear's extraction (-0.331, -0.376 and
-0.373 ns at the slow, typical and fast corners), and its hold repair
(margin 0.15 ns) inserted 32 hold buffers and read +0.311, +0.175 and
+0.094 ns before routing. Its eco round counted 1,374 cells added or
resized and rerouted 2,714 nets with 0 violations (1,562 s); the round's
own extraction then read +0.197, -0.054 and -0.161 ns, again at scan_in[1]
into u_pack.pending[12]/SCD, since the repair had judged the new cells'
nets without wires. Why the round counted 1,374 changed cells for 32
buffers was not looked into.

Commit e5f6c24 adds a step to the final stage that times the shift mode on
6_shift's extraction, one corner per session, and puts delay cells beside
each data pin that misses: one dlygate4sd3 ahead of u_pack.pending[12]/SCD
(-0.054 ns typical and -0.161 ns fast). The final stage (1,537 s) rerouted
it, then its functional loop buffered the one macro output over its limit
(u_coef2 A_DOUT[10]) and found nothing left; the flow's functional hold
reads +0.398, +0.213 and +0.084 ns. Sign-off on that database
(``--only slack,electrical,clocks``) passed every item: shift hold +0.006 ns
at the fast corner (u_regs.host_ready), the scan input's pin no longer the
worst.

Whole sign-off of commit 5de4732
--------------------------------

``make -k -j2 signoff NUM_CORES=13 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 5de4732 placed beside the locked files, with ``build/``
linked to the cache that held every stage; the clone found every stage up
to 6_gds up to date by content (6_shift and 6_final built from the flow of
commit e5f6c24 just before). ``signoff run`` ran whole in the func, shift
and bist modes at the slow, typical and fast corners, with the project's
own checks on the final netlist beside it.

============ ====== ==============================================================
check        result figure or first failing item
============ ====== ==============================================================
lock         pass   judged against the locked files beside the clone
design       pass
size         pass   51,301 synthesized cells
bench        pass   14 of 14 items
structure    pass
placement    pass   die 3,333.96 um square
antenna      pass
coverage     pass
crossings    pass   14 of 14 items
equiv        pass   compared with scan_en and test_mode low
parasitics   pass
electrical   pass   28 of 28 items
slack        pass   63 of 63 items (worst margins in README and below)
corners      pass
grid         pass
exceptions   pass
constrained  pass
clocks       pass   27 of 27 items: port skew link_clk 0.210 ns, shift
                    0.502 ns; clock slew 49.4 ps
sdc          pass
gatesim      pass   16 of 16 items
routing      open   top_layer: 46 pad-ring nets above Metal5, the pads' and
                    bond pads' own TopMetal2 pins ('tool:' row); 5 of 6 items
                    pass
macros       pass
mutants      pass   the survivors of runs/mutants-first.rst
power        pass   37.72 mW in the check's own full-load run, 8.75 mW of it
                    in the pads
ir           pass   worst static drop 3.10 mV on VDD (0.258%) and 2.44 mV on
                    VSS (0.203%) at that load, against 1.6%
rtl          pass   one of 27,770 compare points rests on 20,000 random cycles
lvs          pass   26 of 26 items
drc          pass   3 of 3 items, 9,509 s; 791 markers inside black boxes, where
                    a bond pad meets its I/O cell, are not counted
goals        pass   2 of 2 items
record       n/a    17 figures written to runs/signoff.csv (--record)
============ ====== ==============================================================

The run's last line::

    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's top_layer item, whose pending row
is a 'tool:' row. ``make -k`` ended with an error from the own checks'
power-ratios step (below).

Worst slacks by mode and corner on the same database, from
``signoff run --only slack,electrical,clocks`` of commit e5f6c24, whose
final database this run judged unchanged (bist equals func):

====== ====== ======= ======= ======== ======= ======== ==============
mode   corner setup   hold    recovery removal output   output hold
                                                setup
====== ====== ======= ======= ======== ======= ======== ==============
func   slow   0.105   0.398   2.936    0.548   1.564    0.537
func   typ    2.235   0.213   5.572    0.263   3.140    0.303
func   fast   3.293   0.106   7.052    0.108   4.055    0.169
shift  slow   0.073   0.398   0.885    0.548   19.368   5.953
shift  typ    1.964   0.147   2.574    0.236   23.352   3.455
shift  fast   2.959   0.006   3.481    0.067   25.330   2.276
====== ====== ======= ======= ======== ======= ======== ==============

The project's own checks in the same run, on the final netlist and
database: scan shift (two chains of 4,078 flops, 5 lockup latches on chain
0), gating share 97.4%, BIST on the netlist (20,545 core cycles, 2,308 TCK
cycles), each macro's stuck bit logged by that macro alone (12 of 12),
utilization 53.21% placed (56.23% routed, for information), routing layers
(62,775 routed nets on Metal5 and below), and the clock tree: insertion
2.961 ns and skew 0.526 ns at the slow corner without derate (3.109 ns and
0.796 ns with both SDC derates; 1.304 ns and 0.234 ns at the fast corner),
CLOCK TREE PASS. The power-ratios check did not run there: its gate-level
model folder in the shared cache had been built by a checkout at another
path, and Verilator's dependency files stopped the build ("No rule to make
target .../tests/power_ratios/simulate.cpp"). tests/power.mk now builds the
model afresh, and ``make power-figures`` then ran the four power runs on
the final netlist in the main checkout: POWER RATIOS PASS, idle cells 11.6%
of full load (limit 15%), two lines cells 34.1% (40%) and SRAMs 25.0%
(35%); the table is in doc/specification.rst (Power).

``make test-mode-outputs NETLIST=build/indri_feq/6_final.v`` on the same
netlist: TEST MODE OUTPUTS FAIL, 1 error: the bench's SPI read of the ID
register returned 00000000; eg_data 393, eg_valid 42, eg_line 116,
eg_frame 44 and jtag_tdo 80 changes after rising edges and none after
falling edges. On the synthesized netlist the same bench passes (1,098,
200, 400, 8 and 86 changes, as on the RTL), and on the placed netlist
(written from 3_place.odb) it fails as on the final one.

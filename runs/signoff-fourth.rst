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

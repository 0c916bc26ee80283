Sixth whole sign-off (release 1.2)
==================================

``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit b4cac3c placed beside the locked files, with ``build/``
linked to the cache that held every stage. The clone found every stage up
to 6_gds up to date by content; 6_shift, 6_final and 6_gds had been built
from the flow of that commit just before, on 8 threads.

What changed against release 1.1 (commit 08c8b0b):

* The shift-mode hold stage (6_shift) repairs to a margin of 0.05 ns with a
  goal of 0.03 ns, in place of 0.15 ns and 0.1 ns. It found 44 endpoints
  within the margin and changed 17 cells, where the old margin added 1,374
  delay cells for one missing endpoint::

      [INFO RSZ-0046] Found 44 endpoints with hold violations.
      Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.053 TNS 0.00
      6_shift: 17 cells added or resized
      6_shift route: 30 nets, 0 violations

  After its reroute and extraction the one endpoint missed again, as with
  the old margin (shift, fast: -0.377 ns, against -0.161 ns then), and the
  final stage put two delay cells beside its pin::

      Shift hold: 2 delay cells ahead of u_core.u_trellis.u_pack.pending[12]$_DFFE_PN0P_/SCD

* The final stage's own count of misses leaves antenna diodes out of a
  driver's fanout, as sign-off does, and reads fanout lines whose slack
  column is empty. On the final database of release 1.1 it finds no miss,
  where ``link_clk_rise_head/X`` read 12 loads with its 4 diodes and
  ``u_core.u_gate_trellis.u_cell_dist_3/X`` 9 with 2; bounded at a fanout
  of 6 it finds 4,342. The stage ran one repair round (33 slew and load
  misses at pad-side clock gate inputs and their buffers, 15 cells) and
  stopped with none left, in 4,695 s::

      Final repair, round 1: 15 cells added or resized
      6_final route: 19 nets, 0 violations
      Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.052 TNS 0.00

* Every stage runs on eight threads whatever NUM_CORES the caller gives.
  The cached stages up to 6_clear that this run found up to date had been
  built before that change, so the database judged here is not exactly the
  one that the flow of this commit builds from an empty cache
  (runs/rebuild-empty-cache.rst).

The final database has 61,629 cells without fill, 1,377 fewer than release
1.1 (63,006), with 1,229 delay gates in place of 2,585 and 511 antenna
diodes in place of 527.

============ ====== ==============================================================
check        result figure or first failing item
============ ====== ==============================================================
lock         pass   judged against the locked files beside the clone
design       pass
size         pass   2 of 2 items
bench        pass   14 of 14 items
structure    pass
placement    pass   3 of 3 items
antenna      pass
coverage     pass
crossings    pass   14 of 14 items
equiv        pass   6 of 6 items
parasitics   pass
electrical   pass   28 of 28 items
slack        pass   63 of 63 items (worst margins below)
corners      pass   15 of 15 items
grid         pass   11 of 11 items
exceptions   pass
constrained  pass   26 of 26 items
clocks       pass   figures not copied out (below)
sdc          pass   32 of 32 items
macros       pass   15 of 15 items
gatesim      pass   16 of 16 items
routing      open   top_layer: 46 pad-ring nets above Metal5, the pads' and
                    bond pads' own TopMetal2 pins ('tool:' row); 5 of 6 items
                    pass. The item was also tried on its own with signoff 1.6d
                    on release 1.1's final database at the start of this work:
                    the same 46 nets
mutants      pass   2 of 2 items
power        pass   37.66 mW at full load (runs/signoff.csv)
ir           pass   worst static drop 3.09 mV on VDD (0.26%) and 2.44 mV on
                    VSS (0.20%), against 1.6%
rtl          pass   7 of 7 items; one of 27,770 compare points rests on 20,000
                    random cycles
lvs          pass   26 of 26 items, 4,439 s
drc          -      not read (below)
goals        -      not read (below)
record       -      line not read; runs/signoff.csv was written (--record)
============ ====== ==============================================================

The run's last line was not read. When the log was last read, every
check of the sign-off command had ended and passed but the routing check
(open) and the DRC check, which was still running. The run then wrote
runs/signoff.csv (its figures include setup slack 0, as in the record of
release 1.1, hold 0.008353 ns, power 37.6609 mW, wire length
3,910,180 um, cell area 1,110,420 um2, 65,541 timed and 2,658 excepted
endpoints). The machine that ran it was replaced before its DRC, goals and
verdict lines, its report and its log were read, and the build cache went
with it; the clocks check's port skews and clock slew had not been copied
out either. This record therefore gives no verdict for release 1.2. The
database was built again from a clean cache and judged again in
runs/rebuild-empty-cache.rst.

Worst slacks by mode and corner, from the slack check's sta.tsv files of
this run (bist equals func; the lockup latch of chain 0 reads 0.000 ns in
every row, since it borrows time):

====== ====== ======= ======= ======== ======= ======== ==============
mode   corner setup   hold    recovery removal output   output hold
                                                setup
====== ====== ======= ======= ======== ======= ======== ==============
func   slow   0.108   0.184   2.942    0.548   1.564    0.535
func   typ    2.235   0.125   5.568    0.263   3.140    0.302
func   fast   3.293   0.052   7.049    0.108   4.055    0.168
shift  slow   0.075   0.184   0.881    0.511   19.368   5.953
shift  typ    1.965   0.124   2.571    0.209   23.350   3.455
shift  fast   2.960   0.008   3.479    0.049   25.329   2.276
====== ====== ======= ======= ======== ======= ======== ==============

Against release 1.1, func setup moved from +0.103 ns
(``u_acs.survivor_word[26]``) to +0.108 ns (``u_acs.held_metric[143]``),
shift setup from +0.072 to +0.075 ns and shift hold from +0.006 to +0.008 ns
(``u_regs.host_ready``). Func hold at the fast corner fell from +0.106 to
+0.052 ns (``u_tap.state[8]``), func hold at the slow corner from +0.398 to
+0.184 ns (an input of the delay line's SRAM), and shift removal at the
fast corner from +0.067 to +0.049 ns (``u_tap.bist_start_pulse``): the
delay cells that the old margin had put on 371 functional data pins and
about 250 logic inputs are gone, and with them that much hold margin that
no constraint asked for.

The project's own checks in the same run, on the final netlist and
database: scan shift (two chains of 4,078 flops, 5 lockup latches on
chain 0, 0 of 256 bits wrong on each), gating share 97.4%, BIST on the
netlist (20,545 core cycles from the start scan, 2,308 TCK cycles with
polls), each macro's stuck bit logged by that macro alone (12 of 12),
utilization 53.21% placed (55.92% routed, for information), routing layers
(61,433 routed nets on Metal5 and below), the clock tree (insertion
2.961 ns and skew 0.526 ns at the slow corner without derate, 3.109 ns and
0.796 ns with both SDC derates, 1.304 ns and 0.234 ns at the fast corner),
power ratios (idle cells 11.7%, two lines cells 34.1% and SRAMs 25.0%) and
test-mode outputs on the final netlist with traffic (360 egress words;
eg_data 1,839, eg_valid 393, eg_line 955, eg_frame 206 and jtag_tdo 88
changes after rising edges, none after falling edges) passed. The new
strict antenna check failed, and ``make -k`` ended with its error::

    gate at (2676.91,2095.275) um: cumulative ratio 227.2, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    gate at (2291.695,1571.27) um: cumulative ratio 221.8, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    gate at (1541.38,1219.61) um: cumulative ratio 200.1, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    ANTENNA STRICT FAIL: 6 gate polygons over their limit in build/indri_feq/6_final.gds

Six polygons are three gates, two fingers each (the excerpt shows one of
each pair). On the final database the first two lie inside the SRAM
macros of ``u_snr0`` and ``u_surv``, on nets that enter them, and the third
in ``leaf_clock_gate_140_copy_4``. The same three gates, with the same
ratios, fail on the GDS of release 1.1, checked by the same deck before the
check was written into the project (34 minutes on 2 threads). Sign-off's
antenna check passes all three, and so does OpenROAD's check_antennas after
the final stage's reroute. The miss is listed in the open items (signoff/pending); its fix, a
diode beside each SRAM input and a stricter antenna margin ahead of global
routing, rebuilds from the route stage.

Then, in the main checkout on the same database: ``make views`` (each
timing model now written without the constraints' driving cell; the SDC
files keep it) and ``make views-check`` (VIEWS PASS, 12 views), ``make
egress-timing`` (within 1 ps of release 1.1), ``make power-figures`` (full
load 72.672 mW, peak 105.661 mW) and ``make power-breakdown`` (idle cells
4.370 mW, of which the link clock tree 1.461 mW, the ungated distribution
1.243 mW, the clock repeaters 0.539 mW, leaf gates and their trees
0.439 mW and the trunk 0.109 mW).

What was not run: ``signoff run --release``, since signoff/pending holds
the routing tool row and the release bars allow no open item.

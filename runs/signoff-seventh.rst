Seventh whole sign-off (release 1.2)
====================================

``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 3d63a15 placed beside the locked files, with ``build/``
linked to the cache that held every stage. The clone found every stage up
to 6_gds up to date by content; all of them had been built from an empty
cache by the flow of that commit just before (runs/rebuild-final-repair.rst),
on 8 threads. signoff 1.6d; started 20:24 and ended 21:45 UTC, 81 minutes.

The verdict::

    PASS  lvs          26 of 26 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 4862 s
    OPEN  routing      5 of 6 items passed, 1255 s
            fail top_layer: 46 nets above Metal5: clk on TopMetal2 at 588.000 105.000 um, ... [open: tool: ...]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing, whose one failing item is the 'tool:' row
in signoff/pending (the same 46 pad-ring nets as in every run since commit
6bd11e3). The other checks, with their items: lock 2, design 14, size 2,
bench 14, structure 7, crossings 14, coverage 3, equiv 6, antenna 1,
placement 3, parasitics 3, electrical 28, slack 63, corners 15, grid 11,
clocks 27, constrained 26, exceptions 3, sdc 32, macros 15, gatesim 16,
power 5, mutants 2, ir 2, rtl 7, lvs 26, drc 3 (0 violations outside the
black boxes; 791 markers inside them where a bond pad meets its I/O cell
are not counted), goals 2. runs/signoff.csv was renewed by this run
(``--record``).

Worst slacks by mode and corner, from the slack check's items and its
setup reports (bist equals func; the lockup latch of chain 0 reads
0.000 ns of setup in every row, since it borrows time, and the column
gives the worst flop or gate):

====== ====== ======= ======= ======== ======= ======== ==============
mode   corner setup   hold    recovery removal output   output hold
                                                setup
====== ====== ======= ======= ======== ======= ======== ==============
func   slow   0.045   0.202   2.984    0.567   0.866    0.544
func   typ    2.205   0.134   5.595    0.274   2.960    0.307
func   fast   3.275   0.095   7.083    0.115   3.955    0.171
shift  slow   0.108   0.202   0.650    0.567   19.132   5.970
shift  typ    1.975   0.130   2.455    0.274   23.308   3.464
shift  fast   2.965   0.039   3.425    0.100   25.351   2.281
====== ====== ======= ======= ======== ======= ======== ==============

The worst endpoints: func setup +0.045 ns from ``u_pack.fill[5]`` to the
enable of ``leaf_clock_gate_184``, then +0.058 ns at
``u_tb.walk_state[3]``, the path that the final stage repaired from
-1.248 ns; shift setup +0.108 ns from ``ig_data[4]``; hold +0.039 ns in
shift at the fast corner from ``rst_n`` to ``u_regs.host_ready`` (func
+0.095 ns at ``u_tab_b0``'s BIST address pin); removal +0.100 ns in shift at
the fast corner from ``jtag_trst_n`` (func +0.115 ns from ``spi_cs_n``);
recovery +0.650 ns in shift at the slow corner from ``rst_n``.

Against the sixth run (commit b4cac3c, runs/signoff-sixth.rst): func setup
+0.108 to +0.045 ns, func output setup at the slow corner 1.564 to
0.866 ns (now ``scan_out[1]`` from ``u_coef1.read_data[56]``), hold
+0.008 to +0.039 ns, func hold at the fast corner +0.052 to +0.095 ns,
removal +0.049 to +0.100 ns, shift recovery +0.881 to +0.650 ns.

Clocks and electrical::

    port_skew/func/slow_1p08V_125C/link_clk   0.19662 ns (at most 0.6)
    port_skew/func/slow_1p08V_125C/spi_clk    0.1291 ns (at most 1.2)
    port_skew/func/slow_1p08V_125C/tck        0.18112 ns (at most 3)
    port_skew/shift/slow_1p08V_125C/scan_clk  0.50426 ns (at most 1.5)
    slew/func/typ_1p20V_25C                   50.618 ps (at most 150)
    drop/VDD   0.25758 % (at most 1.6), 3.09 mV at u_core.u_gate_trellis.u_cell_root_head
    drop/VSS   0.20275 % (at most 1.6), 2.43 mV at u_core.u_gate_feq.u_cell_dist_5

The ir check's own power run drew 37.61 mW (``power_mw`` in
runs/signoff.csv). Electrical: 0 pins over their slew, load or fanout
limit in any mode or corner; the worst fanout is ``link_clk_rise_head/X``
at 8 of 8, without its antenna diodes.

Own checks on the final netlist (``final-checks``, run beside it)::

    CLOCK TREE PASS   (slow: insertion 2.939 ns, skew 0.530 ns; with both SDC derates 3.086 ns and 0.797 ns)
    UTILIZATION PASS: 53.21% is within 1 points of 53%
    GATING SHARE PASS (97.4% >= 90%)
    ROUTING LAYERS PASS: 2748708 shapes of 61410 routed nets on Metal5 and below
    TEST MODE OUTPUTS PASS
    SCAN SHIFT PASS
    BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS  (idle cells 11.6%, two-line cells 34.1%, two-line SRAMs 25.0%)
    ANTENNA STRICT FAIL: 7 gate polygons over their limit in build/indri_feq/6_final.gds

The strict antenna check fails on seven gate polygons at three cells, all
just over the ratio of 200::

    gate at (1541.38,1217.76) um: cumulative ratio 201.2, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    gate at (2347.395,1850.48) um: cumulative ratio 200.5, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    gate at (754.25,832.32) um: cumulative ratio 200.2, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

read against the final database: ``leaf_clock_gate_140_copy_4`` (as on the
GDS of b4cac3c and of release 1.1, 200.1 there), the input of
``wire10115`` (a buf_4) and a pin of ``u_tab_b0.read_data[20]``. The gates
inside the SRAMs of ``u_snr0`` and ``u_surv`` (227.2 and 221.8 on b4cac3c)
are under the limit on this route. It stays a listed miss in
signoff/pending.

``signoff run signoff/indri_feq.toml --release`` was not run, since the
release bars allow no open item and the routing row is open. The final
stage's row of signoff/pending (the rebuild misses of b4cac3c) had no miss
left on this database and was taken out after this run.

Hand-off on the same database (``make views views-check power-figures
power-breakdown egress-timing``, run in the working checkout after the
sign-off's own checks)::

    VIEWS PASS: abstract and timing models, 46 pins each; eg_valid at 4.912, 1.785 and 0.249 ns
    VIEWS PASS: netlist, three SPEF files and three SDC files
    VIEWS PASS: 12 views in build/indri_feq/views
    idle            100.0      4.360      0.008      3.598      7.965
    two_lines       750.0     12.773      5.413      6.105     24.290
    workload        750.0     37.429     21.616     13.563     72.609
    peak            332.0     52.353     34.114     19.109    105.576
    EGRESS slow rise: eg_clk at its pin 6.886 ns after the ig_clk edge, data 1.943 ns (eg_line[0]) to 3.551 ns (eg_data[0]) after eg_clk, 13 outputs
    EGRESS fast fall: eg_clk at its pin 3.098 ns after the ig_clk edge, data 0.498 ns (eg_data[5]) to 1.274 ns (eg_data[0]) after eg_clk, 8 outputs

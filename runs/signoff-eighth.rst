Eighth whole sign-off (release 1.3)
===================================

``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from a clean
clone of commit eebe781 placed beside the locked files, with ``build/``
linked to the cache. The clone found every stage up to 6_gds up to date by
content. The stages from 6_repair on had been built just before by the
flow of that commit, on 8 threads (runs/antenna-stage.rst). The stages
before them are those that the flow of commit 3d63a15 built from an empty
cache (runs/rebuild-final-repair.rst); their scripts and inputs are the
same in eebe781. signoff 1.6d; started 00:40 and ended 02:03 UTC,
83 minutes.

The verdict::

    PASS  lvs          26 of 26 items passed, 2524 s
    OPEN  routing      5 of 6 items passed, 622 s
            fail top_layer: 46 nets above Metal5: clk on TopMetal2 at 588.000 105.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4998 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but routing. Its one failing item is the 'tool:' row in
signoff/pending, with the same 46 pad-ring nets as in every run since
commit 6bd11e3. The 28 checks and their item counts are those of the
seventh run (runs/signoff-seventh.rst), with DRC again at 0 violations
outside the black boxes. The 791 markers inside them, where a bond pad
meets its I/O cell, are not counted. runs/signoff.csv was renewed by this
run (``--record``). Against the seventh run: cell area 1.11006e+06 to
1.11009e+06 um2 (the seven diodes), wire length 3.90554e+06 to
3.90557e+06 um, power 37.6089 to 37.6088 mW, hold slack 0.039162 to
0.039169 ns.

Worst slacks by mode and corner, read from the timing check's
``sta.tsv`` of each mode and corner. bist equals func. The lockup latch
of chain 0 reads 0.000 ns of setup in every row, since it borrows time,
and the column gives the worst flop or gate. Every figure equals the
seventh run's:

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

The worst endpoints are those of the seventh run:

* func setup +0.045 ns from ``u_pack.fill[5]`` to the enable of
  ``leaf_clock_gate_184``;
* shift setup +0.108 ns from ``ig_data[4]``;
* hold +0.039 ns in shift at the fast corner from ``rst_n`` to
  ``u_regs.host_ready``, and func +0.095 ns at ``u_tab_b0``'s BIST address
  pin;
* removal +0.100 ns in shift at the fast corner from ``jtag_trst_n``;
* recovery +0.650 ns in shift at the slow corner from ``rst_n``.

Clocks and IR, from the run's report::

    port_skew/func/slow_1p08V_125C/link_clk   0.19661 ns (at most 0.6)
    port_skew/func/slow_1p08V_125C/spi_clk    0.1291 ns (at most 1.2)
    port_skew/func/slow_1p08V_125C/tck        0.18112 ns (at most 3)
    port_skew/shift/slow_1p08V_125C/scan_clk  0.50426 ns (at most 1.5)
    slew/func/typ_1p20V_25C                   50.618 ps (at most 150)
    drop/VDD   0.25758 % (at most 1.6), 3.09 mV at u_core.u_gate_trellis.u_cell_root_head
    drop/VSS   0.20275 % (at most 1.6), 2.43 mV at u_core.u_gate_feq.u_cell_dist_5

Own checks on the final netlist (``final-checks``, run beside it)::

    CLOCK TREE PASS   (slow: insertion 2.939 ns, skew 0.530 ns)
    UTILIZATION PASS: 53.21% is within 1 points of 53%
    GATING SHARE PASS (97.4% >= 90%)
    ROUTING LAYERS PASS: 2748765 shapes of 61410 routed nets on Metal5 and below
    TEST MODE OUTPUTS PASS
    SCAN SHIFT PASS
    BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS  (idle cells 11.6%, two-line cells 34.1%, two-line SRAMs 25.0%)
    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

Every own check passes. The strict antenna check, which failed on seven
gate polygons on the GDS of 3d63a15, passes on this one, since the
antenna stage put a diode beside each of the three cells. Its row was
taken out of signoff/pending after this run.

``signoff run signoff/indri_feq.toml --release`` was not run, since the
release bars allow no open item and the routing row is open.

Hand-off on the same database, run in the working checkout while the
sign-off ran: ``make views views-check`` (4 threads),
``make power-figures power-breakdown egress-timing``, then
``make picture``::

    VIEWS PASS: abstract and timing models, 46 pins each; eg_valid at 4.912, 1.785 and 0.249 ns
    VIEWS PASS: netlist, three SPEF files and three SDC files
    VIEWS PASS: 12 views in build/indri_feq/views
    idle            100.0      4.360      0.008      3.598      7.965
    two_lines       750.0     12.773      5.413      6.105     24.290
    workload        750.0     37.429     21.616     13.563     72.609
    peak            332.0     52.353     34.114     19.109    105.576
    EGRESS fast fall: eg_clk at its pin 3.098 ns after the ig_clk edge, data 0.498 ns (eg_data[5]) to 1.274 ns (eg_data[0]) after eg_clk, 8 outputs

The power and egress figures equal those of 3d63a15.

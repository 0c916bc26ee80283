Third whole sign-off
====================

``make -k -j2 signoff NUM_CORES=12`` ran from a clean clone of commit
6bd11e3, with ``build/`` linked to the cache that held the stages. The
stages 5_eco to 6_final had been rebuilt from that commit's files at 8
threads just before (runs/shift-routing.rst); the clone found every stage up
to 6_final up to date by content, built 6_gds again, and ``signoff run``
then ran whole in the func, shift and bist modes at the slow, typical and
fast corners (12 jobs), with the project's own checks beside it. The checks
that reported:

============ ====== =============================================================
check        result figure or first failing item
============ ====== =============================================================
lock         n/a    the clone had no lock folder beside it to compare with
design       pass
size         pass   51,434 synthesized cells (synthesis unchanged)
bench        pass   8 runs
structure    pass
coverage     pass
placement    pass
antenna      pass
parasitics   fail   every net has parasitics; only the pending row had nothing under it
electrical   open   slew 2.521 ns at _49962_/A1 (limit 2.507), capacitance 314.8 fF (limit 300)
slack        fail   see below; removal is new and has no pending row
corners      pass
crossings    pass   14 of 14
equiv        pass
grid         pass
exceptions   pass
clocks       open   link_clk port skew 0.961 ns, shift port skew 1.910 ns, slew 264.9 ps
constrained  pass
sdc          pass
gatesim      pass   16 of 16
macros       pass
mutants      pass
routing      fail   no open net; only the opens pending row had nothing under it;
                    top_layer (pending, 'tool:')
power        pass   workload on the final netlist with its parasitics
ir           pass   0.25% on VDD (3.02 mV), 0.20% on VSS (2.38 mV)
rtl          pass
lvs          fail   26 of 27: every item of the layout passes; only the pending row
                    had nothing under it
drc          pass   no rule error, 10,202 s; 791 pad exit markers inside the pads not counted
goals        pass   49.362 Mtones/s sustained
record       fail   excepted endpoints 2,578 against 2,574 in runs/signoff.csv
============ ====== =============================================================

Slack that failed (func and bist give the same figures)::

    setup/func/slow: -0.20926 ns, u_core.u_ingress_fifo.read_binary[0]$_DFFE_PN0P_/Q to u_core.u_table_ctrl.word_data[14]$_DFFE_PP_/D; 3 of 18967 endpoints miss
    hold/func/fast: -0.072871 ns, u_core.u_trellis.u_tb.item_count[0]$_DFFE_PP_/Q to u_core.u_trellis.u_pack.fill[0]$_DFF_PN0_/SCD; 7 of 18818 endpoints miss
    removal/func/fast: -0.012321 ns, spi_cs_n to u_core.u_spi.edge_count[3]$_DFFE_PP0P_/RESET_B; 5 of 2021 endpoints miss
    output_hold/func/fast: -0.58772 ns, u_core.u_egress_tx.eg_valid$_DFF_PN0_/Q to eg_valid; 13 of 15 endpoints miss
    recovery/shift/slow: -0.15185 ns, rst_n to u_core.u_egress_tx.falling_byte[7]$_DFF_NN0_/RESET_B; 2 of 2094 endpoints miss
    output_setup/shift/slow: -4.9932 ns, u_core.u_egress_tx.falling_byte[7]$_DFF_NN0_/Q to eg_data[7]; 9 of 17 endpoints miss

Shift-mode hold is -0.073 ns fast at the same ``u_pack.fill[0]`` scan data
pin, and shift setup fails only at the egress data outputs.

Against the second whole sign-off (commit 958b65b):

======================================= ================ ================
item                                    958b65b          6bd11e3
======================================= ================ ================
nets without parasitics                 237              0
routing opens                           237              0
LVS items failing (of the layout)       1                0
func setup WNS, slow (ns)               -0.343 (4)       -0.209 (3)
bist setup WNS, slow (ns)               -0.199 (3)       -0.209 (3)
func hold WNS, fast (ns)                -0.042 (3)       -0.073 (7)
removal WNS, fast (ns)                  met              -0.012 (5)
egress output hold, fast (ns)           -0.589           -0.588
shift hold WNS, slow (ns)               -0.194 (2)       -0.028 (2)
shift recovery WNS, slow (ns)           -0.865 (6)       -0.152 (2)
shift eg_data output setup, slow (ns)   -4.899           -4.993
SRAM pin slew, slow (ns)                0.703            within limit
SRAM data output load, slow (fF)        84.5             within limit
link_clk port skew, slow (ns)           1.006 (20)       0.961 (8)
shift port skew, slow (ns)              1.961            1.910
clock slew, typical (ps)                272              264.9
clock insertion, slow (ns)              4.185            4.219
clock skew, slow (ns)                   0.773            0.870
utilization                             57.26%           57.28%
======================================= ================ ================

What moved, and why:

* The nets are all routed: the second ECO round makes every net with pins
  and no wire anew once routing is open (runs/shift-routing.rst). The
  parasitics, routing-opens and LVS pending rows had nothing left under them
  and are removed.
* The trellis root gate's enable meets setup with buffers on its long
  wires. The worst setup path is now the ingress FIFO's read pointer into
  ``u_table_ctrl.word_data``, slowed by delay cells of the shift stage on
  the register's data pin (shift mode times that pin's hold from the FIFO
  storage on the link tree).
* The SRAM pins meet their own slew and capacitance limits with a buffer at
  each pin that broke them. The electrical misses left are three slews
  0.014 ns over 2.507 ns and two loads 14 fF over 300 fF on standard cells.
* The falling-edge ingress registers no longer lead the link clock's port
  skew; 8 of 48 port registers are over the limit instead of 20. The
  falling-edge egress registers (``u_egress_tx.falling_byte``) now give the
  worst figure, for the same cause, since the early tap was given only to
  the ingress side.
* Shift recovery is within 0.152 ns: the shift stage now times the clock
  edits.
* Removal at ``spi_cs_n`` misses by 0.012 ns at the fast corner: the SPI
  tree, with its root delay for shift-mode port skew, clocks
  ``u_spi.edge_count`` 1.171 ns after the edge, and the clear arrives
  through the pad, a delay cell and two gates at 1.110 ns. It was met on
  commit 958b65b with the same root delay; the flow does not repair
  removal, so the reroute decided it.
* Clock skew rose to 0.870 ns and insertion to 4.219 ns (make clock-tree);
  the reroute of 3,711 nets moved the latest and earliest sinks.

The verdict::

    SIGNOFF FAIL indri_feq (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, record; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record was renewed for the exceptions' figures with ``signoff run
signoff/indri_feq.toml --only exceptions --record`` on the same database
(297 s). The other figures in runs/signoff.csv stay those of commit
958b65b, which this run met within the record check's 2%. The run took 184 minutes from the start of 6_gds; the DRC decks
were the last to end.

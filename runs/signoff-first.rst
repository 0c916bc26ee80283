First whole sign-off
====================

``signoff run signoff/indri_feq.toml`` ran whole, in the func, shift and
bist modes at the slow, typical and fast corners, on the routed and filled
database and GDS of commit 31c9f4d (8 jobs, ``--record``). The checks that
reported:

============ ====== =============================================================
check        result figure or first failing item
============ ====== =============================================================
lock         pass
design       pass
size         pass   51,434 synthesized cells
bench        pass   8 runs
structure    pass   5 lockup latches listed
antenna      pass   pad inputs carry no antenna area in their LEF
placement    pass
crossings    pass   14 of 14; rst_n, jtag_trst_n and the BIST results on reason
coverage     pass
equiv        pass   compared with scan_en and test_mode at 0
grid         pass
parasitics   pass
electrical   fail   slew 2.995 ns, capacitance 474 fF, fanout 16 (func, slow)
slack        fail   setup -1.007 ns, hold -0.385 ns, egress output hold -3.007 ns
corners      pass
exceptions   pass
clocks       fail   link_clk port skew 0.973 ns, ingress clock slew 312 ps
constrained  pass
sdc          pass
macros       pass
routing      fail   top_layer: pad and bond pad pins on TopMetal2
gatesim      pass   16 of 16
power        pass   full-load workload on the final netlist with parasitics
mutants      pass
ir           pass   0.25% on VDD (3.0 mV), 0.20% on VSS
rtl          pass   1 of 27,770 points on 20,000 random cycles
lvs          pass   26 of 26, after 4,675 s
drc          fail   fill density and fill spacing (12 of 15 rules items fail)
levels       n/a    no hardened block
goals        pass   49.362 Mtones/s sustained
record       n/a    17 figures written to runs/signoff.csv
============ ====== =============================================================

Slack at each corner in func::

    fail setup/func/slow_1p08V_125C: -1.0072 ns, u_core.u_feq_eq.wb_line[0]$_DFFE_PP_/Q to leaf_clock_gate_169/GATE; 47 of 18960 endpoints miss, by 14.06 ns in all
    fail hold/func/slow_1p08V_125C: -0.38527 ns, u_core.u_trellis.u_tb.delay_address[7]$_DFFE_PN0P_/Q to u_core.u_delay.macro.u_macro/A_ADDR[7]; 92 of 18818 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.16899 ns, u_core.u_trellis.u_tb.u3_balance[5]$_DFFE_PP_/Q to u_core.u_trellis.u_tb.output_index[4]$_DFFE_PN0P_/SCD; 159 of 18818 endpoints miss
    fail output_hold/func/slow_1p08V_125C: -3.0073 ns, u_core.u_egress_tx.eg_valid$_DFF_PN0_/Q to eg_valid; 13 of 15 endpoints miss

The flow's own report of the same database read setup -1.007 ns and hold
-0.385 ns at the slow corner, the same figures. The egress output hold is
new to it, since the flow leaves the egress ports out of repair: the clock
gate that forwards the link clock drives the eg_clk pad directly at drive
strength 1, with a 2.1 ns edge into the pad, so eg_clk arrives 3 ns after
the data::

    1.7427    3.2496 ^ u_core.u_egress_tx.u_forward_gate.u_cell/GCLK (sg13g2_slgcp_1)
    5.2823    8.5319 ^ u_pad_eg_clk/pad (sg13g2_IOPadOut16mA)

In shift mode the misses come from ports that the flow's repair does not
time: scan_in into the first scan flops (hold -3.11 ns, the pin's input
delay of 0 against 4 ns of clock insertion), rst_n into the reset
synchronizers (removal -1.60 ns), and eg_data, whose falling-edge flops
launch half a shift cycle late against the 40% output budget (setup
-5.05 ns).

The routing check's top_layer item counts 46 pad-ring nets on TopMetal2.
Those shapes are the pad cells' and bond pads' own pins: the router had
Metal2 to Metal5 only, and the project's routing-layer check decodes every
routed wire of the 59,999 routed nets and finds none above Metal5. The row
in signoff/pending starts with 'tool:'.

The project's own checks on the same final netlist and database:

=================== ====== ==================================================
check               result figure
=================== ====== ==================================================
scan shift          pass   two chains of 4,078 flops, 0 of 256 bits wrong each
BIST on the netlist pass   clean run passes; a stuck bit in macro 7 logs address 679 bit 11
gating share        pass   97.4%
clock tree          fail   insertion 4.145 ns, skew 0.936 ns (slow, no derate)
utilization         fail   56.83% against 53%
routing layers      pass   every routed wire on Metal5 and below
power ratios        pass   idle cells 7.4%, two-line cells 30.9% and SRAMs 25.0%
=================== ====== ==================================================

The power ratios come from the typical corner with the final SPEF::

    run         window us   cells mW    SRAM mW    pads mW   total mW
    idle            100.0      2.630      0.008      3.624      6.262
    two_lines       750.0     10.977      5.413      5.956     22.345
    workload        750.0     35.520     21.616     12.910     70.046

DRC decks
---------

The drc check ran the kit's decks on the GDS for 9,973 s. The maximum rule
sets reported no error; the density and back-end tables reported these
(items from their reports)::

    444 Pad.fR_M2     Min. recommended M2 exit length is 7.0 um
     91 Pad.fR_TM2    64 each for Pad.fR_M3, M4, M5 and TM1
     57 TM1Fil.c      Min. TopMetal1:filler space to TopMetal1 is 3.0 um
     15 M3Fil.c, M4Fil.c, M5Fil.c
     86 M1Fil.h to M5Fil.h   Min. coverage for any 800 x 800 um area: 25%
      3 M1.j, M2.j, M5.j     Min. global density: 35%

The fill of flow/gds.py covers 5 to 15% of the die on each metal, well
under the deck's 25% in every window and 35% over the die, and some of its
TopMetal1 bars stand closer than 3 um to drawn TopMetal1. The pad exit
rules are recommendations at the pins where the pad cells meet their
wires, and the drc check does not count them. The check failed on the
density and fill spacing rules::

    FAIL  drc          3 of 15 items passed, 9973 s
    SIGNOFF FAIL indri_feq (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical

The run took 166 minutes. It read the pending list as it stood at its
start, before the misses above were listed, so its verdict is FAIL rather
than OPEN. Its figures are in runs/signoff.csv (``--record``): power
35.071 mW at full load, 62,921 timed endpoints, 3.92 m of wire.

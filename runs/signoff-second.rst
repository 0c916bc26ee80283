Second whole sign-off
=====================

``make -k -j2 signoff NUM_CORES=12`` ran from a clean clone of commit
958b65b, with ``build/`` linked to the cache that held the stages. Every
stage up to 6_final was found up to date by content, 6_gds was built again
for the new fill (688 s), and ``signoff run`` then ran whole in the func,
shift and bist modes at the slow, typical and fast corners (12 jobs), with
the project's own checks beside it. The checks that reported:

============ ====== =============================================================
check        result figure or first failing item
============ ====== =============================================================
lock         n/a    the clone had no lock folder beside it to compare with
design       pass
size         pass   51,434 synthesized cells
bench        pass   8 runs
structure    pass
coverage     pass
placement    pass
antenna      pass
parasitics   fail   237 of 61,778 loaded nets without parasitics
electrical   open   slew 0.703 ns at A_MEN, capacitance 344 fF and 84.5 fF at A_DOUT
slack        fail   see below; a pending row (removal) no longer matches a miss
corners      pass
crossings    pass   14 of 14
equiv        pass
grid         pass
exceptions   pass
clocks       open   link_clk port skew 1.006 ns, shift port skew 1.96 ns, slew 272 ps
constrained  pass
sdc          pass
gatesim      pass   16 of 16
macros       pass
mutants      pass
routing      fail   opens: 237 nets; top_layer (pending, 'tool:')
power        pass   workload on the final netlist with its parasitics
ir           pass   0.25% on VDD (3.0 mV), 0.20% on VSS
rtl          pass
lvs          fail   25 of 26: the same 237 open nets
drc          fail   no rule error; only the pending row had nothing under it
levels       n/a    no hardened block
goals        pass   49.362 Mtones/s sustained
record       fail   cell area, hold slack and excepted endpoints moved from runs/signoff.csv
============ ====== =============================================================

Slack that failed::

    setup/func/slow: -0.343 ns, u_core.u_trellis.u_bm.step_valid$_DFF_PN0_/Q to u_core.u_gate_trellis.u_cell/GATE; 4 of 18966 endpoints miss
    hold/func/fast: -0.042234 ns, u_core.u_trellis.u_tb.item_count[0]$_DFFE_PP_/Q to u_core.u_trellis.u_pack.fill[0]$_DFF_PN0_/SCD; 3 of 18818 endpoints miss
    output_hold/func/fast: -0.58948 ns, u_core.u_egress_tx.eg_valid$_DFF_PN0_/Q to eg_valid; 13 of 15 endpoints miss
    setup/bist/slow: -0.199 ns, u_core.u_ingress_fifo.read_binary[0]$_DFFE_PN0P_/Q to u_core.u_table_ctrl.word_data[9]$_DFFE_PP_/D; 3 endpoints miss
    recovery/shift/slow: -0.86476 ns, rst_n to u_core.u_egress_tx.falling_byte[6]$_DFF_NN0_/RESET_B; 6 of 2094 endpoints miss
    hold/shift/slow: -0.19372 ns, scan_lockup_1/Q to u_core.u_spi.reg_write_data[27]$_DFFE_PN0P_/SCD; 2 of 18952 endpoints miss
    output_setup/shift/slow: -4.899 ns, u_core.u_egress_tx.falling_byte[7]$_DFF_NN0_/Q to eg_data[7]; 9 of 17 endpoints miss

Against the first whole sign-off (commit 31c9f4d):

======================================= ================ ================
item                                    31c9f4d          958b65b
======================================= ================ ================
func setup WNS, slow (ns)               -1.007 (47)      -0.343 (4)
func hold WNS, fast (ns)                -0.169 (159)     -0.042 (3)
egress output hold, slow (ns)           -3.007           -0.471
shift hold WNS, slow (ns)               -3.111 (300)     -0.194 (2)
shift removal WNS, slow (ns)            -1.603 (21)      met
shift recovery WNS, slow (ns)           -0.193 (2)       -0.865 (6)
shift eg_data output setup, slow (ns)   -5.050           -4.899
electrical fanout                       16 at 4 buffers  met
link_clk port skew, slow (ns)           0.973            1.006
shift port skew, slow (ns)              2.616            1.961
clock slew, typical (ps)                312              272
nets without parasitics                 0                237
DRC rule items failing                  12               0
======================================= ================ ================

The shift-mode hold and removal misses went with the shift stage, and the
fanout misses with the split clock buffers. The 237 unrouted nets are the
shift stage's: the second ECO round removed their old wires, but its
incremental global routing, opened in its own session, knew nothing of
nets changed before it opened, so they were never routed. The router still
reported 0 violations, since it saw no guides for them. Commit 98e0dba
marks those nets after routing opens and makes the stage stop on any net
left without wires (runs/shift-and-second-eco.rst).

The shift-mode recovery miss grew because the ig_clk pad buffer came in the
second round, after the shift stage had repaired: the falling edge reaches
the egress flops about 0.9 ns earlier. The link clock's port skew did not
improve with that buffer, so the late falling-edge ingress registers have
another cause, still to be found in the tree below the pad.

The routing check's top_layer item was tried again with signoff 1.6d and
counts the same 46 pad-ring nets on TopMetal2. The project's routing-layer
check finds all 61,541 routed nets on Metal5 and below.

The project's own checks on the same final netlist and database:

=================== ====== ==================================================
check               result figure
=================== ====== ==================================================
scan shift          pass   both chains
BIST on the netlist pass   clean run passes; a stuck bit in macro 7 logs address 679 bit 11
gating share        pass   97.4%
clock tree          fail   insertion 4.185 ns, skew 0.773 ns (slow, no derate)
utilization         fail   57.26% against 53%
routing layers      pass   every routed wire on Metal5 and below
power ratios        pass   idle cells 7.6%, two-line cells 31.1% and SRAMs 25.0%
=================== ====== ==================================================

The power ratios come from the typical corner with the final SPEF, in which
the 237 unrouted nets carry no wire::

    run         window us   cells mW    SRAM mW    pads mW   total mW
    idle            100.0      2.750      0.008      3.598      6.356
    two_lines       750.0     11.179      5.413      5.931     22.522
    workload        750.0     35.967     21.616     12.885     70.468

DRC decks
---------

The drc check ran the kit's decks for 9,696 s and found no error. The
density deck's report on the new fill::

    Activ      Density % = 35.25%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 46.16%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 39.25%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 49.16%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 52.08%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.62%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 43.82%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 39.64%  [Min = 25.00%,  Max = 70.00%]

with no window marker, and the fill spacing rules reported nothing. The
check failed on its own pending row only::

    FAIL  drc          3 of 4 items passed, 9696 s
            fail pending/rule/*: nothing fails under the pending row indri_feq:drc:rule/*: remove the row
            note: not counted: 791 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Verdict
-------

::

    SIGNOFF FAIL indri_feq (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, record; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The slack and drc checks also failed on pending rows under which nothing
failed any more (removal, DRC rules); both rows are removed. The record
check failed on figures that moved since the first run, and runs/signoff.csv
was renewed from this database with ``--only placement,exceptions,slack
--record``. The run took 170 minutes, 6_gds included.

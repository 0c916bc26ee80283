Shift-mode repair and the second ECO round
==========================================

The whole sign-off of commit 31c9f4d failed shift-mode hold by 3.11 ns on
300 endpoints and shift-mode removal by 1.60 ns. The flow times only the
functional mode, in which the four clock domains are asynchronous and
``scan_in`` and ``rst_n`` carry no hold or removal check. In shift mode all
four clock pins take one 20 MHz clock, so register paths between domains
(SPI write data into the core registers, ingress FIFO storage into the table
controller, Gray pointers into their synchronizers), the path from
``scan_in`` into the first flop of each chain and the reset bypass from
``rst_n`` all get hold or removal checks there. Scan enable is left free in
the flow, so the chains inside one domain were already repaired.

The flow now has a stage of its own for this (flow/shift.tcl, stage
5_shift) between the first round's extraction (5_extract) and the second
ECO round, which became the final stage (flow/eco2.tcl, stage 6_final). The
runs below used 8 threads on commit 958b65b, but for the trial at the end.

Shift stage
-----------

The stage reads the shift constraints alone on the 5_extract database and
its extraction. Outputs launched on the falling edge (egress data, TDO) are
left out of its repair, since no sizing can meet their shift-mode budget
(see below). Before repair, the TCK and SPI trees get two delay cells and a
buf_8 each at their roots. Their flops were clocked 2.6 ns before the mean
of the shift-mode port registers in the first sign-off, against a limit of
1.5 ns. On entry::

    Timing slow: setup WNS -5.050 TNS -33.59, hold WNS -3.111 TNS -347.21
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -1.377 TNS -164.58

One hold pass left 15 endpoints (RSZ-0064), and a second one cleared them.
The stage added 928 delay cells and resized one cell in 74 s::

    [INFO RSZ-0046] Found 824 endpoints with hold violations.
        final |       0 |       9 |            0 |    +0.4% |  -1.651 |  -4.239 | u_core.u_snr_est.square_i[42]$_DFFE_PP_/SCD
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
        final |       0 |      17 |            0 |    +0.0% |   0.050 |   0.000 | u_core.u_table_ctrl.burst_last[3]$_DFFE_PP_/SCD
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.052 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.050 TNS 0.00

In a first attempt the setup repair crashed in the global router's net
callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``) when it resized a
cell, because global routing had not been opened in the session. The stage
now opens incremental global routing before it repairs. A later run wrote
nets named like the cells that drive them, and Verilator refused the
netlist, so the root nets now have names of their own.

Second ECO round
----------------

The round starts from the shift stage's database with the 5_extract
extraction and treats the shift stage's cells as its own changes. Functional
timing on entry was the first round's, with hold already met::

    Timing slow: setup WNS -1.007 TNS -19.82, hold WNS 0.053 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.050 TNS 0.00

Before the round's own repair it

* puts a buf_16 in the core beside the ``ig_clk`` pad. The pad drove 1.4 mm
  of wire (about 300 fF), and its falling edge took 1.2 ns at the slow corner
  against 0.2 ns for the rising one, which clocked the falling-edge ingress
  registers 1 ns late (port skew 0.973 ns in the first sign-off);
* splits nine clock buffers: four root buffers of small trees with 16 sinks
  each, and five leaf buffers whose sinks spread over 1,070 to 2,000 um of
  width and height, one of them (``clkbuf_4_11__f_ig_clk_core_regs``, 1,777 um
  wide) behind the clock slew miss at the ingress registers;
* balances the tree (20 and 3 delay cells) and repairs with margins: slew
  and capacitance 20% (89 buffers, 16 cells resized), setup 0.2 ns (85 cells
  resized), hold 0.1 ns (724 delay cells).

The round then added or resized 1,881 cells and rerouted 3,520 nets in
2,301 s. Detailed routing ended with 0 violations, and two antenna rounds
took 17 faults to 1 and then 0. The final extraction reads::

    Clock core_clk slow: insertion 4.394 ns, earliest 3.594 ns, skew 0.800 ns over 6944 sinks
    Clock core_clk fast: insertion 1.912 ns, earliest 1.586 ns, skew 0.326 ns over 6944 sinks
    Timing slow: setup WNS -0.816 TNS -1.60, hold WNS 0.018 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.042 TNS -0.06

The worst setup path of the flow's own report runs from ``rst_n`` through the
test-mode reset bypass to an antenna diode on the datapath reset tree,
against the 9.7 ns bound on ``rst_n``. It passes the shift stage's delay
cells, and it exists only while ``test_mode`` is free, as the flow leaves it.
The trellis root gate's enable is next at -0.34 ns (-0.743 ns before).

=============================== ============== ============== ============
figure (slow corner)            first round    second round   limit
=============================== ============== ============== ============
setup WNS, flow's report (ns)   -1.007         -0.816         0
hold WNS, fast corner (ns)      -0.169         -0.042         0
clock insertion (ns)            4.353          4.394          3.5
clock skew (ns)                 0.972          0.800          0.7
utilization after routing       56.83%         57.26%         53%
=============================== ============== ============== ============

Nets left without wires
-----------------------

The whole sign-off of this database (runs/signoff-second.rst) found 237
nets without parasitics, and a check of the database confirmed that they
have no wires at all. Each is a net that the shift stage created: between
two of its delay cells, from the TCK pad to the first root delay cell, or
from a hold cell to existing loads. The second round removed no wire of
theirs, since they had none, and its incremental global routing, opened
in its own session, routes only nets that it saw change. Nets made in
the shift stage's session are not among them. The router reported 0
violations because it had no guides for them.

A trial of the round that connected every pin of the shift stage's cells
again after routing opened (commit 98e0dba, in a separate build folder on
4 threads) ran 6,174 s to 0 router and 0 antenna violations, and then the
round's new stop condition failed on the same nets::

    6_final route: 3519 nets, 0 violations
    Error: eco2.tcl, 142 237 nets without wires, such as u_pad_jtag_tck_root_net_0 net15861 net15862 net15916 net15917

The reconnection is taken out again (commit 22bdab3). The stop condition
stays, now at the end of the routing step that every ECO round shares
(flow/eco_round.tcl). It fails on the database of commit 958b65b (237
nets) and passes on the first round's 5_eco database, so ``make`` stops
at 6_final until the shift stage legalizes and routes its own changes in
its own session.

Not done here: that routing, the egress outputs' functional hold, and the
falling-edge outputs in shift mode, which need a decision on the RTL or on
the constraint rather than repair (signoff/pending). The ig_clk pad buffer
and the clock splits also belong ahead of the shift stage, since they
moved the clock after it had repaired.

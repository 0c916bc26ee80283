Routing the shift stage's cells, and clock edits before shift repair
===================================================================

The final database of commit 958b65b had 237 nets without wires, all made
by the shift stage (runs/shift-and-second-eco.rst). This record gives the
cause, the fix and the runs of commit 6bd11e3 that rebuilt 5_eco to 6_final
with it, all at 8 threads. The whole sign-off of that commit is in
runs/signoff-third.rst.

Cause of the unrouted nets
--------------------------

Incremental global routing (``global_route -start_incremental``) learns of
a net through the database's callbacks: a net made, a pin connected or a
wire removed while it is open. The second ECO round opens it in its own
session, on a database in which the shift stage had already made its nets,
so those nets had no guides and the detailed router never saw them.
Connecting their pins again once routing was open did not help (trial
98e0dba). A probe on the shift stage's database of commit 958b65b that
opened routing, made each net with pins and no wire anew (same name, type
and pins), and closed routing gave guides to all of them::

    guided 932 of 932

The second round (flow/eco2.tcl) now does the same with every such net
right after routing opens. On the run below it made 1,019 nets anew, the
round's stop condition (a net with pins and no wire stops the round) passed,
and the final database has no net without wires.

Clock edits ahead of the shift stage
------------------------------------

The ``eg_clk`` and ``ig_clk`` pad buffers and the splits of clock buffers
with more than eight sinks or sinks spread over more than 1 mm moved from
the second round into the shift stage, ahead of its repair, so that the
shift-mode repair times the tree as it stays. With the pad buffer added
after it, shift recovery had failed by 0.865 ns in the whole sign-off of
commit 958b65b. The same nine buffers were split as before.

Falling-edge ingress registers
------------------------------

The link clock's port skew failed at 1.006 ns (limit 0.6) with the
falling-edge registers ``u_ingress_rx.upper_half`` 1 ns after the mean.
A clock path from the routed database of commit 958b65b at the slow corner
shows the cause in the input pad: its falling output took 0.90 ns, where its
rising output took about 0.3 ns, and every falling-edge register has an
inverter of its own at a leaf of the tree::

    0.03   10.03 v ig_clk (in)
    0.90   10.94 v u_pad_ig_clk/p2c (sg13g2_IOPadIn)
    0.19   11.13 v ig_clk_driver/X (sg13g2_buf_16)
    ... ten buf_16 levels of about 0.12 ns ...
    0.13   12.41 v clkbuf_4_12__f_ig_clk_core_regs/X (sg13g2_buf_16)
    0.16   12.57 ^ _84568__13361/Y (sg13g2_inv_1)
    0.00   12.57 ^ u_core.u_ingress_rx.upper_half[5]$_DFF_N_/CLK (sg13g2_sdfrbpq_1)

The twelve inverters now take the clock from two buf_8
(``ingress_fall_tap_1`` and ``_2``, six inverters each, at the centre of
their group), fed straight from the pad buffer. Before routing, with the new
wires not yet extracted, ``upper_half[5]`` was clocked at 1.20 ns after the
falling edge and ``word_data[5]``, a rising-edge register, at 1.24 ns after
the rising edge; the input setup slack of ``upper_half[5]`` fell from 1.39
to 0.54 ns.

Clock-gate enables and SRAM pins
--------------------------------

The trellis root gate's enable failed setup by 0.343 ns in the whole
sign-off of commit 958b65b. Its path runs through a nand3_1, a nor3_2 and a
nand3b_1 that each drove 115 to 133 fF of wire, 1.4 to 2.0 ns a stage.
repair_timing listed the gate as its worst endpoint and left it at
-0.154 ns: those cells have no stronger size and it buffered none of them.
The second round now gives each stage over 0.8 ns on the worst path to any
clock gate's enable with under 0.2 ns of slack a buf_4 beside its driver.
On this run that was twelve stages on four gates::

    Gate enable leaf_clock_gate_167: fanout15461/X took 1.78 ns, buffered
    Gate enable leaf_clock_gate_184: _44010_/Y took 1.58 ns, buffered
    Gate enable u_core.u_gate_trellis.u_cell: _48258_/Y took 1.91 ns, buffered

The SRAM pins' own limits (0.595 ns of input slew, 64 fF on a data
output) were broken at three inputs and about ten outputs, and
repair_design mends neither. A data output over 56 fF (a tenth of margin
for the reroute) now gets a buf_2 at its pin, an input over its slew limit
a buf_4 beside it. On this run: ``A_MEN`` of u_tab_a0, ``A_BIST_ADDR[5]``
of u_delay and 23 data outputs.

Shift stage (5_shift), 109 s
----------------------------

Entry timing is that of the first round's extraction, before the clock
edits::

    Timing slow: setup WNS -5.050 TNS -33.59, hold WNS -3.111 TNS -347.21
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -1.377 TNS -164.58

Setup repair started from -1.579 ns at ``upper_half[5]`` (the early tap
clocks the falling-edge registers about 1 ns sooner, and shift mode gives
their inputs the test modes' budget), resized 40 cells and left it at
-0.496 ns. Two hold passes cleared 830 endpoints, and a last setup pass
resized 2 cells and left no setup violation::

    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.052 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.050 TNS 0.00

The stage changed 1,055 cells, 1,032 of them delay cells of the hold
repair (5_shift.changes). RSZ-0032 reported 20 and 73 inserted hold
buffers for the two passes; those figures are not the cell count, and the
message of commit 24c6c11, which quoted "93 hold buffers, not 928" from a
probe, was wrong: the stage needs about as many delay cells as before
(928 on commit 958b65b).

Second ECO round (6_final), 4,060 s
-----------------------------------

Entry timing (the clock edits' new nets have no parasitics yet)::

    Timing slow: setup WNS -1.587 TNS -25.80, hold WNS 0.053 TNS 0.00
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.034 TNS 0.00

Balance added 20 and 3 delay cells; repair with margins inserted 74 buffers
and resized 16 cells for slew and capacitance, resized 74 cells and swapped
pins on 46 for setup, and inserted 721 hold buffers at a 0.1 ns margin. The
round's own repair then found 2 setup endpoints (2 cells resized) and no
hold violation. In all, 1,995 cells were added or resized and 3,711 nets
rerouted. Detailed routing ended with 0 violations; antenna repair took 25
nets to 2 and then 0 in three rounds. The flow's final extraction reads::

    6_final route: 3711 nets, 0 violations
    Clock core_clk slow: insertion 4.430 ns, earliest 3.528 ns, skew 0.902 ns over 6944 sinks
    Clock core_clk fast: insertion 1.911 ns, earliest 1.546 ns, skew 0.365 ns over 6944 sinks
    Timing slow: setup WNS -0.209 TNS -0.44, hold WNS -0.028 TNS -0.04
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS -0.073 TNS -0.25

The worst setup path (-0.21 ns) runs from the ingress FIFO's read pointer
into ``u_table_ctrl.word_data[14]`` through delay cells that the shift stage
put on the register's data input: in shift mode the FIFO's storage, on the
link tree, feeds that register, on the core tree, 2.2 ns later, and the hold
check of the data pin stands there as well, since the scan flop's Liberty
puts no condition on it. The second (-0.14 ns) is ``rst_n`` into an antenna
diode through the test-mode bypass, which exists only with ``test_mode``
free. Hold misses of 0.01 to 0.07 ns remain at the fast corner
(``u_pack.fill[0]``, the SPI data and chip-select inputs).

The flow's STA counts antenna diodes as fanout (``clkbuf_5_5_0`` of the FEQ
tree drives 25 diodes, 5 delay cells and an inverter); sign-off counts the
six cells only.

Not changed here, and open: egress output hold, shift port skew, the clock
slew at the trellis leaves, clock insertion and skew, and utilization
(runs/signoff-third.rst and signoff/pending give the figures and causes).

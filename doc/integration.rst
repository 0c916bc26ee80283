Indri-FEQ integration notes
===========================

Indri-FEQ is a flat chip in IHP SG13G2: a square die of 3,333.96 um with a
seal ring, 64 pads with 70 um bond pads, a core of 2,630.88 um that holds
twelve single-port SRAM macros and about 51,000 standard cells, and a core
clock of 103 MHz. These notes give what chip and board integration need
from it: pins, supplies, clocks, port timing, test, power and the hand-off
views.

Sign-off, power, IR, the egress table, the views and the misses below come
from the final database of release 1.4.2 and its whole sign-off
(runs/release-1.4.2.rst). Other figures come from
earlier releases, whose port chains and pads are built by the same
scripts, and name the commit that gave them. The misses and
estimates that integration must know of are listed at the end.

Pinout
------

Positions are the centres of the pad cells along their side, from the
placed database of the rebuild (its shift stage, commit d1b8f58; pads do
not move after the floorplan), in um from the die's lower left corner: along x on the
south and north sides, along y on the west and east sides. Each side lists
its pads from the corner it starts at.

======= ===== ========================= ====================== ======================
side    order pad                       cell                   position (um)
======= ===== ========================= ====================== ======================
south   1     clk                       sg13g2_IOPadIn         588
south   2     rst_n                     sg13g2_IOPadIn         896
south   3-6   VDD, VSS, VDD, VSS        sg13g2_IOPadVdd, Vss   1,204 to 2,128
south   7-8   IOVDD, IOVSS              sg13g2_IOPadIOVdd, Vss 2,436 and 2,744
west    1     ig_clk                    sg13g2_IOPadIn         418
west    2-13  ig_data[0] to ig_data[11] sg13g2_IOPadIn         556 to 2,074
west    14-15 ig_valid, ig_frame        sg13g2_IOPadIn         2,212 and 2,350
west    16-19 VDD, VSS, IOVDD, IOVSS    supply                 2,488 to 2,902
east    1     eg_clk                    sg13g2_IOPadOut16mA    425
east    2-9   eg_data[0] to eg_data[7]  sg13g2_IOPadOut16mA    570 to 1,585
east    10    eg_valid                  sg13g2_IOPadOut16mA    1,730
east    11-13 eg_line[0] to eg_line[2]  sg13g2_IOPadOut16mA    1,875 to 2,165
east    14    eg_frame                  sg13g2_IOPadOut16mA    2,310
east    15-18 VDD, VSS, IOVDD, IOVSS    supply                 2,455 to 2,890
north   1-3   spi_sclk, spi_cs_n,       sg13g2_IOPadIn         418 to 694
              spi_mosi
north   4     spi_miso                  sg13g2_IOPadOut16mA    832
north   5-7   jtag_tck, jtag_tms,       sg13g2_IOPadIn         970 to 1,246
              jtag_tdi
north   8     jtag_tdo                  sg13g2_IOPadOut16mA    1,384
north   9-13  jtag_trst_n, test_mode,   sg13g2_IOPadIn         1,522 to 2,074
              scan_en, scan_in[0],
              scan_in[1]
north   14-15 scan_out[0], scan_out[1]  sg13g2_IOPadOut16mA    2,212 and 2,350
north   16-19 VDD, VSS, IOVDD, IOVSS    supply                 2,488 to 2,902
======= ===== ========================= ====================== ======================

The south side runs west to east, the west and east sides south to north,
and the north side west to east. The pad pitch is 308 um on the south side,
138 um on the west and north sides and 145 um on the east side. Ports are
described in the interface specification (Ports).

Every input is an ``sg13g2_IOPadIn`` (0.22 pF at the pad, 3.5 ns maximum
input transition in the kit's Liberty) and every output an
``sg13g2_IOPadOut16mA`` with 16 mA of drive. No pad is bidirectional.
``test_mode`` and ``scan_en`` must be held low on the board in functional
use.

Supplies
--------

======== ============================= ============ ===================
net      pads                          nominal      corners timed
======== ============================= ============ ===================
VDD      5 x sg13g2_IOPadVdd           1.20 V       1.08 V and 1.32 V
VSS      5 x sg13g2_IOPadVss           0 V
IOVDD    4 x sg13g2_IOPadIOVdd         3.3 V        3.0 V and 3.6 V
IOVSS    4 x sg13g2_IOPadIOVss         0 V
======== ============================= ============ ===================

The core pads are two pairs on the south side and one pair on each other
side. They feed a core ring on TopMetal1 and TopMetal2, from which the grid
reaches the cells and macros. Each side has one I/O supply pair. The
abstract also lists the core ring's and grid's TopMetal2 stripes as ports
of VDD and VSS. The supply is bonded at the pads alone.

The sign-off corners are slow (1.08 V core, 3.0 V I/O, 125 C), typical
(1.20 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C). The fast SRAM
timing comes from the kit's -55 C view, the nearest that it ships.

Board load
----------

Timing assumes 5 pF on every output and an input driven like an
``sg13g2_IOPadOut16mA`` pad. The 5 pF lie above the output pad's Liberty
``max_capacitance`` (2.1 pF at the slow corner) but inside its delay tables,
which reach 15 pF. A larger load slows every output edge, and the egress
interface below has no margin for it.

Clocks
------

========== ================ ============== =========== ===================================
clock      pin              func, bist     shift       relation
========== ================ ============== =========== ===================================
core_clk   clk              103 MHz        20 MHz      asynchronous to the others
link_clk   ig_clk           46.8 to 50 MHz 20 MHz      from the line DSP, asynchronous,
                                                       clk / 2.2 to clk / 2.06
egress_clk eg_clk (output)  as ig_clk      stopped     ig_clk forwarded through one clock
                                                       gate and the pad
spi_clk    spi_sclk         25 MHz         20 MHz      runs only inside SPI frames
tck        jtag_tck         10 MHz         20 MHz      asynchronous
========== ================ ============== =========== ===================================

``clk`` must run at 2.06 to 2.2 times the frequency of ``ig_clk`` (``ig_clk``
46.8 to 50 MHz with ``clk`` at 103 MHz). At a lower ratio the ingress FIFO
can overflow, and at a higher one the egress FIFO, and both lose words
without notice (specification, Sizes and margins). The SPI and TCK
frequencies are maxima. In func and bist every clock is asynchronous to the
others, and all crossings go through synchronizers or Gray-pointer FIFOs,
so no phase relation is needed at the pins. In shift the tester drives
``clk``, ``ig_clk``, ``spi_sclk`` and ``jtag_tck`` from one 20 MHz
scan clock, and ``eg_clk`` stays low.

``eg_clk`` leaves on the east side beside the egress data, and the egress
outputs are timed against it at the pins. The table gives, at each corner
without on-chip variation, the delay of ``eg_clk`` at its pin after the
``ig_clk`` edge at its pin, and the earliest and latest change of an egress
output after that ``eg_clk`` edge, on the final database of release 1.4.2
(``make egress-timing``).
The rising edge launches all 13 outputs, the
falling edge the eight data pins. Each output passes a fixed chain of three
delay cells and a buf_8 ahead of its pad, sized one corner at a time so that
no output changes before the ``eg_clk`` edge that launched it.

====== ===== =============== ============================================
corner edge  eg_clk delay    outputs change after eg_clk
====== ===== =============== ============================================
slow   rise  6.856 ns        1.828 ns (eg_line[1]) to 3.192 ns (eg_data[1])
slow   fall  7.587 ns        1.446 ns (eg_data[7]) to 2.650 ns (eg_data[1])
typ    rise  4.247 ns        0.936 ns (eg_line[1]) to 1.934 ns (eg_data[1])
typ    fall  4.570 ns        0.875 ns (eg_data[7]) to 1.772 ns (eg_data[1])
fast   rise  2.957 ns        0.506 ns (eg_line[1]) to 1.228 ns (eg_data[1])
fast   fall  3.058 ns        0.566 ns (eg_data[7]) to 1.226 ns (eg_data[1])
====== ===== =============== ============================================

The receiver captures each half on the edge after its launch: at the slow
corner the latest output settles 7.5 ns before the falling edge that
follows a rising one (half a period of 10 ns, widened to 10.731 ns by the
falling edge's later pad delay) and holds at least 1.446 ns past the edge
that launched it (0.506 ns at the fast corner). The 7.587 ns against 6.856 ns at the slow corner shortens
the low phase of ``eg_clk`` at its pin to 9.269 ns. On the database of
commit 6bd11e3, without the delay chains, outputs changed up to 0.313 ns
before their launching edge at the fast corner (sign-off read egress output
hold -0.588 ns there).

Reset
-----

``rst_n`` resets the whole chip. It is asserted asynchronously and released
through one reset synchronizer per clock domain, so ``clk`` and ``ig_clk``
must run for the core and link domains to leave reset. After ``rst_n``
rises the core leaves reset at the second rising edge of ``clk`` and the
link domain at the second rising edge of ``ig_clk``. A header captured at
the third rising ``ig_clk`` edge or later is received. ``spi_cs_n`` must
stay high while ``rst_n`` is low, and an SPI frame may start 100 ns after
``rst_n`` rises. ``jtag_trst_n`` resets the TAP alone, and a BIST run goes
on through it.

We expect the board to hold ``rst_n`` and ``jtag_trst_n`` low until both
supplies and ``clk`` are stable, with ``test_mode`` and ``scan_en`` low,
and to start SPI and JTAG traffic only after the intervals above.
CONTROL.DATAPATH and CONTROL.LINK reset parts of the chip under host
control (interface specification, Registers).

Port timing
-----------

The budgets at the pins are the specification's, and every clock edge is
taken at its own pin.

========== ====================== =============================================
interface  pins                   timing at the pins
========== ====================== =============================================
ingress    ig_data, ig_valid,     DDR on ig_clk: launched on each edge, valid
           ig_frame               at most 4.5 ns after it, held 0 ns, captured
                                  on the opposite edge
egress     eg_data, eg_valid,     DDR on eg_clk: valid from 4.0 ns before each
           eg_line, eg_frame      eg_clk edge after the launch, held 0 ns past
                                  the launching edge (figures above)
SPI        spi_mosi, spi_cs_n     sampled on rising spi_sclk, valid at most
                                  18 ns after the previous rising edge
SPI        spi_miso               changes after rising spi_sclk, valid at most
                                  20 ns after it, sampled on the next rising edge
JTAG       jtag_tdi, jtag_tms     sampled on rising jtag_tck, valid at most
                                  40 ns after the previous rising edge
JTAG       jtag_tdo               changes after falling jtag_tck in functional
                                  use, valid 40 ns before the next rising edge
reset      rst_n, jtag_trst_n     asynchronous, released as described above
========== ====================== =============================================

``ig_valid`` and ``ig_frame`` hold for the whole link cycle. The formats of
the words and frames are given in the interface specification (Ingress,
Egress, SPI).

Test
----

============= ========= ========= ===============================================
state         test_mode scan_en   effect
============= ========= ========= ===============================================
functional    0         0         normal operation
scan shift    1         1         every flop shifts and every clock gate is open
scan capture  1         0         flops capture, resets come straight from rst_n,
                                  root and macro clock gates are open
============= ========= ========= ===============================================

Every flop is a scan flop on one of two chains, traced on the final netlist
of release 1.4.2 by ``tests/scan_shift/trace_chains.tcl``, the first step
of ``make scan-shift``, which then shifts both chains through and passes:

======= ========== =========== =============================== =========== ============
chain   input      output      elements                        inversion   shift cycles
======= ========== =========== =============================== =========== ============
0       scan_in[0] scan_out[0] 4,122 flops, 5 lockup latches   none        4,121
1       scan_in[1] scan_out[1] 4,122 flops                     none        4,122
======= ========== =========== =============================== =========== ============

A lockup latch adds no shift cycle. Chain 0 starts with its falling-edge
flops, and a bit passes from the last of them to the first rising-edge flop
in half a cycle, so that chain takes one cycle fewer than it has flops. A
full load or unload takes 4,106 cycles, 205.3 us at the 20 MHz shift clock.
In shift every input may
change up to 20 ns after a rising edge of the scan clock, and every output
is valid 20 ns before the next one.

In test mode the synchronized resets are bypassed to ``rst_n``, ``eg_clk``
is stopped, and the falling-edge half of each egress data pin is held at
zero. The egress pins thus change only after rising edges of the scan
clock, once per tester cycle, and ``eg_data`` shows the rising-edge
register alone. ``jtag_tdo`` comes from the TAP's rising-edge shift bit in
test mode, while in functional use it launches on the falling edge of
``jtag_tck``. The tester samples the same bit on the next rising edge in
both. ``make test-mode-outputs`` checks this on the RTL, and with
``NETLIST=build/indri_feq/6_final.v`` on the final netlist.

The root and macro clock gates stand open in test mode, since their
wrappers take ``scan_en | test_mode`` as test enable. The gates that
synthesis infers from register enables open only with ``scan_en``, so in
capture their registers keep their enables, as in the RTL. A test pattern
set must model the root and macro gates as open in test mode.

JTAG and BIST
~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

====== =========== ====== =====================================================
code   instruction length data register
====== =========== ====== =====================================================
0001   IDCODE      32     0x1F4ED001, the instruction after a TAP reset
1000   BIST_START  1      a 1 at Update-DR requests a run
1001   BIST_STATUS 16     0 running, 1 done, 2 start refused, 3 pass,
                          15:4 fail of macros 0 to 11
1010   BIST_LOG    204    for macro k, bits 17k+16 : 17k hold
                          {fail, address[9:0], bit[5:0]} of its first failing read
1111   BYPASS      1      also every unlisted code
====== =========== ====== =====================================================

Registers shift least significant bit first. Macros are numbered 0 to 3 for
``u_coef0`` to ``u_coef3``, 4 ``u_tab_a0``, 5 ``u_tab_a1``, 6 ``u_tab_b0``,
7 ``u_tab_b1``, 8 ``u_snr0``, 9 ``u_snr1``, 10 ``u_surv`` and 11
``u_delay``. A 256-word macro gives its address in bits 7:0.

A BIST run goes as follows:

1. Leave every line disabled (the state after reset). A request while a
   line is enabled, a sweep or swap completion runs or the pipeline holds
   data sets the start-refused bit and runs nothing.
2. Load BIST_START and shift a 1 through Update-DR.
3. Wait for the run, about 20,500 core cycles (199 us at 103 MHz, or
   2,000 TCK cycles at 10 MHz).
4. Load BIST_STATUS and shift its 16 bits until done is set. Pass is set
   when no macro failed.
5. Load BIST_LOG and shift 204 bits for the first failing address and bit
   of each macro that failed.
6. Reload the tables and enable the lines again, since a run leaves every
   macro's contents undefined.

All twelve macros run March C- at core speed in parallel, first on a
background of zeros and then of ones. The BIST enable of the macros is high
for 20,482 core cycles (2 x 10 x 1,024 operations and one cycle on each
side), and 20,545 core cycles pass from the start of the BIST_START data
scan until the last macro leaves BIST (20,544 in some runs, as TCK and
``clk`` drift against each other). The bench's own sequence takes 2,308 TCK
cycles from the BIST_START instruction to the end of the log scan, with a
status poll every 50 TCK. These counts come from the netlist bench's
counters in ``make bist-netlist`` and ``make bist-netlist-faults`` on the
final netlist, in the whole sign-off runs of commits 08c8b0b, b4cac3c,
3d63a15, eebe781, b0d47e1 and ad3169c (runs/signoff-fifth.rst,
runs/signoff-sixth.rst, runs/signoff-seventh.rst, runs/signoff-eighth.rst,
runs/release-1.4.rst and runs/release-1.4.1.rst, the same counts).

Both targets pass on that netlist. ``make bist-netlist`` runs a clean run
on all twelve macros and a run with three stuck bits in ``u_tab_b1``.
``make bist-netlist-faults`` runs each macro in turn with one stuck bit
from ``tests/cases/bist_stuck_bits.txt``, at its own address and bit and of
either value, and every run logged exactly that address and bit for its
macro and no failure for the other eleven. ``make bist-netlist-faults-bad``
runs it with macro models that lose address bit 4 and fails as it should,
with ``u_coef3`` logging address 16 bit 0 and every other macro failing.

Power and IR drop
-----------------

Power is taken at the typical corner from the final netlist with its
extracted parasitics and the activity of the testbench's own runs
(``make power-figures``, which runs the power-ratios runs and the peak run,
on the final database of release 1.4.2: the gate-level model's build, then
the four runs). Standard cells
are OpenSTA's sequential, combinational and clock groups. The SRAM figures
rest on the macros' Liberty power tables, with the clock pin energy counted
per edge (own checks, Power ratios). Power is in mW, and the SRAM and total
columns are estimates.

========== ======= ======== ======== ======== ========= ======================== ========================
run        window  cells    SRAMs    pads     total     share of full load       target
========== ======= ======== ======== ======== ========= ======================== ========================
idle       100 us  2.775    0.008    3.598    6.381     cells 9.2%               cells at most 15%, met
two_lines  750 us  9.769    5.413    6.153    21.335    cells 32.3%, SRAMs 25.0% cells at most 40% and
                                                                                 SRAMs at most 35%, met
workload   750 us  30.232   21.616   13.790   65.638    full load
peak       332 us  42.758   34.114   19.255   96.127    cells 141%, SRAMs 158%   none
========== ======= ======== ======== ======== ========= ======================== ========================

The peak run sends back-to-back bursts at the link rate and decodes
49.362 Mtones/s, 1.51 times full load. Most of the idle pad power is
``eg_clk`` forwarding the link clock into 5 pF.

Static IR drop comes from the sign-off command's ir check alone, which
drops the power of the workload run's full-load window onto the grid from
the supply pads, with each SRAM's clock-pin energy counted by the state of
its enables (signoff/indri_feq.toml). On release 1.4.2 that power is
70.23 mW, pads included, whose current the check leaves out (on release
1.4.1, 69.44 mW with 26.10 mW in the macros and 12.89 mW in the pads; the
split was not read for release 1.4.2). The limit is 2% at 1.25 times full-load
power, and 1.6% in the sign-off run at full load.

========================================= ============ ============ =========
load                                      VDD          VSS          limit
========================================= ============ ============ =========
sign-off ir check, full load              0.465%       0.362%       1.6%
                                          (5.58 mV)    (4.35 mV)
1.25 x full load (scaled)                 0.581%       0.453%       2%
========================================= ============ ============ =========

Static drop is linear in the currents, so the second row is the first
scaled. The macro figure counts the timer's own share of the clock pins
twice, about 4.7 mW, which errs high.

Hand-off views
--------------

``make views`` writes the views from the final database, each corner in an
OpenROAD session of its own, into ``build/indri_feq/views``. It copies the
GDS of the 6_gds stage, so it runs after ``make gds``, as ``make`` with no
target does. ``make views-check`` reads each view back and fails if one is
missing or does not load.

====================== ====================================== ===============================
file                   content and source                     read back by
====================== ====================================== ===============================
indri_feq.gds          the filled GDS with its seal ring      KLayout: one top cell, the
                       (6_gds stage)                          abstract's outline, every SRAM
                                                              and pad of the netlist placed
indri_feq.lef          abstract, pins on the bond pads,       OpenROAD, on a test top that
                       obstruction over the die               instantiates indri_feq
indri_feq_slow.lib,    timing model per corner                OpenROAD, on the same test top:
_typ.lib, _fast.lib    (write_timing_model, func mode)        every pin, and eg_valid timed
                                                              slowest at the slow corner
indri_feq.v            final netlist                          OpenSTA, linked with the kit's
                                                              Liberty
indri_feq_slow.spef,   parasitics of the final database, the  OpenSTA, every driven net but
_typ.spef, _fast.spef  corners scaled from the typical        the pad nets and dummy clock
                       extraction (capacitance x1.12, x0.88)  loads annotated
indri_feq_func.sdc,    constraints of each mode as OpenSTA    OpenSTA, each in its own mode
_shift.sdc, _bist.sdc  writes them for the netlist            with the mode's clocks
====================== ====================================== ===============================

For these notes the views were written from the final database of release
1.4.2, each timing model without the driving cell, and ``make views-check``
passed on them (VIEWS PASS, 12 views). On the views of
commit 08c8b0b (under two minutes for the three corners at two threads)
the same check read: the abstract and the three models on
the test top, the netlist with the three SPEF files (every driven net
annotated but the 46 pad nets) and the three SDC files (func and bist with
5 clocks, shift with 1; 28 inputs and 18 outputs each), and the GDS with
one top cell of 3,333.96 um square holding the 12 SRAMs and the 64 pads of
the netlist.

The views have these limits:

* The timing models are written in the functional mode only, and without
  the constraints' driving cell (a 16 mA output pad on every input), which
  write_timing_model would count into every input arc: the board's driver
  is added by the integrating design. The SDC files keep it.
* The models give ``eg_clk`` its arcs against itself, which OpenSTA drops
  with warning STA-1212, and time the egress outputs from ``ig_clk``. The
  egress interface against ``eg_clk`` must be taken from the table in
  Clocks, not from the models.
* The abstract's obstruction covers the die inside the seal ring on every
  layer from Metal1 to TopMetal2, the pins included.

Misses and estimates
--------------------

Every timing, clock and electrical item of sign-off passes on the final
database of release 1.4.2, and so do DRC and LVS (runs/release-1.4.2.rst).
The worst margins there are setup 0.000 ns at ``scan_lockup_1``, the
lockup latch at chain 0's falling-to-rising hop, which borrows time, hold
+0.032 ns (shift, bist and func, fast corner), removal +0.072 ns
(shift, fast), recovery +0.529 ns (shift, slow), egress output hold
+0.209 ns (fast), link_clk port skew 0.423 ns against 0.6 ns (slow) and
clock slew 97.9 ps against 150 ps (typical, at
``u_core.u_trellis.u_acs.survivor_word[22]``). What stays open or short:

* The routing check counts the pads' and bond pads' own TopMetal2 pins as
  signals above Metal5. This is an item of the sign-off command ('tool:' in
  signoff/pending); ``make routing-layers`` finds every routed net on Metal5
  and below.
* Some buffer inputs inside the TCK tree and on its pad net take up to
  216.1 ps at the typical corner (``make clock-cases``). The 150 ps limit
  holds at every clock pin of a flop, latch, macro and clock gate
  (134.1 ps at most), and the gates' own checks meet.

What rests on estimates or was not run:

* SRAM power and every total that contains it rest on the kit's Liberty
  power tables.
* The IR drop at 1.25 times full-load power is the check's drop scaled.
* The corner SPEF files are the typical extraction with scaled capacitance,
  not extractions of their own.
* The egress figures leave out on-chip variation, and the board's trace
  delays are not in them.

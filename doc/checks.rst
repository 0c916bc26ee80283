Own checks
==========

The sign-off command judges function, logic, timing, layout and the
decks. The specification's other targets are measured by the project's own
scripts, each of which has a bad input on which it is seen to fail
(``make checks-bad`` and the ``-bad`` targets below).

========================= ============================================= ==========================
check                     what it measures                              make targets
========================= ============================================= ==========================
four-state                no control output unknown after reset         four-state, four-state-bad
gating share              flops behind clock gates, at least 90%        gating-share, gating-share-bad
scan shift                every chain of a netlist shifts a pattern     scan-shift, scan-shift-bad
BIST on a netlist         March C- through JTAG on all twelve macros    bist-netlist, bist-netlist-bad
clock tree                insertion and skew of the core clock          clock-tree, clock-tree-bad
utilization               cells and macros over the placed core         utilization, utilization-bad
power ratios              idle and two-line power against full load     power-ratios, power-ratios-bad
routing layers            routed wires on Metal5 and below              routing-layers, routing-layers-bad
test-mode outputs         egress pins and TDO change only after rising  test-mode-outputs,
                          edges in test mode                            test-mode-outputs-bad
functional equivalence    egress and TAP unchanged in functional use    func-equivalence,
                          since the freeze (formal)                     func-equivalence-bad
BIST stuck bits           each macro logs its own injected stuck bit    bist-netlist-faults,
                          and no other macro fails                      bist-netlist-faults-bad
hand-off views            every view of make views exists and loads     views-check, views-check-bad
strict antenna ratios     no gate over the antenna ratio before its     antenna-strict,
                          diode is joined                               antenna-strict-bad
SRAM pin of a gate        a gate inside an SRAM is traced to the one    sram-pin, sram-pin-bad
                          pin whose net reaches it
stage digests             every stage's netlist and DEF equal the       digests, digests-bad
                          release build's (runs/stage-digests.txt)
========================= ============================================= ==========================

``make power-figures`` and ``make egress-timing`` print the power table and
eg_clk against the egress outputs at each corner for doc/integration.rst,
``make power-breakdown`` splits the idle run's cell power by group
(``BREAKDOWN_RUN=workload`` that of full load), and ``make clock-cases``
prints the clock figures that the clock power review's cases name. They
judge nothing beyond the power ratios.

``make test-mode-outputs NETLIST=build/indri_feq/6_final.v`` runs the
test-mode bench on the final netlist as part of ``make final-checks``. On
the final netlist of release 1.0 (commit 5de4732) it failed, because the
bench's SPI read of the ID register returned 0 in test mode: the flow had
joined the test enable of the clock gates that synthesis infers from
register enables to ``scan_en | test_mode``, so those registers loaded on
every cycle in test mode. The final stage now moves those gates to
``scan_en`` (doc/specification.rst, Test), and the final netlists of commits
08c8b0b, b4cac3c, 3d63a15 and eebe781 pass in those commits' whole sign-offs
(runs/signoff-fifth.rst, runs/signoff-sixth.rst, runs/signoff-seventh.rst and
runs/signoff-eighth.rst, with the same counts)::

    egress words 360, 4 scan patterns of 96 shift cycles
    eg_data: 1839 changes after rising edges (at least 64), 0 after falling edges, 0 away from edges
    jtag_tdo: 88 changes after rising edges (at least 32), 0 after falling edges, 0 away from edges
    TEST MODE OUTPUTS PASS

Scan shift
----------

``tests/scan_shift/trace_chains.tcl`` follows each chain in the netlist
from its ``scan_in`` pad through scan flops, lockup latches, buffers and
inverters to its ``scan_out`` pad, and traces each flop's clock back to its
pad to find its capture edge. The shift cycles of a chain follow from those
edges: a bit passes between a falling-edge and a rising-edge flop in half a
shift cycle, so chain 0, whose falling-edge flops come first, takes one
cycle fewer than it has flops. Verilator then shifts a random pattern
through both chains with scan enable and test mode high, and every bit
at ``scan_out`` must match.

The flops switch with no delay, and the lockup latch models are plain
transparent latches with 0.2 ns from D or gate to Q. The four clock pins
follow the 20 MHz shift clock by 0, 1, 2 and 3 ns, and ``make scan-shift``
runs the shift in all 24 orders of the four. A latch that is open over the
capture edge of the flop after it then loses or repeats a bit in some
order. On release 1.4's placed netlist the check fails at the third order
(``ig_clk`` 2 ns and ``spi_sclk`` 1 ns after the shift clock, 124 of 257
bits of chain 0 wrong), where that release's ``scan_lockup_1`` opened on
the ``spi_sclk`` flop's capture edge. ``make scan-shift-bad`` runs a small
netlist whose flop ignores scan enable, and ``make scan-shift-race-bad``
one with release 1.4's two latch choices. Both must fail.

Clock tree and utilization
--------------------------

The specification bounds the core clock's insertion from the pad at 3.5 ns
and its skew at 0.7 ns, and sizes the core at 53% utilization. The sign-off
command measures neither, so we check both on the layout database with our
own scripts (``make clock-tree`` and ``make utilization``, database in
``DB``, by default the final one).

Clock figures
~~~~~~~~~~~~~

The sinks of ``core_clk`` are the clock pins of every register and latch
that timing finds clocked by it, and both clock pins of every SRAM macro
(``A_CLK`` and ``A_BIST_CLK``). The check also walks the clock network
forward from the ``clk`` port through the pad, buffers, inverters, delay
cells and clock gates, and every load it reaches must be one of those sinks.

Each corner is timed in a session of its own, with the Liberty views of the
cells (the platform's copy, which the flow and sign-off read), pads and
macros at that corner, the functional constraints
(and the lockup latch constraints when the chain has lockup latches), and
propagated clocks. A routed database is timed only with its extracted
parasitics (``NAME_slow.spef`` and ``NAME_fast.spef`` beside it, with the
capacitance scaled by the flow), and every net of the clock network must be
in that SPEF. An unrouted database, such as the one after the clock tree,
is timed with placement estimates.

The arrival at a sink is the time from the rising edge of ``core_clk`` at
the ``clk`` port to the clock pin, the pad included, for whichever
transition that edge gives at the pin. The constraints set no source
latency. At each corner we report:

* insertion, the latest arrival over all sinks (late analysis),
* the earliest arrival over all sinks (early analysis),
* skew, insertion minus the earliest arrival,

each with the name of its sink. Skew here is the spread over all sinks of
the core clock, not the skew between the two ends of a timing path. For
information the check also gives the largest difference between the two
clock pins of one macro, because the tree builder puts each pin on a leaf
net of its own and the Liberty times BIST reads on ``A_CLK`` alone.

The target figures carry no derate, so that they describe the tree itself.
The functional constraints apply 5% on-chip variation (0.95 early, 1.05
late), and for information the check also reports the skew with the early
derate on the earliest sink, and with both derates, which is the spread that
OpenSTA's ``report_clock_latency`` shows. Clock reconvergence pessimism is
removed in neither.

The check fails when the slow corner's insertion without derate is above
3.5 ns or its skew without derate is above 0.7 ns, when no sink is found,
when a sink (a macro clock pin in particular) has no arrival, when the walk
reaches a load that is not a sink, or when a routed database lacks its SPEF
or the SPEF misses a clock net or is older than the database. The fast
corner's figures are reported and not judged, because the delays, and the
variation that the limits bound, are largest at the slow corner.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells and the macros over the core
area, with the core box as the database gives it. Clock buffers, delay
cells, tie cells and antenna diodes count as cells, and so would well taps,
but fillers (``sg13g2_fill_*``) and decaps (``sg13g2_decap_*``) do not,
because they only occupy gaps. Pads, bond pads and the seal ring stand
outside the core and do not count.

The specification's 53% is the floorplan's and the placed design's figure,
so the check judges the placed database (``PLACED_DB``, by default
``3_place.odb``) and passes when it is within one point of 53%. It prints the
routed database's figure (``DB``) beside it for information only, since the
clock trees, timing repair and hold cells come after placement. It also gives
the core that would hold the present cells and macros at exactly 53% (same
aspect ratio) and the die that follows with the pad ring's present width on
each side, so that a change of the floorplan can be sized from it.

=============================== ========== ===============================
parameter (make variable)       value      meaning
=============================== ========== ===============================
``CLOCK_INSERTION_MAX``         3.5 ns     latest arrival, slow, no derate
``CLOCK_SKEW_MAX``              0.7 ns     latest minus earliest, slow, no derate
``CLOCK_CHECK_CORNER``          slow       the corner that is judged
``UTILIZATION_TARGET``          53%        specification's core utilization
``UTILIZATION_TOLERANCE``       1 point    allowed distance from the target
=============================== ========== ===============================

``make clock-tree-bad`` puts one coefficient macro's clock pins behind
twelve delay cells, and separately leaves one SNR macro's ``A_BIST_CLK``
open, and expects each to fail for its own reason. ``make utilization-bad``
makes the core 12% wider and taller inside the same ring and expects a
failure.

Power ratios
------------

The specification's targets put idle and two-line power as shares of
full-load power, category by category. The sign-off command measures the
power of the full-load workload alone, so we measure all three runs with our
own scripts: a gate-level simulation of the netlist that writes the
switching activity of each run, and OpenSTA at the typical corner, which
turns that activity into power (``make power-ratios``). The runs are the
testbench's own, on the same case files as at RTL.

========== ================================== ========== ==============================
run        traffic in the window              window     target
========== ================================== ========== ==============================
idle       clock running, no line enabled     100 us     cells at most 15% of full load
two_lines  lines 0 and 5, every tone loaded   750 us     cells at most 40%, SRAMs at
                                                         most 35% of full load
workload   all eight lines, every tone loaded 750 us     the full-load reference
========== ================================== ========== ==============================

Simulation
~~~~~~~~~~

Verilator runs the testbench (``+test=idle``, ``+test=two_lines``,
``+test=workload``, default period 9.708 ns) on the netlist, with the cell
models that the checks build from the kit's Liberty, our models of the clock
gates and lockup latches, and the kit's SRAM models. The window is the one
the testbench marks for power: it opens when ``traffic_start`` is set, at the
first burst of a traffic run or 2 us after the register reads in the idle
run, and closes at ``traffic_end``. Reset and setup lie before it, so the
idle window holds only the idle state.

The driver (``tests/power_ratios/simulate.cpp``) writes a SAIF of the
window alone, with time counted from the window's start. Verilator's SAIF
writer counts one toggle for every bit that is high when the file opens, so
the driver also writes a SAIF that opens and closes at that instant and
subtracts its counts. Only the chip is traced. A run fails when the
testbench does not pass or never opens or closes its window.

Power
~~~~~

OpenSTA reads the typical-corner Liberty of the cells
(``sg13g2_stdcell_typ_1p20V_25C``, the platform's copy that the flow and
sign-off read), the pads
(``sg13g2_io_typ_1p2V_3p3V_25C``) and the three macros, the netlist, its
SPEF, the functional constraints (with the lockup latch constraints when the
netlist has lockup latches) and the SAIF. Clocks are propagated when a SPEF
is read.

* ``core_clk`` keeps its SDC definition, because the clock network takes its
  activity from it. The check reads the simulated period of ``clk`` back
  from the SAIF and fails unless it equals the SDC period, and fails unless
  ``core_clk`` clocks the most registers.
* The link, SPI and JTAG clocks are removed before the SAIF is read. The SPI
  and JTAG clocks run only within frames and scans, so their nets take the
  simulated activity, as data nets do.
* At most 1% of the pins may lack activity from the SAIF.

The standard cells are OpenSTA's Sequential, Combinational and Clock groups.
The pads are its Pad group. The SRAMs are its Macro group plus the macro
clock pins, which are counted apart.

SRAM clock pins
~~~~~~~~~~~~~~~

A macro draws 26 to 118 pJ at a rising clock edge that reads or writes
(``A_MEN`` high) and at most 2.1 pJ at any other edge. OpenSTA weighs the Liberty's ``when`` states by
the duty of each enable over the whole window, as if the enables were
independent. The macro clocks are gated, so every rising edge comes with
``A_MEN`` high, and the independent weights miss most of the energy. On the
synthesized netlist OpenSTA gave 4.7 mW for the macros at full load and a
two-line share of 10.7%, where the counted edges give 21.6 mW and 25.0%.

A module bound into every macro model (``sram_clock_events.sv``) therefore
counts the rises and falls at ``A_CLK`` and ``A_BIST_CLK`` within the
window, for each state of that port's ``MEN``, ``WEN`` and ``REN``. The
power script takes the energy of each state from the macro's Liberty, adds
the counted energy over the window to the SRAM figure, and sets the activity
of both clock pins to zero in OpenSTA. The counted edges must agree with the
SAIF's toggles at each pin to within two, one at either end of the window.
The other macro pins keep OpenSTA's figure, because their energies hardly
depend on the enables.

Results
~~~~~~~

``make power-ratios`` needs the final netlist and its SPEF
(``POWER_NETLIST`` and ``POWER_SPEF``, by default
``build/indri_feq/6_final.v`` and ``6_final.spef``) and fails without the
SPEF. ``make power-ratios-estimate POWER_NETLIST=...`` runs any netlist
without parasitics, and every figure it gives is an estimate. The table
goes to ``build/power_ratios/ratios.txt``. The three simulations run in
parallel under ``make -j 3``.

From scratch the target takes about 30 minutes with three jobs: 12 for the
Verilator build, then 16 for the workload run while the other two finish
beside it, and under half a minute for each report without parasitics.

The final netlist is not routed yet. On the synthesized netlist
(``make power-ratios-estimate POWER_NETLIST=build/indri_feq/1_synth.v``),
without parasitics and so as an estimate only, we get:

========== ======== ======== ======= ======== ===========================
run        cells mW SRAM mW  pads mW total mW share of full load
========== ======== ======== ======= ======== ===========================
idle       0.650    0.008    3.664   4.322    cells 3.3% (target 15%)
two_lines  5.467    5.413    5.994   16.874   cells 27.7% (target 40%),
                                              SRAMs 25.0% (target 35%)
workload   19.741   21.616   12.939  54.296   reference
========== ======== ======== ======= ======== ===========================

Of the 0.65 mW of idle cell power, 0.55 mW is drawn by flops: 54 on the
core clock ahead of every gate, and 92 on the link clock, which keeps
running. Nearly all of the idle pad power (3.6 mW) is in ``eg_clk``, which
forwards the link clock into the 5 pF board load.

The check fails with exit code 1 when a share is over its limit, and with
exit code 2 when a report is missing, carries a failure, lacks a line or a
group, or when the three reports differ in netlist or parasitics.
``make power-ratios-bad`` feeds it three reports in which the idle standard
cells draw 31% of the full-load figure (``tests/cases/power_idle_high_*``)
and expects exit code 1.

What the figures leave out:

* The simulation has no delays, so glitches are not counted.
* OpenSTA propagates no activity itself, because every pin is annotated,
  but it still weighs the ``when`` states of the cells' internal power by
  independent duties.

Routing layers
--------------

Signals route on Metal1 to Metal5. The check decodes the routed wire of
every signal and clock net in the database and fails on any segment or via
whose layer lies above Metal5, or when no net is routed. The pads' and bond
pads' own pins on TopMetal2 belong to those cells and are not routing, so
they are not looked at. ``make routing-layers-bad`` adds a TopMetal1 wire to
one net and expects a failure.

Strict antenna ratios
---------------------

The kit's antenna deck takes a net as protected when a diode (a source or
drain, or an antenna diode) lies anywhere on it, and then holds its gates
to the protected limit of 20000. A diode that only a higher metal joins to
the gate protects nothing while the lower metals are etched, and sign-off
does not judge that case. ``make antenna-strict`` writes a copy of the
kit's deck into the build folder at run time, in which a diode counts for a
layer only where it is joined at that layer and the protected limit is not
used, runs it on the final GDS with KLayout, and fails on any gate over its
limit (200 for the cumulative metal ratios), with the gate's place and its
largest ratio. It also fails when the deck cannot be rewritten as expected,
when KLayout fails or writes no report, or on a report item that it cannot
read.

``make antenna-strict-bad`` writes a small GDS (``tests/cases/antenna_late_diode.py``)
with one 0.13 um2 gate under a 60 um2 Metal1 plate, a ratio of about 460,
whose diode is joined through Metal2 only, and expects the failure; the
same gate with its diode joined on Metal1 must pass. The kit's own deck
passes both.

On the final GDS of commit b4cac3c the check fails on three gates, two
inside SRAM macros and one at a leaf clock gate, which the kit's deck and
sign-off pass (runs/signoff-sixth.rst). On that of commit 3d63a15 it fails
on seven gate polygons at three cells, the leaf clock gate again (201.2), a
buffer input (200.5) and a scan flop (200.2), while the SRAM gates are under
the limit on that route (runs/signoff-seventh.rst). The flow's antenna
stage (flow/antenna.tcl) now runs the same script on the repair stage's
GDS and puts a diode beside each cell that it names. On commit eebe781 it
put seven diodes on the seven nets of those three cells, and the check
passes on that commit's final GDS (runs/antenna-stage.rst,
runs/signoff-eighth.rst).

On release 1.3.1 (commit 78be77c) the stage still chose an SRAM's pin by
position, the inputs nearest the gate along the pin edge, and two gate
polygons inside u_snr1's SRAM stayed at 259.8 behind diodes on A_ADDR[6]
and A_BIST_ADDR[6] (runs/release-1.3.1.rst). The stage now traces such a
gate to its pin through the macro's own layout from the kit
(``tests/antenna/sram_pin.py``: KLayout's netlist extraction over GatPoly,
Cont and Metal1 to Metal4 with their vias, and the LEF pin shapes). For
those two gates it names A_ADDR[7], whose routed net has the 188 um run on
Metal4 that the ratio's Metal4 share of 188.1 counts, and whose pin's
Metal2 ratio in the LEF (62.7) is the ratio's Metal2 share of 63.3 less the
chip's own stub. ``make sram-pin`` holds that case, and ``make sram-pin-bad``
expects the failure on a point of the same macro that lies in no gate. A
gate traced to no pin, or to several, is left by the stage with its reason
in the log, and the strict check then fails on it. In the release 1.4 build
the stage traced the two gate polygons that it found, inside u_surv's SRAM
at a ratio of 218.5, to A_ADDR[5], and one diode there cleared both; the
check passes on that build's final GDS (runs/release-1.4.rst).

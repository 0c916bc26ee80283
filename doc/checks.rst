Own checks
==========

The sign-off command judges function, logic, timing, layout and the
decks. The specification's other targets are measured by the project's own
scripts, each of which has a bad input on which it is seen to fail
(``make checks-bad`` and the ``-bad`` targets below).

========================= ============================================= ==========================
check                     what it measures                              make targets
========================= ============================================= ==========================
four-state                no control output unknown after reset (Icarus) four-state, four-state-bad
gating share              flops behind clock gates, at least 90%        gating-share, gating-share-bad
scan shift                every chain of a netlist shifts a pattern     scan-shift, scan-shift-bad
BIST on a netlist         March C- through JTAG on all twelve macros    bist-netlist, bist-netlist-bad
clock tree                insertion and skew of the core clock          clock-tree, clock-tree-bad
utilization               cells and macros over the core                utilization, utilization-bad
========================= ============================================= ==========================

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

The check passes when utilization is within 2 points of 53%. It also gives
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
``UTILIZATION_TOLERANCE``       2 points   allowed distance from the target
=============================== ========== ===============================

``make clock-tree-bad`` puts one coefficient macro's clock pins behind
twelve delay cells, and separately leaves one SNR macro's ``A_BIST_CLK``
open, and expects each to fail for its own reason. ``make utilization-bad``
makes the core 12% wider and taller inside the same ring and expects a
failure.

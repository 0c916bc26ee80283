Flow scripts: reasons and history moved out of the comments
===========================================================

The comments of the flow scripts below used to carry the runs and figures
behind their steps. The comments now keep only the step and its reason, and
the history is kept here, script by script, with the commits and figures as
they were quoted.

flow/eco.tcl
------------

Its comments held no history.

flow/eco_round.tcl
------------------

With both corners in one session the forwarded egress clock takes one
corner's latency at both, and setup repair read -1.14 ns at the egress ports
where sessions of one corner each find 1.55 ns. It then sped up the fixed
egress delay chains and undid their hold, which left -0.95 ns at the slow
corner after the first round of commit a315340. The chains are therefore
sized, setup included, one corner at a time, and the egress ports are kept
out of every ECO round's repair.

flow/io_delay.tcl
-----------------

Buffers spread as much across corners, and they would take five times as
many cells, so the chains use ``sg13g2_dlygate4sd3_1``.

Driven by a drive-1 cell, the wire over the macro column and the pad's 42 fF
gave the egress pad a 1.9 ns input edge at the slow corner. That made the
pad's own delay 1.1 ns longer and took as much from output setup, so every
egress chain ends in a buf_8.

A placement estimate put the link tree and the eg_clk pad about 1 ns late at
the slow corner. An extraction from before the pad buffers were added left
their nets without parasitics and eg_clk 0.3 ns early at the fast corner.
The link port chains are therefore sized on an extraction that holds the
ig_clk and eg_clk pad buffers.

The first cell of a chain also takes over the wire to or from the pad, so its
gain differs from that of each further cell. Both gains are measured at every
corner, and the chain takes the most cells that any corner needs.

The whole sign-off of commit 6bd11e3 still found removal 0.012 ns short at
spi_cs_n and shift recovery 0.152 ns short from rst_n, since the flow's
repair times both checks only in the functional mode and no step after the
shift stage times the shift mode again. The clear step therefore judges both
checks in every mode after the last repair.

The rebuild of commit b4cac3c from an empty cache missed recovery by
1.280 ns at the slow corner into u_collar_coef3.background, through a string
of seven buf_1 and buf_2 fanout buffers of 0.5 to 1.1 ns each on the
synchronised reset (runs/rebuild-empty-cache.rst). Mending only the slowest
stage of a path per round gained one stage in a round, and three rounds were
not enough. Every stage of an endpoint's worst path that takes longer than
``clear_stage_ns`` is now mended in the same round.

flow/macro_pins.tcl
-------------------

The SRAM pins' own limits (0.595 ns of input slew and 64 fF on the data
outputs at the slow corner) were broken at three inputs and about ten data
outputs in the whole sign-off of commit 958b65b (A_MEN 0.70 ns, A_DOUT[47]
84.5 fF). repair_design mends neither, which is why these pins are buffered
by their own step.

flow/eco2.tcl
-------------

In this round the router twice left a clock trunk net in pieces and stopped
with DRT-0206. The nets were clock_trunk_1_net, with and without the
trunk's double-width rule (commit d1b8f58), and clock_trunk_0_net and
clock_trunk_2_net under a triple-width rule on commit 11d6c5e. A debug
session of this round found no cell on those nets moved or resized, so the
router itself broke them. The nets under the trunk rule are the trunk and
the pad nets of the link, SPI and TCK clocks. The final extraction and
``make clock-tree`` measure the result of routing them at the default width.

The first ECO repaired on the wires from before it rerouted 1,363 nets. Its
own extraction read -1.0 ns of setup and 0.97 ns of skew, so a second round
repairs on that extraction. The cells that the shift stage added have no
parasitics yet at that point.

Incremental global routing routed none of the shift stage's new nets. 237 of
them were left without wires in the final database of commit 958b65b, and
connecting their pins again did not help. Once each net with pins but no
wires was made anew with its name, type and pins, all 932 such nets on the
shift stage's database of that commit got routing guides.

The whole sign-off of commit 958b65b found the trellis root gate's enable
0.34 ns late, through three gates of drive 1 or 2 that each drove over
110 fF of wire (1.4 to 2.0 ns a stage). repair_timing left it at -0.15 ns,
because those gates have no stronger size and it buffered none of them. The
gain of the added buf_4 cells shows only once the nets are routed again.

Rerouting after the first round moved slew, capacitance and setup by up to
0.7 ns past what its repair had left, and hold by up to 0.2 ns. The second
round therefore repairs with margins ahead of its own balance and repair.

Repairing the design rules and hold on the final extraction before the same
reroute saves one reroute and extraction (about half an hour) ahead of the
final stage's repair. The comment named that stage flow/final.tcl, and it is
now the repair stage in flow/repair.tcl. A resizer command after direct
edits of the database stopped on its stale parasitics (EST-0104) in a trial
on the clock tree stage's database, so the resizer goes first.

On this extraction design-rule repair gave long nets strings of buf_1 fanout
buffers of up to 1.4 ns a stage. The reroute of a build of commit 0dfdbb7
then read setup -1.205 ns at the slow corner, from u_tb.output_index[4] to
u_tb.walk_state[3] through six of them, fanout15534 among them. Setup is
therefore repaired after the design rules and before hold.

flow/extract.tcl
----------------

Its comments held no history.

flow/shift.tcl
--------------

Its comments held no history.

flow/shift_final.tcl
--------------------

On the final database of commit 2dc81b5 sign-off still found one shift-mode
endpoint short at every corner. It was scan_in[1] through the shift stage's
one delay cell into the scan data pin of u_pack.pending[12], at -0.331,
-0.376 and -0.373 ns at the slow, typical and fast corners. This stage
therefore times the shift mode on the routed extraction at all three
corners.

A hold margin of 0.15 ns (release 1.1, commit 08c8b0b) took 1,374 delay
cells for one missing endpoint, since 1,672 endpoints lay within it, 371 of
them functional data pins. A margin of 0.05 ns found 44 endpoints and
changed 17 cells. Neither margin survives the reroute at u_pack.pending[12],
so the final stage puts its delay cells beside that pin. That is the
shift-mode hold step of flow/repair.tcl.

flow/repair.tcl
---------------

The stage's messages keep the words "Final misses" and "Final repair",
which the records of earlier runs quote.

The final stage of the rebuild of commit b4cac3c read a core-clock setup
miss of -1.280 ns from its first timing on and left it alone. The setup
slack that the stage reads includes recovery.

On the second ECO round's database of commit 16fcad9 the output pads' own
pad pins were 36 of the 37 pins that the count of every pin found, and the
repair loop then ran on them without a change. Those pins face the board
(5 pF, beyond the pad's Liberty limits of 2.1 pF and 1.2 ns), so they are
left out of the count.

The timer counts antenna diodes as fanout, while sign-off leaves them aside
(IHP's limit of 8). link_clk_rise_head/X read 12 with 4 diodes on its net in
the final database of commit 08c8b0b, and the loop ran its rounds on it.

The shift-mode hold stage repairs on its input's extraction while its new
cells are unrouted, and its own reroute then left scan_in[1] into the scan
data pin of u_pack.pending[12] at -0.054 and -0.161 ns at the typical and
fast corners (commit 37b5c48). Pins with positive slack are left alone,
since some of them are functional data pins.

The reroute of the second round moves hold, slew and load past what the
repair before it left. The whole sign-off of commit 6bd11e3 found hold
-0.073 ns at the fast corner and slews of 2.521 ns. The rebuild of commit
b4cac3c left loads of 0.31 and 0.30 pF against 0.30 pF at two buf_1 outputs
after the last of three rounds. Each round therefore repairs, reroutes and
extracts again, for up to four rounds.

flow/antenna.tcl
----------------

An SRAM abstract adds the memory's own metal to every pin's ratio, which
reads 380 to 580 at some pins that the strict check passes. In an SRAM the
diode therefore goes by position, since an input gate lies tens of um inside
the pin edge, above or beside its pin, and the pins stand 0.5 um apart.

flow/views.tcl
--------------

Its comments held no history.

flow/gds.py
-----------

Its comments held no history. Metal2 and Metal5 take 3.6 um squares because
the memories and pads leave them little else to fill. Metal2 has the least
routing, and Metal5 is kept off the memories.

flow/picture.py
---------------

Its comments held no history.

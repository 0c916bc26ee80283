Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases came later from a reading of the plan and the requirements. The
runs named here are the bench's runs (``test=workload``, ``two_lines``,
``idle``, ``peak``, and ``resets``, ``swaps``, ``host``, ``cut``,
``host_order``, ``lms_shift`` and ``bist_reset`` with ``+seed=1``).
Each row gives the failing case, its severity, the fix (or the reason for
none) and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``); the results stand in runs/ and the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - SNR readout has no macro slot while lines 0 to 3 run back to back, so a read of line 2, tone 700 returns a stale word or stalls a pipeline without backpressure.
     - high
     - Posted read that enters the pipeline as an operation ahead of tones, a holding register with a ready bit, and a stated worst-case latency.
     - ``test=host`` (SNR and coefficient reads in the middle of four back-to-back bursts, value and latency)
   * - DR-2
     - Nothing sets the coefficients or clears the SNR averages after power-up, so LMS starts from random or all-ones memory.
     - high
     - Line enable runs a sweep that writes the start coefficient, clears the SNR averages and zeroes the active table entries; single-coefficient write and read over SPI.
     - every bench run enables its lines through the sweep; gate-level runs from random and all-ones memory; ``test=host`` (single writes and read-back)
   * - DR-3
     - An SPI write during the swap symbol replaces the old gain before the rescale reads it, and a shadow that is not refreshed brings back old entries on the next swap.
     - medium
     - Copy-on-swap in the old bank's second slot, swap-done per line, shadow writes held until swap-done.
     - ``test=swaps`` (two swaps in a row changing different tones, table writes during the swap symbol)
   * - DR-4
     - 2 x (12 + 12) bits of points fill the 48-bit delay word and leave no room for the bit counts.
     - medium
     - Points stored as 10-bit trellis coordinates (one fraction bit), which the decoder uses throughout, and both 4-bit counts in the same word; traceback depth fixed in the specification.
     - ``test=workload`` (15-bit and 2-bit tones in one 4D step, in both orders); model tests
   * - DR-5
     - A link reset alone moves one FIFO pointer and not the other, so the core replays stale tones; a core reset alone leaves the ingress accepting.
     - high
     - Any reset that covers a FIFO end is asserted at both ends and left through each end's own synchronizer; ingress drops words until the next header; egress stays invalid until the next symbol.
     - ``test=resets`` (rst_n, CONTROL.LINK, CONTROL.DATAPATH and jtag_trst_n alone in mid-traffic, each followed by an access in the first cycle the interface allows)
   * - DR-6
     - A synchronized SPI reset needs SCLK edges to leave reset, so the first frame after power-up loses bits; the same for a link clock that starts with the first burst.
     - high
     - SPI frame logic cleared asynchronously while ``spi_cs_n`` is high; ingress drops words until the first header after its reset.
     - ``test=resets`` (first SPI frame right after reset, header in the first link cycles after reset)
   * - DR-7
     - BIST started in mid-traffic raises ``A_BIST_EN`` next to functional accesses and decodes March data; the bist mode left the link and SPI clocks undefined.
     - high
     - BIST starts only with every line disabled and the pipeline empty, else a refused bit; bursts dropped while it runs; ``A_MEN`` and ``A_BIST_MEN`` low one cycle around each ``A_BIST_EN`` change; the bist mode keeps the link and SPI clocks.
     - ``test=host`` (BIST request during traffic refused, clean run when idle); sign-off in the bist mode
   * - DR-8
     - Tone 300 of line 6 goes from g = 1.0 to 0 and back to 0.75, and one of the swaps divides by zero or multiplies W by zero.
     - high
     - Rescale with an effective gain of 1.0 in place of a zero gain on either side, so the stored value carries W x g_old and comes back divided by g_new.
     - ``test=swaps`` (tone 300 through 1.0, 0 and 0.75, tone 301 through 0.75, 0 and 1.0); model tests
   * - DR-9
     - The limits' ceiling of 64,000 cells allows synthesis to reach 96,000, and they set no goal on clock latency or skew.
     - medium
     - No change to the limits. The planned size is held by the cell count at first synthesis, which sets ``ACS_UNITS``; the project's clock script measures insertion and skew over every sink, macro clock pins included.
     - README and runs table cell count; clock script in ``make signoff``
   * - DR-10
     - Metal5 and the rotated macros' Metal4 supply pins both run horizontally, and ``VDD!`` of the row macros exists only in a band at the pin edge.
     - high
     - Cell rails stacked to vertical TopMetal1 stripes, TopMetal1 stacks onto the rotated macros' pins, a Metal5 VDD stripe inside each row macro's ``VDD!`` band.
     - sign-off grid and macros checks; IR drop within 1.6%
   * - DR-11
     - Seal ring, bond pads and pad depth leave a core of 2,377 um in a 3,050 um die, narrower than the 2,473 um macro rows.
     - medium
     - Die sized as the core plus about 340 um a side.
     - floorplan check in CI
   * - DR-12
     - The sustained-throughput goal passes a design at one tone in three cycles; the 5 pF board load exceeds every output pad's ``max_capacitance``.
     - medium
     - The peak run offers bursts at the link rate with no backpressure and fails on any lost or late word; the board load stays, with the output pads listed under the limits' macro pins.
     - ``test=peak``; sign-off electrical check
   * - DR-13
     - In BIST the macro reads on ``A_BIST_CLK``, which the Liberty does not time.
     - medium
     - Both clock pins of each macro on one gated net inside the SRAM wrapper.
     - ``test=host``; the netlist BIST check (``make bist-netlist``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - After power-up bank A holds random data; the first swap of a new line divides its start coefficient by a random old gain, and decision-directed LMS trains on wrong decisions. Zero-filled simulation memories hide it.
     - high
     - The enable sweep also writes 0 into the line's active entries, so the first swap takes the g_old = 0 rule, and bursts of the line are dropped until the sweep ends.
     - ``test=swaps`` (line 0 disabled and enabled again after its active bank held a table); gate-level runs from random and all-ones memories
   * - SR-2
     - A swap symbol cut by a link reset after tone 399, or one of 512 tones, leaves the line half swapped and swap-done never set, so table writes wait for ever.
     - high
     - Swap progress counted at write-back and kept through the partial resets; a swap completion rescales and copies the remaining tones through 1,023 in free slots, then sets swap-done; the line's bursts are dropped until then.
     - ``test=swaps`` (512-tone swap symbol with a burst dropped during its completion; swap symbol cut by CONTROL.LINK)
   * - SR-3
     - An LMS write already in the pipeline overwrites a host coefficient write that completed in between.
     - medium
     - Host accesses enter the pipeline as operations and write at the same stage as LMS, so a host write issued after a tone lands after that tone's update. The other order needs forwarding: a tone or completion step that reads the word within eleven frames after a host write of it takes the written word from a register in the equalizer instead of the macro (RD-1, RD-5).
     - ``test=host`` (three host writes timed to land while their tone's LMS update is in flight); ``test=host_order`` (RD-1); ``test=host_load`` (RD-5)

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DF-1
     - The TAP's BIST request was a toggle that jtag_trst_n cleared; after an odd number of starts a TAP reset alone looked like a new request and started a run.
     - medium
     - The request is a one-TCK pulse that the controller takes by its rising edge.
     - ``test=host`` (jtag_trst_n during a run); unit bench of the TAP and controller
   * - DF-2
     - A burst cut by CONTROL.LINK still ended normally in the decoder, so a reset released before the decoder reached that symbol let its words out, the last of them not terminated.
     - medium
     - The end record of a cut burst carries a cut flag, and the decoder drops every word of that symbol from then on.
     - ``test=cut`` (reset released 2 us before the decoder would send the cut symbol)
   * - DF-3
     - Root clock gates stayed closed while the datapath was in reset, so a register whose reset synchronizer started low at power-up never saw a reset edge in simulation, and the first symbol left without its frame flag.
     - high
     - Every unit clock runs while the datapath is in reset.
     - every bench run from a random start; gate-level runs

Found after release 1.4
-----------------------

Four defects of release 1.4 were found by directed cases at the pins and
in the scan chains. Each covering test fails on release 1.4 and passes on
release 1.4.1 (runs/release-1.4.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RD-1
     - A host coefficient write taken at the head ahead of a tone, or a swap completion step, of the same line and tone was lost: the tone read the macro in the eleven frames before the write-back, got the old word and wrote its own update of it after the host's word.
     - high
     - A tone or completion step of the line and tone that a host coefficient write has in flight takes the written word from a forwarding register in the equalizer (line, tone, word and a count of eleven frames) instead of the macro's old word, as if it had left the head after the write-back. One host command is in flight at a time, so one register serves.
     - ``test=host_order``
   * - RD-2
     - A CONTROL write that changed LMS_SHIFT while a burst streamed gave the tone that met it a step of neither value, since the datapath read the register field in the rounding term and in the shift, two to three cycles apart.
     - medium
     - LMS_SHIFT is taken once per operation, with the LMS enable, and carried down the pipeline. The other fields that the datapath reads are each read in one cycle of an operation.
     - ``test=lms_shift``
   * - RD-3
     - With TCK stopped in Run-Test/Idle after a BIST request, the TAP's request pulse stays high, and rst_n cleared the controller's edge detector, so the release of rst_n started a whole new run.
     - medium
     - A request level that is present when rst_n releases counts as seen. jtag_trst_n alone still never starts a run.
     - ``test=bist_reset``
   * - RD-4
     - Two lockup latches of chain 0 opened on the edge they should block: between falling-edge groups the latch was open at the source's launch, and at the falling-to-rising hop it opened on the next flop's capture edge. The shift simulation's latch models let the held value win, so it passed.
     - high
     - Each latch is chosen against its source flop's own clock net: open while it is low between groups of the same edge, and while it is high at the falling-to-rising hop (doc/specification.rst, Test). The shift check models the latches as plain latches and skews the clock pins in all 24 orders.
     - ``make scan-shift``, ``make scan-shift-race-bad``; shift mode in the whole sign-off
   * - RD-5
     - A tone held at the head behind a host coefficient write of its line and tone stopped the ingress FIFO from draining for up to eleven frames while the link went on delivering. Writes in every second SPI frame, each aimed at the tone about to reach the head during full-load traffic, filled the 32-word FIFO after the fourth write, and link words were lost with no count and no error bit.
     - high
     - No operation waits at the head for a host write: the tone or completion step takes the written word by forwarding (RD-1), and a host access costs the ingress only its own slot, at most once per SPI frame.
     - ``test=host_load`` (eight lines at full load for two symbol periods, 96 equal-value writes aimed at the tones at the head)

Clock redesign and test-mode outputs
------------------------------------

The whole sign-off of commit 6bd11e3 left the clock trees, the test-mode
outputs and the egress hold short of their targets. Cases CR-1 to CR-5 came
from a reading of that sign-off and of the redesign that followed it; the
later cases from a review of the scripted clock trees before they entered
the flow, by a reviewer who had no part in them and had the requirements,
the plan, the specification, the flow and one trial's database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - An early tap for the falling-edge ingress registers, one buffer after the ``ig_clk`` pad, clocks them at about 0.5 ns, 1.7 ns or more ahead of the core sinks in shift mode, where the port skew limit is 1.5 ns; at the fast corner it still clocks after data that enters through the same pad type.
     - high
     - No early tap: every link port register takes one latency, from a link tree whose delay chain brings it to the core clock's mean; the falling-edge sinks have a head and chain of their own for the pad's slower falling output. Ingress hold is met by a fixed delay on the 14 ingress inputs.
     - runs/clock-tree-scripted.rst (link port registers within 0.42 ns, each clock's mean within 0.5 ns of the core's at the fast corner); sign-off clocks check (port skew in every mode)
   * - CR-2
     - The TAP launches ``jtag_tdo`` on the falling edge of TCK, 25 ns into the 50 ns shift cycle, which leaves 4.7 ns against 5.8 ns of pads at the slow corner.
     - high
     - In test mode TDO comes from the rising-edge shift bit; in functional use it keeps the falling-edge launch of IEEE 1149.1.
     - ``make test-mode-outputs`` (TDO changes only after rising edges in test mode); ``make func-equivalence``; sign-off slack check (shift output setup)
   * - CR-3
     - Macro clock gates hung from taps chosen by latency, not distance: a gate fed from the trunk where it passes ``tab_b0`` would clock that macro about 2 ns before ``coef1``, and both clock pins of every macro count in the skew.
     - medium
     - A macro's clock gate is a leaf gate of its unit's distribution, with a head and a leaf buffer like any gate copy, so both clock pins pass the same levels as a flop; early branches get delay cells.
     - ``make clock-tree`` (both clock pins of every macro in insertion and skew); runs/clock-tree-scripted.rst
   * - CR-4
     - Merging each stage's enable with its unit's root enable would put the merged gates at root level, about 1.5 ns ahead of the leaf gates that they replace.
     - medium
     - Not used: the scripted tree meets the insertion budget with the two gate levels of the RTL, so the RTL keeps its enables.
     - runs/clock-tree-scripted.rst (insertion with both gate levels)
   * - CR-5
     - A delay on the egress data pins alone leaves ``eg_valid``, ``eg_line`` and ``eg_frame`` launched on the same edge as ``eg_clk``; ``eg_valid`` is the worst output hold endpoint today.
     - high
     - The same fixed delay goes behind all 13 egress outputs.
     - sign-off slack check (output hold at all 13 egress ports in every corner)
   * - CR-6
     - The link balance was sized on the platform's clock wire RC; re-timed with the Metal4 and Metal5 layer RC, which matches routed insertion, the 68 link port registers spread 0.627 ns against 0.6 ns, and nothing balanced the link clock after the tree stage.
     - high
     - The tree stage estimates clock wires with the Metal4 and Metal5 layer RC; both ECO rounds balance the link clock as well as the core clock on their extractions.
     - runs/clock-tree-scripted.rst (t8 and t10: link port registers within 0.42 ns); sign-off clocks check
   * - CR-7
     - Bisection cuts forced by the fanout alone joined sinks 1.5 mm apart behind one distribution buffer (the falling-edge link branch), so one ingress register came 0.7 ns late and set the link port skew.
     - high
     - Cuts go at the widest gap that the fanout allows, and a level takes more groups, up to eight, while any group spreads wider than 500 um per level below it.
     - runs/clock-tree-scripted.rst (t9, t10)
   * - CR-8
     - At the typical corner 41 clock pins on 17 nets slewed past 150 ps: heads driving eight buffers up to 1.7 mm away, and pad buffers clamped 670 um from their pads.
     - high
     - Repeaters every 350 um on heads and distribution nets, the pad nets at the trunk's double-width rule, and pad buffers as near their pads as the ring's placement blockages allow. A double-width rule on the heads and distribution nets was tried and dropped: the estimate met the limit without it, and the first global route with it stopped on an overflow.
     - runs/clock-tree-scripted.rst (t10: 14 pins over on the estimate, all on the four pads' own nets, which the routed extraction of commit 6bd11e3 kept within the limit); sign-off clocks check (slew)
   * - CR-9
     - The balance rounds its delay cells down, so sinks stay up to window plus step early (0.65 ns for a 0.4 ns window), and the specification's "within 0.4 ns" was wrong.
     - medium
     - A 0.3 ns window, about 0.55 ns in all, and the specification states it.
     - runs/clock-tree-scripted.rst (t10: 0.56 ns at the tree stage); ``make clock-tree``
   * - CR-10
     - The eg_clk pad's buf_16 stood beside the egress clock gate 2.2 mm from the pad, whose input then slewed 2.0 ns at the typical corner, and the branch latency walk counted the pad as a link sink.
     - medium
     - The egress clock gate and its buf_16 stand beside the eg_clk pad; the walk stops at pads.
     - runs/clock-tree-scripted.rst (t10); sign-off slack check (egress output timing)
   * - CR-11
     - The trial's figures came from settings and scripts other than those committed (trunk spacing, group span), and a comment understated the copies that share an enable (up to 58).
     - medium
     - The flow's defaults are the trial's settings and the specification's; every trial is logged with the script that ran it.
     - runs/clock-tree-scripted.rst (t8 onwards ran the flow's script)
   * - CR-12
     - The shift stage still made the clock edits that the tree stage now makes (the eg_clk pad buffer, the ingress early tap, the TCK and SPI root delays), so it would stop on names that exist or undo the balance.
     - low
     - The shift stage keeps only its repair; the specification's changes list is updated.
     - the flow's shift stage (its log states cells added and delay cells)


Clock power review
------------------

The plan to size the scripted clock trees for their slew budget rather than
for speed (fewer and smaller buffers level by level, fewer leaf-gate copies)
was reviewed before its trials by a reviewer who had the requirements, this
specification and the plan. The cases are ranked by risk. Each is covered by
the trials at the clock tree stage (runs/clock-power-trials.rst) and by the
release 1.4 build and its whole sign-off (runs/release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - case
     - failing case
     - severity
     - covering run and result
   * - CP-1
     - Every level that shrinks below a clock gate delays the flops behind it and not the gate, and each picosecond comes off that gate's enable setup. The worst func path already ends at a leaf gate's enable (+0.045 ns); fewer copies and longer leaf nets act the same way.
     - high
     - Occurred at the tree stage only. Enable setup at every clock gate (``trial_gates.tcl``) on the final extraction of release 1.4: worst leaf gate +0.315 ns (``leaf_clock_gate_183``), worst root gate +1.304 ns (``u_gate_snr``), none under 0.2 ns; release 1.3.1 +0.357 and +1.217 ns. On the tree stage of trial t8 the worst leaf enable was +0.245 ns; smaller distribution cells (t3 to t7) put root enables below zero and were not taken (runs/clock-power-trials.rst)
   * - CP-2
     - The balance leaves sinks up to 0.55 ns early (CR-9) against the 0.6 ns link_clk port skew, and the link tree crosses the die to 49 egress sinks; a slower east branch pads the west registers toward it with little margin left for routing.
     - high
     - Occurred after routing and was balanced back. Sign-off clocks check, link_clk port skew at slow: 0.490 ns on the routed database before the ECO rounds (release 1.3.1: 0.224 ns) and 0.293 ns on the final one (0.219 ns), against 0.6 ns. The egress registers arrive as before; after routing the mean of the port registers was 0.29 ns earlier, because the west branches lost most of their gate copies (runs/release-1.4.rst)
   * - CP-3
     - One cell per level must suit the level's worst instance, so per-level sizing saves less than the per-instance study (1.50 mW); the target needs 1.09 mW of it, and extra delay cells, repeaters and hold cells eat into the rest.
     - high
     - Did not bind. ``make power-breakdown`` on the idle run: 2.748 mW for 4.269 mW, every clock group smaller except the repeaters (+0.104 mW) and the delay cells (+0.105 mW); the target needed 3.27 mW (runs/release-1.4.rst)
   * - CP-4
     - The forwarded eg_clk and the egress registers pass levels that change by different amounts, and differently at slow and fast, while egress hold is out of repair and met only by fixed chains.
     - high
     - Covered, no miss. ``make egress-timing`` on the final database: data 0.537 to 1.285 ns after eg_clk on its falling edge at fast (release 1.3.1: 0.498 to 1.274 ns); sign-off egress output hold +0.207 ns and setup met in every mode and corner (runs/release-1.4.rst)
   * - CP-5
     - The trial measure runs every clock at its SDC rate, where the idle run stops SPI and TCK and opens only some link leaf gates, so a trial can win on savings that never reach the idle figure.
     - medium
     - Occurred in part. Only t8 went through the flow, so the trials' order was not checked against the idle run. t8 took 1.83 mW off the trial measure and 1.52 mW off ``make power-figures`` at idle (4.269 to 2.748 mW)
   * - CP-6
     - Weak drivers turn capacitance errors into slew: levels sized to about 100 ps on the estimate at the typical corner may pass 150 ps at slow or after routing, and leaf nets have no repeaters.
     - medium
     - Occurred inside the tree, not at sinks. ``make clock-cases`` on the final extraction: sinks at most 85.7 ps at typical and 135.2 ps at slow (release 1.3.1: 48.0 and 76.1 ps); inside the tree seven distribution inputs of ``u_gate_trellis`` reach 263 ps at typical and the clock pin of ``u_delay``'s macro clock gate 157.7 ps (release 1.3.1: 231.5 ps, and 117.5 ps at its worst gate). Sign-off's clocks check judges register clock pins and passed at 85.7 ps; the macro gate is listed as a weakness
   * - CP-7
     - The SPI and TCK delay chains are sized against the core mean before the balance raises it, and are not balanced again, so shift port skew (1.5 ns) can grow, more at the fast corner.
     - medium
     - Covered, no miss. Sign-off shift port skew 0.494 ns at slow and 0.226 ns at fast (limit 1.5; release 1.3.1 0.645 ns); after the tree stage's balance the link, SPI and TCK means were 2.689, 2.385 and 2.692 ns against the core's 2.509 ns (4_cts log)
   * - CP-8
     - Routed insertion and skew drift further from the placement estimate when wire delay takes a larger share; about 0.15 ns of skew is left for routing.
     - medium
     - Occurred. Insertion and skew at slow by the flow's own report: 2.932 and 0.562 ns at the tree stage, 3.079 and 0.669 ns after routing, 3.079 and 0.568 ns after the first ECO round's balance, 3.071 and 0.559 ns on the final database; ``make clock-tree`` 2.925 and 0.544 ns (release 1.3.1: 2.833 and 0.525 ns)
   * - CP-9
     - Any offset between domains in shift turns into fast-corner hold repair on crossings, scan inputs and the reset bypass, some on functional pins, which costs func setup and power.
     - medium
     - Occurred, no miss. The shift stage added 308 delay cells for 178 in release 1.3.1; sign-off shift hold at fast +0.041 ns. How many of them sit on functional paths was not counted
   * - CP-10
     - Uneven shrinking sends more branches early, and the balance adds delay cells in parts that run at idle; delay cells scale differently with corner and leave skew at fast.
     - medium
     - Occurred. Delay cells behind the clk pad 185 (release 1.3.1: 165) and behind ig_clk 160 (16), most of them added by the first ECO round's balance on the extraction (50 and 29 at the tree stage); 0.255 mW at idle for 0.150 mW. Skew at fast 0.287 ns on the final database (0.305 ns)
   * - CP-11
     - Slower leaf edges raise the flops' clock-pin energy at full load, and hold repair on close scan hops adds cells that switch with data; full-load cell power must stay at or under 37.43 mW.
     - medium
     - Did not bind. Full-load cell power 30.302 mW (release 1.3.1: 37.458 mW, limit 37.43 mW); the first ECO round changed 516 cells (381 in release 1.3.1), the shift stage added 308 delay cells (178) and the second round changed 824 (679)
   * - CP-12
     - Slower edges at the SRAM clock pins move the SRAM read path, which leaves about 1.8 ns after uncertainty at slow.
     - low
     - Covered, no miss. Setup from the SRAM clock pins at slow +0.754 ns (release 1.3.1: +0.716 ns); macro clock pin slew at most 43.4 ps at slow and 27.3 ps at typical (``make clock-cases``)
   * - CP-13
     - Link latency moves by a tenth of a nanosecond or more against the fixed ingress hold chains, which scale differently with corner.
     - low
     - Covered, no miss. Ingress setup at slow +1.068 ns (release 1.3.1: +0.775 ns), ingress hold at fast +0.288 ns (``make clock-cases``, functional constraints with ingress hold)
   * - CP-14
     - The four pads' own nets already pass 150 ps on the estimate and met it only after routing; shrinking the pad buffers, edge heads or the eg_clk driver removes that margin.
     - low
     - Unchanged. The pad cells and pad buffers were kept; the TCK pad net reads 249.8 ps at typical (release 1.3.1: 236.7 ps), a net without register clock pins
   * - CP-15
     - The per-level cells and the repeater reach are fixed in the script today, so trial figures could come from code other than the flow's (CR-11).
     - low
     - Covered. The t8 settings are the flow's defaults (commit cdd75e4); the flow's own tree stage and that of the release 1.4 build gave 2.932 and 0.562 ns and 172 gate copies, as the trial did

Indri-FEQ specification
=======================

Indri-FEQ receives the upstream tones of eight VDSL2 lines after crosstalk
cancellation, equalizes every tone with its own complex coefficient, decides
the QAM point, keeps an SNR estimate per tone and line, and decodes the
16-state four-dimensional trellis code. Decoded bits leave on a DDR egress
port that is clocked by the forwarded link clock. The chip is built flat in
IHP SG13G2 with a pad ring, twelve single-port SRAM macros and about 32,000
standard cells, and runs its core at 103 MHz.

This document fixes the function, the number formats and the rules that the
RTL, the reference model (model/) and the testbench share. What is seen at
the pins and in the registers is given in doc/interface.rst.

Rates
-----

Full load is 8 lines x 1,024 tones x 4,000 symbols/s = 32.768 Mtones/s,
0.318 tones per core cycle at 103 MHz (period 9.708 ns). A burst arrives at
one tone per link cycle (50 MHz), that is one tone every 2.06 core cycles.
Every core unit therefore accepts one operation every two cycles (initiation
interval 2), and every single-port macro has exactly two slots per tone:
slot 0 (read) and slot 1 (write). The ingress has no back-pressure, and
the core keeps up with the link only within the limits given in Sizes and
margins.

A symbol period per line is 250 us, or 25,740 core cycles. Eight full
bursts take 8 x 1,025 x 2.06 = 16,900 cycles of it, which leaves about 8,800
free cycles per symbol period for the enable sweep, swap completion and host
accesses.

Pipeline
--------

Operations enter the core pipeline at its head in ``table_ctrl`` at most once
every two cycles. An operation is one of:

=================  ============================================================
operation          source and job
=================  ============================================================
tone               a tone word from the ingress FIFO
end                the end of a burst (after its last tone, or when the burst is cut)
host access        one host command (coefficient write or read, SNR read)
sweep              one tone of a line's enable sweep
completion         one tone of a swap completion
=================  ============================================================

The head takes a host access first, then a tone (or the burst header, which
uses a slot but issues nothing), then a sweep or completion step. A host
access is accepted at most once per SPI frame, so the ingress FIFO loses at
most one slot per 82 slots to it and drains again at the 3% margin between
2.00 and 2.06 cycles per tone. No operation waits at the head for a host
write, so a coefficient write costs the ingress only its own slot (Host
accesses). Because every access to a
coefficient or SNR word, from traffic or from the host, passes the same
stages in order, a host write issued after a tone always lands after that
tone's LMS update.

A burst header waits at the head, for at most 12 slots, while the previous
burst of the same line is still in the pipeline and that burst either
swapped the table or had fewer than 10 tones, so that the line's table and
swap state are settled before its next symbol starts. A line sends at most
one burst per symbol period, so the wait never meets real traffic.

Each tone carries its line, tone index, bank select and table entry down the
pipeline. The table entry is read once at the head, so every later stage of
one symbol sees the same table version.

Number formats
--------------

================  ====================  =============================================
quantity          format                meaning
================  ====================  =============================================
received X        s12                   integer, I and Q
coefficient W     s16 (Q2.14)           W = w / 2^14, range -2 to +2
gain g            u12 (Q3.9)            g = gain / 512, 512 is 1.0, 0 means tone off
bit count b       u4                    0 to 15; 1 is treated as 0
equalized Z       s16, 4 fraction bits  in constellation units
decision D        s16, 4 fraction bits
error E           s16, 4 fraction bits  E = D - Z
trellis point q   s10, 1 fraction bit   q = sat10(round(Z / 8))
SNR average A     u16
line SNR sum      u26
================  ====================  =============================================

Rounding means adding half an LSB and shifting right arithmetically (round
half up). sat16 and sat10 clamp to the two's-complement range of that width.

Constellations
--------------

A tone with b bits (b >= 2) splits its label v = v(b-1) ... v0 into an X
part of bx = ceil(b/2) bits and a Y part of by = floor(b/2) bits. X takes
the bits v(b-1), v(b-3), ... down to v1 (b even) or v0 (b odd), most
significant first. Y takes the remaining bits, most significant first. With
sx and sy read as two's-complement numbers of bx and by bits, the point is::

    X = (2 sx + 1) * 2^(8 - bx)        Y = (2 sy + 1) * 2^(8 - by)

in constellation units. Every constellation so spans about +-256 units, so
the FEQ needs no gain per bit count, and the slicer only shifts and clamps.
All shapes are rectangular, including those of odd b, where the standard
uses cross shapes. Tones with b = 0 and g > 0 (monitor tones) are sliced on
the 4-QAM grid (bx = by = 1).

A tone is *used* when g is not 0. It is a *data tone* when it is used and
b >= 2. A used tone with b < 2 is a monitor tone. A tone with g = 0 is off:
it is not equalized, measured, trained or decoded, and its coefficient is
kept.

FEQ
---

For each used tone::

    Zi = sat16(round((Xi*Wi - Xq*Wq) / 2^10))
    Zq = sat16(round((Xi*Wq + Xq*Wi) / 2^10))

Rescale. On the symbol that swaps the table, each tone first rescales its
stored coefficient by the ratio of its old and new gain. With the effective
gain ge = g, or 512 where g = 0, both parts of W become::

    W' = sat16(sign(W * ge_old) * floor((|W * ge_old| + floor(ge_new / 2)) / ge_new))

and W' is used to equalize that tone. On any other symbol ge_old = ge_new,
and the formula leaves W unchanged. A tone whose gain goes to 0 so stores
W * g_old / 512, and a tone whose gain comes back from 0 gets that stored
value * 512 / g_new. A tone taken through gains 1.0, 0 and 0.75 thus ends
with W * 4/3, its correct coefficient for the new gain.

Slicer. For a tone with bx X bits (4-QAM for monitor tones)::

    sx = clamp(Zi >>> (13 - bx), -2^(bx-1), 2^(bx-1) - 1)
    Di = (2 sx + 1) << (12 - bx)

and the same for Q with by. E = D - Z, each part saturated to 16 bits.

LMS. With the LMS enable set, on every data tone::

    Wi' = sat16(Wi + round((Ei*Xi + Eq*Xq) / 2^s))
    Wq' = sat16(Wq + round((Eq*Xi - Ei*Xq) / 2^s))

where s = 12 + LMS_SHIFT. A step moves Z by ``E |X|^2 / 2^(10+s)``, so every
setting is stable for ``|X|`` up to 2,047, and the reset value s = 16 gives a
time constant of about 64 symbols at ``|X|`` near 1,024.
Monitor tones and tones off are not trained, because a monitor tone's
decision is not data and its error would pull W without need. The
coefficient written back is the rescaled one when LMS does not apply.

SNR estimate. For every used tone::

    p  = min((sat12(Ei)^2 + sat12(Eq)^2) >> 7, 65535)
    A' = A + ((p - A) >>> SNR_SHIFT)

with sat12 clamping to -2,048 ... 2,047, A stored in u16 and the difference
taken in 18 bits. The clamp of p matters only for E = (-2048, -2048), which
would give 65,536.
When the last tone of a burst has passed, the line's SNR sum becomes the sum
of A' over the used tones of that burst.

Trellis code
------------

The 16-state four-dimensional code of the standard is written here as a
systematic feedback encoder with parity-check polynomials h0 = 23, h1 = 14,
h2 = 02 (octal). Its state is (s1, s2, s3, s4), numbered
n = 8 s1 + 4 s2 + 2 s3 + s4, zero at the start of every symbol, and each 4D
step takes the input bits u1 and u2::

    u0  = s1
    s1' = s2 ^ s1 ^ u2
    s2' = s3 ^ u1
    s3' = s4 ^ u1
    s4' = s1

The step's two tones get the coset bits::

    v0 = u3        v1 = u1 ^ u3        w0 = u2 ^ u3        w1 = u0 ^ u1 ^ u2 ^ u3

These equations are the reference for this design. They were written from
the standard's description and have not been compared with its text.

Pairing. The data tones of a burst, in tone order, form 4D steps two by
two: the first of a pair is the x tone (bits bx_t), the second the y tone
(bits by_t). If their number is odd, the last data tone is left unpaired and
carries b plain bits, its label taken LSB first from the data. Its point is
decided from q by the slicer's rule in q units,
sx = clamp(qi >>> (10 - bx), -2^(bx-1), 2^(bx-1) - 1) and the same for Y.

Bits of a step. A step carries bx_t + by_t - 1 bits u1 ... u(bx_t + by_t - 1),
taken from the data in that order. The x tone's label is v0, v1 (above) and
v(i) = u(i+2) for i = 2 ... bx_t - 1. The y tone's label is w0, w1 and
w(i) = u(i + bx_t) for i = 2 ... by_t - 1.

Termination. In the last two steps of a symbol (or its only step) u1 and u2
are not data: the encoder sets u1 = s1 ^ s4 and u2 = s1 ^ s2, which returns
the state to zero after the last step. Those steps carry bx_t + by_t - 3
bits, u3 first.

Decoder. At the start of a symbol only state 0 holds a path; the others
take part once a branch reaches them. Branch metrics use the trellis points
q of both tones. For a 2D
coset, the nearest point of that coset is found per coordinate (on a tie the
smaller coordinate), and the squared distance is taken in q units. The 4D
metric of a subset (u0, u1, u2) is the smaller of its two coset pairs
(u3 = 0 and 1; on a tie u3 = 0). Each of the 16 states keeps the best of its
four incoming branches; on a tie the branch with the smaller value of
2 u2 + u1 wins. Survivors (2 bits per state and step) are traced back in
blocks of 32 steps: after step e, where e + 1 is a multiple of 32 and
e >= 63, the traceback starts at the state with the smallest path metric
(lowest index on a tie), runs back to step e - 63, and decides steps e - 63
to e - 32. After the last step of a symbol, a final traceback starts at
state 0 and decides every step not yet decided. Where the last step is itself
one that starts a block traceback, the block traceback runs first, since the
end of the symbol is known only from the record that follows. A decided step's u3 is the
one that gave the branch metric, and each tone's point is the nearest of
its coset. The uncoded bits follow from the labels.

Decode order. Decided bits leave in tone order, step by step, with the
unpaired tone last. The decoder queues 16 traceback jobs, so at most 12
bursts may end within any 400 core cycles (one burst per line per symbol
period is far below that). Dropped bursts send no end down the pipeline and
do not count toward the 12.

Table swap and rescale
----------------------

Each line has an active bank (A or B) for its bit-and-gain table, and the
other bank is its shadow. The host writes only the shadow. A burst header
with the swap flag set makes the shadow the active bank from that symbol on.
Every tone of that symbol reads its new entry from the new active bank and
its old entry from the old one, rescales its coefficient, and in the old
bank's slot 1 writes its new entry over the old. The shadow thus always
equals the active table after a swap, and the host need only write the
entries that change for the next one.

A swap symbol with fewer than 1,024 tones, or one that is cut by a reset,
leaves tones to be swapped. The swap completion takes each of them, from the
first tone not written back to tone 1,023, through the same rescale and copy
in free slots. Its progress is counted at the write-back stage and held
outside the datapath and link resets. A line's swap-done status clears at
its swap header and sets once every tone is swapped. Host table writes to
that line wait until then. A burst of that line whose header comes before
swap-done, whether it cuts the swap symbol or arrives while the completion
runs, is dropped and counted.

Line enable and sweep
---------------------

Bursts of a line that is not enabled are dropped and counted. Setting a
line's enable bit starts its sweep, which for tones 0 to 1,023 writes the
start coefficient, clears the SNR average, and writes 0 (b = 0, g = 0) into
the line's entry of the active bank. The first swap of the line then takes
the g_old = 0 rule, so the start coefficient acts as the coefficient for a
gain of 1.0, whatever the active bank held before. The line's SNR sum is
cleared too. Sweeps take free slots, one line at a time in line order, and
a sweep writes the value of START_COEF at the time it runs. A line enabled
while BIST runs is swept after the run. Completion steps take free slots
ahead of sweep steps, so the sweep of a line whose swap completion runs
writes after the completion, and the sweep's values stand.
Bursts of a line whose sweep runs are dropped and counted. Because the
active bank of a new line holds only tones that are off, the host must load
the shadow bank and send a swap on the line's first symbol.

Host accesses
-------------

One host command is in flight at a time. It enters the pipeline as an
operation and completes in order with the traffic around it:

* A coefficient write lands after every tone that entered the pipeline
  before it, and before every tone after it. The write reaches the
  coefficient macro eleven operation frames after it leaves the head, and
  a tone or swap completion step of the same line and tone that leaves the
  head in those frames takes the written word from the equalizer's
  forwarding register instead of the macro's old word. No operation waits
  at the head for the write.
* A coefficient write to a line whose sweep runs may land before or after
  the sweep's write of that tone (the order is free).
* A coefficient or SNR read returns the stored value when the operation
  passes the read stage. A tone of the same line and tone index that is
  still in the pipeline at that moment has not yet written its update, so
  the order between a read and an in-flight update of the same word is
  free.
* A table write goes to the line's shadow bank and waits for the line's
  swap-done. A table read returns the active or the shadow entry.

The worst-case latency of a host read, from the end of its SPI frame to the
ready bit, is bounded at 40 core cycles: about 5 for the crossing, at most 2
to the next head slot (a host access goes before tones), and at most 21
through the pipeline, since the SNR average is read in cycle 18 of 23. A
table write can wait up to one symbol period for swap-done.

Clocks and resets
-----------------

========== =============== ========== ============ =========
clock      port            func       bist         shift
========== =============== ========== ============ =========
core_clk   clk             9.708 ns   9.708 ns     50 ns
link_clk   ig_clk          20 ns      20 ns        50 ns
egress_clk eg_clk (output) 20 ns      20 ns        off
spi_clk    spi_sclk        40 ns      40 ns        50 ns
tck        jtag_tck        100 ns     100 ns       50 ns
========== =============== ========== ============ =========

All domains are asynchronous to each other in func and bist. Crossings use
only the wrapped two-flop synchronizer, a Gray-pointer FIFO or a toggle
handshake.

================ ============================================================
reset            what it resets
================ ============================================================
rst_n            the whole chip, through one reset synchronizer per domain
CONTROL.LINK     the link domain: ingress receiver, both ends of both FIFOs,
                 egress transmitter
CONTROL.DATAPATH the core datapath (head, pipeline, trellis, egress packing)
                 and everything that CONTROL.LINK resets
jtag_trst_n      the TAP alone (a BIST run goes on)
spi_cs_n high    the SPI frame logic, asynchronously
================ ============================================================

Registers, line enables, bank selects, swap and sweep progress are kept
through CONTROL.LINK and CONTROL.DATAPATH. A reset that covers either end of
a FIFO is asserted at both ends, and each end leaves it through its own
synchronizer. After any reset the ingress drops words until the first word
flagged by ``ig_frame``, and the egress keeps ``eg_valid`` low until the
first word of the next symbol. A burst that a reset cuts ends there for the
core: its line gets a swap completion if it was a swap symbol, its SNR sum
is left as it was, and its remaining decoded words are not sent. Bursts that
arrive while a reset holds the link domain are not received and not counted
as dropped. While the datapath is in reset a host
command is refused (ERROR.HOST_REFUSED). In test mode every synchronized
reset is bypassed to rst_n.

Memories
--------

All macros are single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` with bit masks
and a BIST port, behind the wrapper ``sram_1p``, which registers the read
data at the macro pins (data of an access in cycle k is on the wrapper's
output after edge k+1) and drives both clock pins of the macro from one
gated clock, enabled for functional accesses and in BIST. ``A_DLY`` is tied
high.

============== ========= ==================================================
instance       macro     word
============== ========= ==================================================
u_coef0..3     1024x64   lines 2k and 2k+1: line 2k in bits 31:0, 2k+1 in 63:32, each {W_I[15:0], W_Q[15:0]}
u_tab_a0, a1   1024x64   bank A, lines 0-3 (a0) and 4-7 (a1), line l in bits 16(l%4)+15 : 16(l%4), each {b[3:0], g[11:0]}
u_tab_b0, b1   1024x64   bank B, same
u_snr0, u_snr1 1024x64   SNR average A, lines 0-3 and 4-7, same placement
u_surv         256x32    survivors, 2 u2 + u1 of the winning branch, state n in bits 2n+1:2n
u_delay        256x48    one 4D step {b_y, b_x, y_q, y_i, x_q, x_i}: both tones' q (4 x 10 bits) and bit counts (2 x 4); b_y = 0 for an unpaired tone
============== ========= ==================================================

A write of one line's field uses the bit mask, so other lines in the word
are untouched.

BIST
----

The TAP starts a run. It begins only when every line is disabled, no sweep
or completion runs, and the FIFOs and pipeline are empty; otherwise the
start-refused bit is set and nothing runs. While it runs, bursts are dropped
and host commands refused. All twelve macros run March C- at core speed in
parallel, first on a background of zeros and then of ones::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

with 0 and 1 swapped for the second background, 10N operations each. Each
collar logs its first failing read: the address and the lowest failing bit.
``A_MEN`` and ``A_BIST_MEN`` are held low for one cycle on each side of every
change of ``A_BIST_EN``. A run leaves every macro's contents undefined: the
host must reload the tables and enable the lines again.

Sizes and margins
-----------------

* Macro read: 7.3 ns from the clock pin at the slow corner, of 9.708 ns.
  Each read is captured by a flop at the pins with no logic before it.
* Ingress FIFO: 32 words. A burst of N tones takes N + 2 slots at the head
  (header, tones and end), 2(N + 2) core cycles, and arrives in N + 1 link
  cycles, r(N + 1) core cycles with r = 2.06 core cycles per link cycle.
  Back-to-back bursts thus keep up only while 2(N + 2) <= r(N + 1), that is
  above 32 tones. At full load the FIFO holds a few words, and one more
  for each host access, which takes a slot at most once per SPI frame
  (Pipeline). Shorter
  bursts sent back to back fill it: bursts of 20 tones from the eight lines
  in turn at 50 MHz after about 90 bursts, and short bursts of one line
  after about two dozen, through the header waits (Pipeline). A word that
  arrives at a full FIFO is lost, with no count and no error bit.
* Egress FIFO: 16 words. Decoded bits leave the decoder at no more than one
  4D step (29 bits, from two 15-bit tones) per 4 core cycles, 7.25 bits per
  cycle, and the decoder takes no back-pressure. The port sends 16 bits per
  link cycle. A word that arrives at a full FIFO is lost.
* Clock ratio: clk must run at 2.06 to 2.2 times the frequency of ig_clk
  (ig_clk 46.8 to 50 MHz with clk at 103 MHz). The lower bound is the
  ingress, whose 32-tone limit and margin for host accesses (Pipeline) are
  set at r = 2.06. At r = 2.03 back-to-back bursts must be longer than 65
  tones, and a full burst with a host access in every SPI frame has almost
  no margin left. The upper bound is the egress. The port keeps up with the
  decoder's peak while 16 / r >= 7.25, that is r <= 2.2. With a slower
  ig_clk the FIFO can overflow where the decoder runs at its peak, after
  block tracebacks and at the end of a symbol. With 15-bit tones and clk at
  103 MHz, an ig_clk of 42 MHz loses up to 2 of a symbol's 928 words at its
  end, 40 MHz about 6 and 25 MHz about 240.
* Survivor memory: 64 steps of traceback plus a 32-step block being written
  plus the final flush of the previous symbol fit in 256 entries.

Floorplan
---------

The die is square, with the seal ring 70 um inside its edge, 70 um bond
pads inside that and 180 um deep I/O cells inside those, so the core starts
about 340 um in from each edge. Utilization is 53% of the floorplan and of
the placed design: standard cells, taps and macros over the core area,
fillers left out. The floorplan takes the synthesized cell area, adds the
13.7% that placement's repair added on commit 6bd11e3 (924,312 um2 placed
against 813,011 um2 synthesized), and sizes the square core for 53%,
rounded to the nearest whole number of 30.24 um steps (a multiple of the
0.48 um site and the 3.78 um row). ``make utilization`` judges the placed
database against 53% within one point and prints the routed figure beside
it, for information only: the clock tree, timing repair and hold cells come
after placement. The RTL with the test-mode outputs gives a core of
2,630.88 um and a die of 3,333.96 um (11.12 mm2, against the outline goal of
11.2 mm2), and the placed design 53.21% (``make utilization``).

=========== ===========================================================
side        pads, in order from the corner
=========== ===========================================================
south       clk (at the southwest corner), rst_n, two core supply pairs, one I/O supply pair
west        ig_clk, ig_data, ig_valid, ig_frame, one core and one I/O supply pair
east        eg_clk, eg_data, eg_valid, eg_line, eg_frame, one core and one I/O supply pair
north       SPI, JTAG and test pins, one core and one I/O supply pair
=========== ===========================================================

That makes 19 pads on the west, 18 on the east, 19 on the north and 8 on the
south. The ten 1024x64 macros form a ring with their pin edges facing the
centre, where the logic sits:

* north row, pins south: tab_a0, coef0, coef1
* south row, pins north: tab_b0, coef2, coef3
* west column, rotated, pins east: tab_a1 over tab_b1
* east column, rotated, pins west: snr0 over snr1

The rows take 3 x 784.5 + 2 x 60 = 2,473 um of the width. The columns
(336.5 um wide when rotated) stand between the rows with 100 um channels
at the corners, so the row macros' pins near a corner leave along that
channel. The survivor and delay macros sit in the centre next to the
trellis decoder. The pipeline runs west to east through the centre, from the
ingress pads to the egress pads. A macro's pins are all on one long edge on
Metal2, and the macro blocks Metal1 to Metal4 over its area, so its buses
leave only through that edge; channel mouths get placement blockages so
that their routing stays free.

Clock tree and power grid
-------------------------

``clk`` enters at the southwest corner. The flow builds every clock tree
by script, level by level, so that all sinks of a clock pass the same
cells. A sink of the core clock passes:

1. the pad;
2. the trunk: a buf_16 at the inner corner of the macro ring nearest the
   pad, then one about every 600 um along a vertical run on Metal4 and a horizontal run on
   Metal5, under a non-default rule of twice the minimum width and
   spacing, to the weighted centre of the units' loads, where the last
   buffer drives only the roots beside it (the second ECO round takes the
   rule and the wires off the trunk and the link, SPI and TCK pad nets
   before each of its reroutes and routes them whole at the default width,
   since the router left a trunk net in pieces there and stopped);
3. its unit's root gate (``sg13g2_slgcp_1``) and a buf_16 head beside it;
   what hangs on the pad without a root gate has a buf_16 in the gate's
   place;
4. two distribution levels of buf_16, each buffer at the centre of the at
   most eight loads that it drives; the loads are split by bisection along
   the wider side of their spread, at the widest gap that the fanout allows,
   and a level takes more groups, up to eight, while a group would spread
   wider than 500 um per level below it; repeaters (buf_16) every 350 um
   on the long wires of these nets, which run at minimum width;
5. a copy of its leaf gate, one for each group of at most 64 of the gate's
   sinks within 200 um, at the group's centre with a buf_8 head beside it;
   sinks that hang on a root gate or the pad without a leaf gate are grouped
   the same way behind a buf_4 feed and a buf_8 head;
6. a leaf buf_8 at the centre of at most eight sinks.

A macro's clock gate counts as a leaf gate with one or two sinks, so both
clock pins of every macro pass the same levels as a flop. Then delay cells
of about 0.25 ns go ahead of the highest node of each branch that comes out
more than 0.3 ns before the latest sink at the slow corner, which leaves
about 0.55 ns of skew before routing; no branch is made faster. The stage
estimates clock wires with the layer RC of Metal4 and Metal5, which gave
the insertion of the routed tree of commit 6bd11e3 within 0.03 ns. Insertion
from the pad must stay within 3.5 ns and skew within 0.7 ns at the slow
corner, over every sink and both clock pins of every macro.

The budget at the slow corner, without derate, at the latest sink, beside
the levels of release 1.4 on the clock tree stage's placement estimate and
on the final extraction (``tests/clock_tree/level_delays.tcl``,
runs/release-1.4.rst). The plan's budget stands beside it:

============ ======== ========== ============== ========= =================================
level        plan, ns budget, ns tree stage, ns final, ns cells
============ ======== ========== ============== ========= =================================
pad          0.30     0.30       0.27           0.29      input pad
trunk        0.80     0.80       0.79           0.72      four buf_16, 600 um apart
root gate    0.25     0.25       0.22           0.22      sg13g2_slgcp_1
root head    0.20     0.25       0.22           0.20      buf_16, fanout 5
distribution 0.60     1.05       0.99           1.15      two buf_16 levels, five repeaters
leaf gate    0.30     0.20       0.17           0.18      sg13g2_slgcp_1
leaf head    0.15     0.20       0.15           0.16      buf_8, fanout 3
leaf buffer  0.20     0.15       0.13           0.15      buf_8, fanout 8
latest sink  2.80     3.20       2.93           3.07
============ ======== ========== ============== ========= =================================

The distribution takes most of the insertion: a unit's flops and macros
lie up to 1.6 mm from its root gate, and a repeater every 350 um adds
about 0.15 ns. Its budget is the plan's 0.6 ns plus what the repeaters
cost, and the leaf levels give back what their small groups save.
Without the repeaters 64 clock pins slewed past the 150 ps limit at the
typical corner in a trial, on an estimate at minimum width. A double-width
rule on the heads' and distribution nets was tried as well and dropped,
since the estimate met the limit without it and the first global route
with it stopped on an overflow.

Each clock budget keeps a margin for what the tree stage cannot see:

* Insertion, 3.5 ns. The levels add up to 3.20 ns, which leaves 0.30 ns
  for routing. Routed wires on Metal2 and Metal3 take longer paths than
  the estimate on Metal4 and Metal5, and in release 1.4 the route added
  0.15 ns at the latest sink (2.93 to 3.08 ns), nearly all of it in the
  distribution, which ends 0.10 ns over its level budget. No later step
  moves the latest sink, since the balance only delays early branches.
* Skew, 0.7 ns. The balance puts a delay cell of about 0.25 ns ahead of
  every branch more than 0.3 ns early, so up to 0.55 ns stays before
  routing. The route moved it by 0.11 ns in release 1.4 (0.56 to 0.67 ns),
  and the first ECO round balances again on the extraction, so 0.15 ns is
  the margin that the reroutes after that round have.
* Clock slew, 150 ps at register clock pins at the typical corner. The
  leaf levels drive at most eight pins each within a group's span, and
  stay near half the limit (85.7 ps after routing in release 1.4). The
  other half covers the slow corner's steeper tables and routed leaf nets
  longer than their estimate. Pins inside the tree are not held to the
  limit, and some distribution inputs pass it (up to 260 ps at the
  typical corner); they count only through the insertion and the sink
  slew that follow them.
* Link port skew, 0.6 ns at every corner. The ingress port registers sit
  on short branches near the west pads and the egress registers at the
  end of the east branch, about 4 mm of wire further, so the link tree's
  own spread sets it. It keeps 0.31 ns at the slow corner in release 1.4
  (0.293 ns), against 0.38 ns in release 1.3.1, because fewer ingress
  FIFO gate copies made the west branches earlier. After routing, before
  the ECO rounds balanced the link tree again, it read 0.490 ns.
* Shift port skew, 1.5 ns. Each clock's delay chain brings its mean
  within a delay cell (0.25 ns) of the core clock's mean, and each tree
  spreads by about 0.55 ns, so 0.7 ns is left (0.494 ns measured at the
  slow corner in release 1.4).

The link, SPI and TCK clocks have the
same levels from their pads: a buf_16 beside the pad, a chain of delay
cells, a head, as many distribution levels as their loads need, and the
leaves. In shift mode one scan clock enters at all four pads, so each chain
brings its clock's mean latency within a delay cell of the core clock's
mean at the slow corner, and the port registers of every domain stay within
the 1.5 ns port skew of shift mode. The falling-edge sinks of a clock, each
behind an inverter, have a head and a chain of their own, since the input
pad's falling output takes about 0.55 ns more than its rising one at the
slow corner. Every link port register thus takes one latency; ingress hold
is met by a fixed delay on the 14 ingress inputs, and egress hold by a fixed
delay on the 13 egress outputs, both chains of ``sg13g2_dlygate4sd3_1``
beside the pads, sized after routing on the extraction one corner at a time
(the first ECO round; an egress chain that cannot meet hold and keep setup at
the slow corner is left out). Removal and recovery of the asynchronous
clears are repaired by a step of their own in the second ECO round, in
every mode and corner, since timing repair leaves both alone; each stage
over 0.35 ns on a recovery path that misses is mended in the same round,
since placement buffers the synchronised reset through strings of
single-drive fanout buffers (seven of them, 5.2 ns, into the BIST collar
of ``u_coef3``, which still meets recovery by 2.99 ns at the slow corner
in runs/rebuild-final-repair.rst). The final stage times both checks
again after each of its reroutes and once more on its last extraction,
and counts a setup miss at any corner as a miss of its own, which it
repairs on the extraction. Shift-mode
hold is repaired a second time on the second round's routed extraction at
all three corners, and the final stage gives each data pin that the reroute
still leaves short delay cells of its own beside it, since a repair on
unrouted cells misjudged the scan input's chain by 0.4 ns. IHP's Liberty limits fanout to 8, the clock
included. At least 90% of the flops sit behind clock gates
(``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper). Idle power rests on
the root gates of the datapath units and on gating every macro clock when
no line is active.

Layer directions are Metal1 horizontal, Metal4 vertical, Metal5 horizontal,
TopMetal1 vertical and TopMetal2 horizontal. The core ring uses TopMetal1
and TopMetal2 and is fed from the ten core supply pads. Cell rails on
Metal1 join vertical TopMetal1 stripes through via stacks, and TopMetal2
stripes cross those. The row macros keep their Metal4 supply pins vertical,
so horizontal Metal5 stripes cross them, with one VDD stripe inside the
38.8 um band next to the pin edge where ``VDD!`` exists. On the rotated
column macros the Metal4 pins run horizontally, so TopMetal1 stripes reach
them through stacks. Static drop must stay within 2% at 1.25 times
full-load power; since static drop scales with current, the sign-off run at
full load is held to 1.6%.

Power
-----

Power at the typical corner (1.20 V, 25 C) on the final database of
release 1.4 with its extracted parasitics, from the bench's own activity in
each run's power window (``make power-figures``, runs/release-1.4.rst).
SRAM figures rest on the SRAM Liberty power tables and are estimates, and
so are the totals; pads draw from the I/O supply.

============ ========= ========= ========= ========== ===========================
run          cells, mW SRAMs, mW pads, mW  total, mW  share of full load
============ ========= ========= ========= ========== ===========================
idle         2.748     0.008     3.598     6.354      cells 9.1% (target 15%)
two lines    9.765     5.413     5.933     21.110     cells 32.2% (target 40%),
(0 and 5)                                             SRAMs 25.0% (target 35%)
full load    30.302    21.616    12.949    64.867     -
peak         42.812    34.114    17.896    94.822     cells 141%, SRAMs 158%
============ ========= ========= ========= ========== ===========================

``make power-breakdown`` splits a run's cell power by the names that the
clock scripts give their cells (``BREAKDOWN_RUN=workload`` for full load):

============================== ============ ======= =========
group                          cells        idle,   full
                                            mW      load, mW
============================== ============ ======= =========
link clock tree                80           0.558   0.558
core distribution above the    41           0.606   0.606
gates (``clock_ungated_*``)
clock repeaters                134          0.576   1.426
clock delay cells              345          0.255   0.574
clock trunk                    4            0.104   0.104
root gates and the             426          0.008   4.317
distribution below them
leaf gates and their trees     2,106        0.144   4.328
logic of every unit and        -            0.497   18.389
repair cells, SPI and TCK
trees
============================== ============ ======= =========

Release 1.3.1 drew 4.269 mW at idle and 37.458 mW at full load. Its link
tree (1.382 mW) and its distribution above the root gates (1.198 mW) ran
whatever the enables, built from buf_16 cells for a tree of 598 leaf-gate
copies. With leaf-gate groups of 200 um the ingress FIFO's gates take 172
copies, and the heads and feeds below the distribution are buf_8 and
buf_4, so both trees halved. The rest of idle cell power is the repeaters
and delay cells of the trees that run (0.83 mW) and the units' own logic
(about 0.5 mW, 0.3 mW of it in the ingress and egress logic on the link
side).

Static IR drop at full load, from the sign-off ir check of release 1.4.2
(runs/release-1.4.2.rst), is 0.465% on VDD (5.58 mV) and 0.362% on VSS
(4.35 mV) against the 1.6% that the 2% at 1.25 times full load allows;
scaled to 1.25 times, 0.581% and 0.453%. The check's power run takes the
workload's 750 us full-load window and adds each SRAM type's clock-pin
energy as the power model counts it (70.23 mW in all),
since the timer weighs a macro clock pin's states by each enable's duty as
if they were independent.

Test
----

Every flop is a scan flop, in two chains of about equal length stitched by
location. A chain that changes clock domain or edge passes a lockup latch,
and no chain ends on a synchronizer's first stage. Each latch is gated by
its source flop's own clock net, on which a falling-edge flop launches at
the rising edge like any other. Between groups of the same edge the latch
is open while that net is low, so it closes as the source launches and
holds the previous bit over the next flop's capture. Where a chain passes
from falling-edge to rising-edge flops, the next flop captures half a shift
cycle after the launch, so the latch is open while the source's net is high
and closes at that capture. In test mode the
synchronized resets are bypassed to rst_n. The clock gate wrappers take
``scan_en | test_mode`` as their test enable, so the root and macro gates
stand open in test mode. The gates that synthesis infers from register
enables take ``scan_en`` alone: they open in shift only, and their
registers keep their enables in capture, as in the RTL. The floorplan stage
joins them to the ``scan_en`` pad's net (doc/integration.rst, Test). Signal routing uses
Metal1 to Metal5.

Changes from the plan
---------------------

The reports of this design moved a few of the plan's figures:

* The standard cells take 0.79 mm2 after scan replacement, not 0.6 mm2,
  and 0.92 mm2 once placed, so 53% utilization gives a core of 2,630.88 um
  and a die of 3,333.96 um instead of about 2,550 and 3,230 um
  (runs/placement-first.rst; Floorplan above).
* ``ACS_UNITS`` is 4, the smallest legal value, because the chip synthesizes
  to 51,350 cells (about 41,000 without buffers) against the planned 32,000
  (runs/synthesis-acs-units.rst).
* Host command 7 fills a whole shadow table, so that a line's table can be
  loaded without 1,024 SPI transfers.
* The TAP requests a BIST run with a one-TCK pulse rather than a toggle, so
  that a TAP reset alone can never start one.
* Signals route on Metal2 to Metal5; Metal1 carries only the cell pins and
  rails.
* The outer ends of the corner row macros' pin edges face the side bands,
  which the plan keeps for routing alone. The antenna repair found no site
  there for a diode (runs/route-antennas.rst), so a 20 um strip of rows
  stays open in front of those pin edges, 5 um away, under soft blockages
  that keep the placer out.
* The tree builder's clock tree missed the budget: at the slow corner the
  pad took 0.27 ns, the trunk 1.1 ns, the root gate and its driver
  0.32 ns, a unit's tree down to its leaf gates about 1.35 ns and a leaf
  gate's own tree about 1.4 ns (runs/clock-tree-buffers.rst), and the routed
  tree read 4.219 ns of insertion and 0.870 ns of skew (runs/signoff-third.rst).
  The flow now builds every clock tree by script, with the levels and budget
  given above (runs/clock-tree-scripted.rst). The tree stage estimates clock
  wires with the layer RC of Metal4 and Metal5, which read the routed
  insertion of commit 6bd11e3 within 0.03 ns where the platform's clock wire
  RC read 0.9 ns over.
* The plan times shift mode only at sign-off. Since the four clock pins
  take one clock there, paths between domains, ``scan_in`` and the reset
  bypass get hold and removal checks that the functional mode never has, so
  the flow repairs them in a stage of its own under the shift constraints
  (runs/shift-and-second-eco.rst). With the old trees the link tree led the
  core tree by 2.2 ns in shift mode and that stage added about 1,000 delay
  cells, some on functional data pins; the delay chains of the scripted
  trees bring every clock to the core clock's mean latency instead.
* A buf_16 beside each clock pad, or as near as the hard blockages of the
  macro ring allow, drives the wire into the core, and another drives the
  ``eg_clk`` pad from the egress clock gate, which stands beside that pad.
  The drive-1 gate had put ``eg_clk`` 3 ns behind its data.
* The input pad's falling output takes about 0.55 ns more than its rising
  one at the slow corner, and each falling-edge register adds an inverter,
  so the falling-edge sinks of a clock have a head and a delay chain of
  their own. The early tap that the falling-edge ingress registers took
  from the ``ig_clk`` pad buffer is gone: it clocked them 1.7 ns or more
  ahead of the core in shift mode.
* In test mode the falling-edge half of each egress data pin is held and
  ``jtag_tdo`` comes from the TAP's rising-edge shift bit, so that every
  output changes once per tester cycle, after the rising edge (doc/interface.rst).
  Launched on the falling edge, 25 ns into the 50 ns shift cycle, they
  missed the shift-mode output budget by 4.99 ns (runs/signoff-third.rst).
* A clock gate's enable that reaches it with under 0.2 ns to spare gets a
  buf_4 behind each gate of its path that drives a long wire, and SRAM pins
  over their own slew or capacitance limit get a buffer at the pin. Timing
  repair mends neither (runs/shift-routing.rst).

RTL freeze
----------

The RTL is frozen at commit ead0478, its last change. From then on an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason. The bench, coverage (90% of lines and branches)
and the mutant check run in CI on every commit (``make function``).

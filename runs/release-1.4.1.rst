Release 1.4.1
=============

Release 1.4.1 mends four defects of release 1.4, three in the RTL and one in
the scan stitching of the place stage, and lays the design out once more
from an empty build folder.

Defects and tests
-----------------

Each test below was run on release 1.4 and on the mended sources. The bench
runs are under ``signoff run --only lock,design,bench``: on the mended RTL
17 of 17 items pass in 15 s; on release 1.4's RTL with the same bench and
case files 14 of 17 pass::

    fail run/test=host_order,seed=1: BENCH FAIL egress word 234: got line 5 frame 1 data 7773, expected line 5 frame 1 data 5773 at 156689.0 ns (op 74)
    fail run/test=lms_shift,seed=1: BENCH FAIL register 0c read 4f61ffaf, expected 0ffbff33 or 0f62ffaf at 174577.9 ns (op 59)
    fail run/test=bist_reset,seed=1: BENCH FAIL register 03 read 0300ff00, expected 0100ff00 under mask ffffffff at 42426.0 ns (op 15)

* Host write against a later read (commit e624fbd). ``feq_eq`` reads the
  coefficient in cycle 0 of a tone or completion step and writes a host
  value in cycle 23, and the head issued a tone of the same line and tone
  in the eleven frames between, so the tone read the old word and wrote
  its own update after the host's. The head now holds such a tone or
  completion step until the write has reached the macro. ``test=host_order``
  times 30 writes to tone 3 of eight-tone bursts from -28 to +16 core cycles
  around the ig_clk edge that launches the tone, and 36 writes during swap
  completions. The order changes over at about +4.5 core cycles on the
  mended RTL. Between -1.2 and +9.6 cycles the run takes either order, as
  long as the stored word matches what the egress showed, since the
  specification fixes the order at the head and not at the pins.
* LMS_SHIFT read twice (commit b393ff3). The rounding term and the step's
  shift read the CONTROL field itself, two to three cycles apart. The shift
  is now taken with the LMS enable in frame 2 and carried.
  ``test=lms_shift`` makes eight changes (15 to 0, 0 to 15, 4 to 0) during
  1,024-tone bursts and holds every tone near each change to the old step
  or the new one. Release 1.4 fails all eight.
* BIST restart on rst_n (commit 77b7367). With TCK stopped after a request,
  the TAP's pulse stays high, and rst_n cleared the controller's edge
  detector, so the release started a new run. A level present at the
  release now counts as seen. ``test=bist_reset`` resets the chip twice
  during a run and once after it, with TCK stopped, and checks that a TAP
  reset alone starts nothing and that a request with TCK running does.
* Lockup latches (commit de2d983). The place stage chose each latch as if a
  falling-edge source's CLK net were the pad clock. ``scan_lockup_0``
  (``sg13g2_dlhq_1`` between ``tdo_falling`` and the falling-edge ig_clk
  flops) opened at the source's launch, and ``scan_lockup_1``
  (``sg13g2_dllrq_1`` on the inverted ig_clk net, before the first spi_sclk
  flop) opened on that flop's capture edge. Now ``scan_lockup_0``,
  ``_2``, ``_3`` and ``_4`` are ``sg13g2_dllrq_1``, open while the source's
  net is low, and ``scan_lockup_1``, at the falling-to-rising hop, is
  ``sg13g2_dlhq_1``, open while it is high. ``make scan-shift`` now models
  the latches as plain latches with 0.2 ns to Q and skews the clock pins in
  all 24 orders (doc/checks.rst, Scan shift). On release 1.4's placed
  netlist (rebuilt here through placement, digests equal to release 1.4's
  list at all four stages) it fails at order 0213::

      Clock pins after the shift clock: clk 0.0 ns, ig_clk 2.0 ns, spi_sclk 1.0 ns, jtag_tck 3.0 ns
      Chain 0: 4077 shift cycles, 124 of 257 bits wrong, first in cycle 4078
      SCAN SHIFT FAIL

  and on the placed netlist of commit de2d983 every order passes.

The other register fields that the datapath reads (the LMS enable,
SNR_SHIFT, START_COEF and the host data) are each read in one cycle of an
operation, so LMS_SHIFT was the only field to carry.

``make function`` on the mended RTL: bench 17 of 17, coverage 98.603% of
lines and 96.454% of branches (98.467% and 96.292% before), mutants 27 of
30 over all modules and 17 of 20 in control logic, with six survivors, each
one that runs/mutants-second.rst explains. ``make four-state``,
``make test-mode-outputs`` and ``make func-equivalence`` pass.

Layout
------

The flow of commit de2d983 (the RTL and place stage of the mends; no flow
script or input changed after it) was built from an empty build folder in
the working checkout with ``make gds`` (8 threads a stage, 2 h 29 min,
beside the bench runs and release 1.4's placement build), and ``make
views`` followed. ``make gds`` at commit ad3169c, the release
commit, found every stage up to date. Release 1.4 was rebuilt beside it
through placement, for the scan check's failing case, and its four stages
gave release 1.4's digests. The stages' own lines::

    Clock distribution: 2 levels, 167 gate copies                  (4_cts; 172 in release 1.4)
    Clock core_clk slow: insertion 2.968 ns, skew 0.555 ns         (4_cts)
    Clock core_clk slow: insertion 3.153 ns, skew 0.698 ns         (5_route)
    Clock core_clk slow: insertion 3.153 ns, skew 0.575 ns         (5_eco, after its balance)
    5_eco: 580 cells added or resized
    Shift stage: 300 cells added, 300 of them delay cells
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.197 TNS 0.00   (6_clear)
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.052 TNS 0.00
    Final repair: no miss left                                     (6_repair, after 3 rounds)
    Antenna stage: antenna_strict_1 on net8767 at u_core.u_snr1.macro.u_macro/A_ADDR[5] (ratio 221.2, 153.8 at the pin)
    Antenna stage: antenna_strict_2 on _01713_ at leaf_clock_gate_29/GATE (ratio 201.1, 209.4 at the pin)
    Antenna stage: 2 diodes, 0 gates left
    6_final route: 2 nets, 0 violations

After the first ECO round's extraction (5_extract) the slow corner read
-2.887 ns at ``eg_data[4]``: the DDR output's xnor2_1 drove 0.117 pF to the
fixed delay chain at 1.5 ns of slew. The second round (6_clear) resized it
and met setup, as in release 1.4's build. The place stage now reads setup
0.000 ns at ``scan_lockup_1/D`` in place of ``scan_lockup_0/D``: the latch
at the falling-to-rising hop is open from its source's launch, so it
borrows. The lockup latches in shift mode on the repair stage's extraction
(``report_checks`` to each latch's D and through its Q)::

    scan_lockup_0 sg13g2_dllrq_1  into D: setup 23.46, hold 0.13 (fast)  from Q: setup 23.94, hold 24.77
    scan_lockup_1 sg13g2_dlhq_1   into D: setup 0.00 (borrows), hold 25.56  from Q: setup 22.08, hold 25.43
    scan_lockup_2 sg13g2_dllrq_1  into D: setup 25.02, hold 0.20 (fast)  from Q: setup 22.76, hold 25.25
    scan_lockup_3 sg13g2_dllrq_1  into D: setup 25.15, hold 0.13 (fast)  from Q: setup 21.79, hold 25.73
    scan_lockup_4 sg13g2_dllrq_1  into D: setup 24.83, hold 0.75 (slow)  from Q: setup 21.71

Every latch has half a shift cycle to the capture edge of the flop after
it, both ways. In release 1.4 the shift hold after ``scan_lockup_1`` missed
by 0.194 ns before repair cells covered it. ``make digests`` gave the new
list, now runs/stage-digests.txt.

Sign-off
--------

The whole sign-off of that database at commit ad3169c (signoff 1.6d,
``make -k -j 2 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``, 86 min for
sign-off and own checks)::

    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          26 of 26 items passed, 2668 s
    PASS  drc          3 of 3 items passed, 5088 s
    OPEN  routing      5 of 6 items passed, 683 s
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing item is the pads' TopMetal2 pins on the same 46 pad-ring nets,
its 'tool:' row in signoff/pending. runs/signoff.csv holds the recorded
figures. Own checks on the final netlist::

    Chain 0: 4107 flops, 5 lockup latches, 4106 shift cycles, not inverting
    Chain 1: 4106 flops, 0 lockup latches, 4106 shift cycles, not inverting
    SCAN SHIFT PASS (each of the 24 clock orders)
    UTILIZATION PASS: 53.29% is within 1 points of 53%
    ROUTING LAYERS PASS: 2659056 shapes of 59971 routed nets on Metal5 and below
    PASS clock slow: insertion 2.999 ns, skew 0.505 ns (3.148 and 0.779 ns with both SDC derates)
    GATING SHARE PASS (97.4% >= 90%)
    CLOCK TREE PASS, TEST MODE OUTPUTS PASS, BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS: idle cells 8.7%, two-line cells 32.0%, SRAMs 25.0%
    ANTENNA STRICT PASS: no gate over its limit in build/indri_feq/6_final.gds

``make views`` and ``make views-check`` (VIEWS PASS, 12 views),
``make egress-timing`` and ``make power-figures`` ran on the same database.

================================== ================ ================
figure                             release 1.4      release 1.4.1
================================== ================ ================
idle, standard cells               2.748 mW         2.644 mW
two lines, standard cells          9.765 mW         9.700 mW
full load, standard cells          30.302 mW        30.359 mW
peak, standard cells               42.812 mW        42.975 mW
insertion, slow (clock tree check) 2.925 ns         2.999 ns
skew, slow (clock tree check)      0.544 ns         0.505 ns
clock slew, typical (sign-off)     85.7 ps          117.3 ps
link_clk port skew, slow           0.293 ns         0.278 ns
shift port skew, slow              0.494 ns         0.411 ns
setup WNS, func, bist, shift       0.000 ns (all)   0.000 ns (all)
hold WNS fast, func and bist       +0.053 ns        +0.052 ns
hold WNS fast, shift               +0.041 ns        +0.043 ns
removal, worst (shift, fast)       +0.124 ns        +0.055 ns
recovery, worst (shift, slow)      +1.276 ns        +0.673 ns
egress output hold (fast)          +0.207 ns        +0.322 ns
IR drop at full load, VDD          0.460%           0.467%
sign-off power at full load        69.45 mW         69.44 mW
synthesized cells (size check)     51,301           51,354
logic cells (size check)           40,443           40,538
gate copies                        172              167
flow, empty build folder           2 h 17 min       2 h 29 min
================================== ================ ================

The worst removal is ``jtag_trst_n`` to a TAP state flop, and the worst
recovery ``rst_n`` to a falling-edge egress register, both in shift mode.
The latest and slowest clock pin is ``u_core.u_delay.read_data[22]``
(117.3 ps at typical against 150 ps), which release 1.4 held at 85.7 ps.

Inside the trees, ``make clock-cases`` on the final database (typical
corner) reads::

    CASES slew typ leaf gates, trees  sink  worst  117.3 ps at u_core.u_delay.read_data[22]$_DFFE_PP_/CLK, 0 pins over 150 ps
    CASES slew typ root gates, heads  sink  worst  188.6 ps at leaf_clock_gate_132_copy_3/CLK, 4 pins over 150 ps
    CASES slew typ tck tree           tree  worst  238.4 ps at clock_repeater_49/A, 7 pins over 150 ps
    CASES delay cells behind u_pad_clk sg13g2_dlygate4sd1_1: 320
    CASES delay cells behind u_pad_ig_clk sg13g2_dlygate4sd1_1: 189

Four leaf gates' clock pins are over 150 ps at typical. No check of the
project or of sign-off judges a gate's clock pin, and those gates' setup
and hold met. They stay listed in the README as a weakness.

``make checks-bad`` fails on every bad input as it should, the lockup race
case at order 0213 among them. ``.ci/run`` on a clean clone of commit
da7b05b with an empty HOME passed in 7 min 45 s.

What was not done
-----------------

* Release 1.4.1 was built once; its digests were not repeated by a second
  empty-cache build.
* The pipeline margin of the specification (one host slot per 82) does not
  count the write guard: a host that writes, frame after frame, the
  coefficient of the tone a burst is about to reach costs that burst up to
  11 more slots per SPI frame. No run sends such traffic.
* The host write guard is exact at eleven frames; ``test=host_order``
  places writes on every side of the window but relies on the model for
  the boundary, not on a count of frames at the head.
* Power by clock group (``make power-breakdown``) was not taken again, and
  the clock power review's figures in doc/specification.rst and
  doc/design_review.rst remain release 1.4's.
* The leaf gates over 150 ps were not repaired: the layout was run once.
* The comment over the guard's register in rtl/table_ctrl.sv says that a
  decision eleven frames after the host write reads the written word; it
  is the twelfth (eleven decisions are held, as the comment at
  ``take_tone`` says). Mending it changes the synthesis stage's input, so
  it waits for the next layout.

Release 1.3.1: a flow that repeats, and its whole sign-off
==========================================================

A clean checkout of aac16af (release 1.3 and its records), built from an
empty build folder on another machine of this kind, did not give release
1.3's database. Its sign-off failed the record check (2,662 excepted
endpoints against 2,666 recorded) and its strict antenna check failed on an
SRAM gate at a ratio of 220.5 (``u_core.u_delay.macro.u_macro``, gate at
(2180.195, 1760.105) um), which the antenna stage's diode on ``A_ADDR[6]``
had not cleared. Its 1_synth.v had the digest of ours (da2b3cc53893), its
5_extract.v another (f5c7d0bbec8d against 52c457a6b978).

Cause
-----

Each stage of the release 1.3 flow was run a second time on this machine
from the cached database before it. 2_floorplan, 2_pdn, 3_place and 5_route
gave the same netlist and DEF (5_route's SPEF differs only in its date
line). 4_cts did not::

    4_cts_tree  netlist cac0208444b7... (cache)   740cd2a4d303... (second run)
    <     .A(clock_repeater_68_net));
    >     .A(clock_repeater_70_net));

The clock tree script queued its upper clock nets for repeaters with
``lsort -unique`` on a list of database objects. Tcl sorts their handles,
whose text is the object's address, so the order changed from run to run
with the heap, and so did the repeaters' names and everything placed
after them. The floorplan stage sorted its tie nets the same way before
deleting them. Both now go by name, or in the order the script made them
(commit a00d438).

With that fixed, 4_cts_tree repeated, but 4_cts still did not: one buf_4
was mirrored otherwise (``DPL-0020 Mirrored 23708 instances`` against
23707). ``optimize_mirroring`` after the tree's repair was then run on one
thread; two runs on this machine agreed, but two empty-cache builds of
commit 14e8bab still differed in three mirrored cells (23,902 and 23,903),
so commit bc610f8 leaves mirroring out of the clock tree stage. The place
stage keeps it, on one thread; its result was the same in every run made
(twice at eight threads on the earlier floorplan, six times at one thread).

Other changes in the same rebuild
---------------------------------

* The floorplan stage joins the leaf clock gates' test enable to scan
  enable from its pad; the repair stage no longer moves it.
* ECO sessions set the parasitics source to placement after reading each
  extraction (``read_extraction`` in flow/load.tcl), so the nets that
  repair makes are timed on a Steiner estimate with the layer RC and not on
  wire load models (EST-0027); the extraction still stands on every net it
  holds. Global routes were tried first (commit a00d438): an estimate of
  every net from the guides saved in the database, then the extraction.
  On 5_route of release 1.3 the slacks with and without that estimate were
  the same to the picosecond, but in both empty-cache builds of bc610f8 the
  first ECO round then stopped after its direct delay-cell edits::

      [ERROR EST-0104] inconsistent parasitics state
      Error: eco.tcl, 22 EST-0104

  and with the global-routing source set alone, repair_design stopped on a
  net whose saved guides reach only one of its pins::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout6904/X'
      and net 'net6903' at grid (1594800, 1105200): found route to 1 pins, expected 8

  With the placement source the same session (delay cells, balance,
  repair_design, swaps, repair_timing) ran through (commit 78be77c).
* The stage inputs of 5_eco and 6_clear name the shift and bist
  constraints.
* The repair and antenna stages write unchanged views through one
  procedure.
* The antenna stage diodes the pin that charges the gate. OpenROAD's
  check_antennas prints a cumulative area ratio at each gate pin whether
  or not it counts the net protected, and that figure names the pin: on
  the gates of release 1.3 it read 231.0 at ``leaf_clock_gate_140_copy_4/GATE``
  (strict 201.2; 66.1 at its SCE), 215.9 at ``wire10115/A`` (200.5) and
  202.0 at the flop's D (200.2; 3.5 to 61.5 at RESET_B, SCD and SCE). In an
  SRAM every pin reads high (380 to 580 at BIST pins that pass the strict
  check), since the abstract adds the memory's own metal, so there the
  stage takes every input within 1 um of the nearest along the pin edge.
  For the gate of the other build that is ``A_ADDR[6]`` and
  ``A_BIST_ADDR[6]``: the gate lies 43 um inside the edge, where the
  nearest pins stand 0.5 um apart and within 0.05 um of one distance.
  The stage of commit 78be77c was run outside the flow, on two threads, on
  the repair stage's database and GDS of release 1.3::

      Antenna stage: 7 gate polygons over the limit
      Antenna stage: antenna_strict_1 on net14007 at leaf_clock_gate_140_copy_4/GATE (ratio 201.2, 231.0 at the pin)
      Antenna stage: antenna_strict_2 on net15153 at wire10115/A (ratio 200.5, 215.9 at the pin)
      Antenna stage: antenna_strict_3 on u_core.u_tab_b0.macro_data\[20\] at ...read_data\[20\]$_DFFE_PP_/D (ratio 200.2, 202.0 at the pin)
      6_final route: 3 nets, 0 violations
      ANTENNA STRICT PASS: no gate over its limit in .../smoke/final/6_final.gds

  Three diodes on three nets cleared what seven on seven had cleared. The
  SRAM branch has met no real gate of the strict check on this machine: the
  other build's database was not available, and its pins were chosen here
  on the same macro and coordinates.
* The route stage's antenna repair was not given a larger margin:
  OpenROAD already reads 231.0 on the gate above and passes it, since it
  counts the driver's diffusion joined through Metal5 (required ratio
  14,172 there), so no ratio margin reaches these gates.
* Sign-off's power run takes the workload's full-load window and the SRAM
  clock-pin energy that the timer misses (below).
* Flow comments keep reasons and lose run history (runs/flow-history.rst).

Full-load power and IR drop
---------------------------

The sign-off power run averaged the whole workload run (1,453 us, with its
configuration, resets and drain) and counted 1.89 mW in the macros, where
the power model's full-load window counts 21.6 mW. The timer weighs a
macro clock pin's states by each enable's duty as if they were
independent, and misses that the gated macro clock rises only with
``A_MEN`` high. ``[power] from_ns`` and ``to_ns`` now name the bench's
marks, and ``macro_mw`` adds each type's counted clock-pin energy
(tests/power_ratios/macro_mw.py on the workload run: 1.859, 1.367 and
1.427 mW per instance, 21.38 mW in all). The timer's own 4.71 mW for the
twelve macros stays in, which errs high. On the final database of release
1.3 (``--only power,ir``)::

    PASS  power  note: activity is counted from 573712 to 1.32371e+06 ns of the run's 1.45309e+06
    PASS  ir     drop/VDD 0.51808 % (at most 1.6), 6.22 mV at u_core.u_gate_trellis.u_cell_root_head
                 drop/VSS 0.39558 % (at most 1.6), 4.75 mV
    figures: power_mw=77.192 (macros 26.100, pads 13.563)

against 37.61 mW and 0.258% before. 1.25 times that is 0.648%, against
the 0.659% that the specification had estimated.

Release build
-------------

Commit 78be77c was cloned twice beside the locked files and built from
empty build folders at the same time: ``make -k -j 2 signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` in one, ``make gds`` in the other (8 threads a
stage, 2 h 25 min for the flow, 8,689 s in the second). ``make digests`` in
the second build against the first::

    DIGESTS MATCH

runs/stage-digests.txt is that list (written by ``make digests``);
tests/cases/stage_digests_other.txt is the same with release 1.3's 4_cts
line, on which ``make digests-bad`` must fail.

The stages' own lines::

    5_eco: 381 cells added or resized            (no EST-0027 in its log)
    5_eco route: 556 nets, 0 violations
    6_clear route: 13 nets, 0 violations
    Timing slow: setup WNS 0.000 TNS 0.00, hold WNS 0.220 TNS 0.00   (6_clear)
    Timing fast: setup WNS 0.000 TNS 0.00, hold WNS 0.047 TNS 0.00
    Final repair: no miss left                   (6_repair, after 3 rounds)
    ANTENNA STRICT FAIL: 6 gate polygons over their limit in build/indri_feq/6_repair.gds
    Antenna stage: antenna_strict_1 on net8721 at u_core.u_snr1.macro.u_macro/A_ADDR[6] (ratio 259.8, 80.3 at the pin)
    Antenna stage: antenna_strict_2 on net10287 at u_core.u_snr1.macro.u_macro/A_BIST_ADDR[6] (ratio 259.8, 128.9 at the pin)
    Antenna stage: antenna_strict_3..6 on u_surv's A_BIST_ADDR[2], A_BIST_ADDR[4], A_ADDR[5], A_BIST_ADDR[5] (ratio 219.9)
    Antenna stage: antenna_strict_7 on _11358_ at _51479_/B1 (ratio 200.2, 352.6 at the pin)
    6_final route: 7 nets, 0 violations

Own checks on the final netlist::

    UTILIZATION PASS: 53.21% is within 1 points of 53%
    ROUTING LAYERS PASS: 2744943 shapes of 61630 routed nets on Metal5 and below
    PASS clock slow: insertion 2.833 ns, skew 0.525 ns (2.975 and 0.782 ns with both SDC derates)
    GATING SHARE PASS (97.4% >= 90%)
    CLOCK TREE PASS, TEST MODE OUTPUTS PASS, SCAN SHIFT PASS, BIST NETLIST PASS
    BIST FAULTS PASS: 12 macros, each logged its own stuck bit and no other
    POWER RATIOS PASS: idle cells 11.4% (4.269 of 37.458 mW), two-line cells 33.9%, SRAMs 25.0%
    ANTENNA STRICT FAIL: 2 gate polygons over their limit in build/indri_feq/6_final.gds

The two polygons left are those of ``u_snr1``'s SRAM. The report gives
their ratios layer by layer: Metal2 63.3, Metal3 7.5, Metal4 188.1, 259.8 in
all from Metal1 to Metal4, with no diode joined. The diodes on
``A_ADDR[6]`` and ``A_BIST_ADDR[6]`` are therefore not on the gate's net;
the SRAM branch chooses by position, and the pin that charges an internal
gate is not known from the abstract. The ``u_surv`` polygons and the
standard cell's were cleared. The item stands in signoff/pending.

Sign-off
--------

The whole sign-off of that database (signoff 1.6d, ``--record``, 12,893 s
for the flow, sign-off and own checks together)::

    PASS  drc          3 of 3 items passed, 4198 s
    PASS  lvs          26 of 26 items passed, 1933 s
    OPEN  routing      5 of 6 items passed
    SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing item is the pads' TopMetal2 pins on 46 pad-ring nets, its
'tool:' row in signoff/pending. Figures of report.json: setup WNS 0.000
ns (the lockup latch of chain 0, which borrows), hold +0.052 ns (func and
shift, fast, ``u_bm.tone_x`` to ``u_slicer.record_point_q[8]``/SCD),
removal +0.059 ns (shift, fast), recovery +0.680 ns (shift, slow), egress
output hold +0.172 ns, link_clk port skew 0.219 ns, shift port skew 0.645
ns, clock slew 48.0 ps, DRC 0, router violations 0, 51,301 synthesized
cells. Power and IR at full load::

    power_mw 76.601 (macros 26.100, pads 12.945)
    drop/VDD 0.5265 % (at most 1.6), 6.32 mV at clock_ungated_root_head
    drop/VSS 0.40008 % (at most 1.6), 4.8 mV at u_core.u_gate_trellis.u_cell_dist_1

runs/signoff.csv is that run's record. On the same database ``make views
views-check egress-timing`` passed, and ``make digests-bad`` failed as it
must (``DIGESTS DIFFER from tests/cases/stage_digests_other.txt``).

Before and after
----------------

===================================== ===================== =====================
figure                                release 1.3 (eebe781) release 1.3.1 (78be77c)
===================================== ===================== =====================
two empty-cache builds                differed from 4_cts   same at every stage
clock insertion, skew (slow)          2.939, 0.530 ns       2.833, 0.525 ns
utilization                           53.21%                53.21%
routed nets on Metal5 and below       61,410                61,630
idle cell power                       4.360 mW (11.6%)      4.269 mW (11.4%)
full-load cell power                  37.429 mW             37.458 mW
two-line cells, SRAMs                 34.1%, 25.0%          33.9%, 25.0%
sign-off power, IR on VDD             37.61 mW, 0.258%      76.60 mW, 0.527%
                                      (whole run)           (full-load window)
setup, hold WNS                       0.000, +0.039 ns      0.000, +0.052 ns
link_clk, shift port skew             0.197, 0.504 ns       0.219, 0.645 ns
clock slew                            50.6 ps               48.0 ps
DRC, LVS                              0, 26 of 26           0, 26 of 26
verdict                               SIGNOFF OPEN          SIGNOFF OPEN
                                      (routing)             (routing)
strict antenna check                  pass (7 diodes)       fail, 2 SRAM polygons
                                                            (7 diodes)
flow from an empty cache              1 h 55 min + 32 min   2 h 25 min
                                      (not run whole)
===================================== ===================== =====================

Runs
====

One row for each run that decided something. Timing is at the slow corner
for setup and the fast corner for hold, in ns; before the clock tree it uses
ideal clocks and placement parasitics. Area is the placed utilization of the
core (cells, taps and macros over the core). Each record gives the tool's
lines, the diagnosis and the fix.

============================ ======= ============ ======= ======== ====== ======== ===== ============= ===========================
run                          commit  stage        WNS     TNS      hold   overflow DRC   area          record
============================ ======= ============ ======= ======== ====== ======== ===== ============= ===========================
synthesis, ACS_UNITS 8 and 4 39b822b synthesis    -       -        -      -        -     53,193 and    synthesis-acs-units.rst
                                                                                         49,892 cells
first placement              39b822b placement    -2.54   -463.3   -0.71  -        -     53.5%         placement-first.rst
placement, search split      fa1d5f2 placement    -1.96   -919.2   -0.71  -        -     53.7%         placement-first.rst
mutants, unmutated run       fa1d5f2 mutants      -       -        -      -        -     -             yosys-table-mask.rst
mutants                      55ceb40 mutants      -       -        -      -        -     24 of 30 and  mutants-first.rst
                                                                                         16 of 20
mutants after timing changes c70dbbd mutants      -       -        -      -        -     25 of 30 and  mutants-first.rst
                                                                                         16 of 20
mutants, final bench         d30caaa mutants      -       -        -      -        -     26 of 30 and  mutants-first.rst
                                                                                         16 of 20
placement, select copies     c70dbbd placement    -0.82   -2.66    -0.73  -        -     53.9%         placement-timing.rst
placement, final RTL         ead0478 placement    -0.75   -3.30    -0.72  -        -     53.9%         placement-timing.rst
clock tree                   ead0478 clock tree   0.000   0.00     -0.126 -        -     -             clock-tree-and-global-route.rst
global route and antennas    ead0478 global route -1.382  -93.84   -0.819 0        -     -             clock-tree-and-global-route.rst
detailed route               ead0478 detail route -       -        -      0        0     one diode     clock-tree-and-global-route.rst
                                                                                         unplaced
clock tree, three trials     ead0478 clock tree   -1.022  -116.81  -2.408 -        -     no repair     clock-tree-buffers.rst
global route, diodes first   4f605ca global route -3.187  -360.98  -1.093 0        -     stopped:      route-antennas.rst
                                                                                         EST-0104
global route, corner strips  86e805d global route -2.258  -61.43   -1.096 0        -     -             route-antennas.rst
detailed route and ECO       31c9f4d final        -1.007  -14.06   -0.169 0        0     56.83%        route-and-eco.rst
whole sign-off               31c9f4d sign-off     -1.007  -14.06   -0.385 -        -     56.83%        signoff-first.rst
second ECO round             e7cb30a sign-off     -0.743  -0.78    -0.169 -        0     -             route-and-eco.rst
shift-mode repair stage      958b65b shift        0.000   0.00     0.050  -        -     928 cells     shift-and-second-eco.rst
second ECO round, final      958b65b final        -0.816  -1.60    -0.042 -        0     57.26%        shift-and-second-eco.rst
whole sign-off, new fill     958b65b sign-off     -0.343  -0.59    -0.042 -        0     57.26%        signoff-second.rst
second round, pins           98e0dba final        -       -        -      -        0     stopped: 237  shift-and-second-eco.rst
  reconnected                                                                            nets unrouted
shift stage, clock edits     6bd11e3 shift        0.000   0.00     0.050  -        -     1,055 cells   shift-routing.rst
  first
second round, nets made anew 6bd11e3 final        -0.209  -0.44    -0.073 -        0     no net        shift-routing.rst
                                                                                         unrouted
whole sign-off, all routed   6bd11e3 sign-off     -0.209  -0.23    -0.073 -        0     57.28%        signoff-third.rst
clock tree, scripted,        5c25dd0 clock tree   -0.049  -0.55    -0.007 -        -     53.21%        clock-tree-scripted.rst
  t1 to t10, insertion                                                                   placed
  3.029 ns, skew 0.559 ns
global route, double-width   5c25dd0 global route -       -        -      1        -     stopped: one  route-scripted-tree.rst
  distribution nets                                                                      overflow
route, scripted trees        a315340 detail route -0.730  -4.09    -0.053 0        0     ins. 2.959 ns route-scripted-tree.rst
                                                                                         skew 0.582 ns
first ECO round, shift       a315340 shift        -1.802  -15.85   0.050  -        0     185 delay     route-scripted-tree.rst
  stage (sign-off items)                                                                 cells
second ECO round,            11d6c5e final        -       -        -      -        -     stopped:      route-scripted-tree.rst
  triple-width trunk                                                                     DRT-0206
route, double-width trunk    e821d64 detail route -0.526  -3.68    -0.075 0        0     ins. 2.943 ns route-scripted-tree.rst
                                                                                         skew 0.574 ns
first ECO round and shift    e821d64 shift        -1.736  -7.42    -0.739 -        0     159 delay     route-scripted-tree.rst
  stage (sign-off items)                                                                 cells
second ECO round, trunk      2248726 final        -       -        -      -        -     stopped:      route-scripted-tree.rst
  rule kept                                                                              DRT-0206
second ECO round, trunk      d1b8f58 final        -       -        -      -        -     stopped:      route-scripted-tree.rst
  rule off, wires kept                                                                   DRT-0206
second ECO round and clear   16fcad9 6_clear      0.000   0.00     0.054  0        0     ins. 3.111 ns route-scripted-tree.rst
  repair, trunk rerouted                                                                 skew 0.543 ns
final repair loop, stopped:  16fcad9 final        -       -        -      -        -     stopped: 8    route-scripted-tree.rst
  board-facing pad pins                                                                  nets without
                                                                                         wires
whole sign-off, stopped at   2dc81b5 sign-off     0.108   0.00     -0.373 -        -     shift hold,   signoff-fourth.rst
  the slack check                                                                        one endpoint
shift-mode hold stage        37b5c48 6_shift      0.000   0.00     -0.161 -        0     shift hold,   signoff-fourth.rst
                                                                                         one endpoint
sign-off items on the final  e5f6c24 sign-off     0.105   0.00     0.006  -        -     slack, clocks signoff-fourth.rst
  database (shift hold                                                                   and electri-
  stages)                                                                                cal pass
whole sign-off, release 1.0  5de4732 sign-off     0.105   0.00     0.006  -        0     SIGNOFF OPEN: signoff-fourth.rst
                                                                                         routing tool
                                                                                         row only
mutants after release 1.0    c3bef22 mutants      -       -        -      -        -     26 of 30 and  mutants-second.rst
                                                                                         17 of 20
final stage, leaf gate test  08c8b0b 6_final      0.000   0.00     0.096  -        0     test-mode     test-enable.rst
  enable on scan enable                                                                  outputs pass
shift hold stage, margin     08c8b0b 6_shift      0.000   0.00     -0.377 -        0     17 cells      signoff-fifth.rst
  0.05 ns (trial)                                                                        (1,374 at
                                                                                         0.15 ns)
whole sign-off, release 1.1  08c8b0b sign-off     0.103   0.00     0.006  -        0     SIGNOFF OPEN: signoff-fifth.rst
                                                                                         routing tool
                                                                                         row only
shift hold stage, margin     b4cac3c 6_shift      0.000   0.00     0.053  -        0     17 cells      signoff-sixth.rst
  0.05 ns
final stage, fanout without  b4cac3c 6_final      0.000   0.00     0.052  -        0     15 cells, one signoff-sixth.rst
  antenna diodes                                                                         round
strict antenna deck on the   08c8b0b GDS          -       -        -      -        -     3 gates over  signoff-sixth.rst
  release 1.1 GDS                                                                        200
whole sign-off, b4cac3c      b4cac3c sign-off     0.108   0.00     0.008  -        -     verdict and   signoff-sixth.rst
                                                                                         DRC not read
rebuild from an empty cache  b4cac3c 6_final      -1.280  -5.99    0.088  -        0     setup (first  rebuild-empty-cache.rst
                                                                                         read as
                                                                                         recovery) and
                                                                                         2 load misses
second ECO round, no setup   0dfdbb7 6_clear      -1.205  -5.61    0.076  -        0     -             rebuild-final-repair.rst
  repair after DRV repair
second ECO round, setup      3d63a15 6_clear      -1.246  -5.71    0.076  -        0     repair read   rebuild-final-repair.rst
  repair after DRV repair                                                                -0.735
final stage with setup and   3d63a15 6_final      0.000   0.00     0.095  -        0     no miss left  rebuild-final-repair.rst
  clear repair
strict antenna deck on the   3d63a15 GDS          -       -        -      -        -     7 polygons    signoff-seventh.rst
  3d63a15 GDS                                                                            over 200
whole sign-off, release 1.2  3d63a15 sign-off     0.045   0.00     0.039  -        0     53.21%,       signoff-seventh.rst
                                                                                         SIGNOFF OPEN
strict antenna trial, seven  3d63a15 GDS          0.04    -        0.095  -        0     strict check  antenna-trial.rst
  diodes on the final DB                                                                 passes
routing item again, 3d63a15  3d63a15 sign-off     -       -        -      -        -     46 nets,      antenna-stage.rst
  final DB, 1.6d                                                                         'tool:' row
antenna stage from the       eebe781 final DB     0.000   0.00     0.095  0        0     7 diodes on   antenna-stage.rst
  repair stage's GDS                                                                     7 nets
whole sign-off, release 1.3  eebe781 sign-off     0.045   0.00     0.039  -        0     53.21%,       signoff-eighth.rst
                                                                                         SIGNOFF OPEN;
                                                                                         strict
                                                                                         antenna
                                                                                         passes
second run of each stage on  eebe781 each stage    -       -        -      -        -     4_cts         release-1.3.1.rst
  the cached input                                                                       differs:
                                                                                         repeater
                                                                                         order
two empty-cache builds       14e8bab 4_cts        -       -        -      -        -     same netlist, release-1.3.1.rst
                                                                                         3 cells
                                                                                         mirrored
                                                                                         otherwise
two empty-cache builds       bc610f8 5_route      -       -        -      0        0     same netlist  release-1.3.1.rst
                                                                                         and DEF;
                                                                                         5_eco stopped
                                                                                         on EST-0104
sign-off power and IR, full  eebe781 sign-off     -       -        -      -        -     77.19 mW,     release-1.3.1.rst
  load window, macro_mw                                                                  IR 0.518%
ECO parasitics from global   bc610f8 5_eco        -       -        -      -        -     RSZ-0074;     release-1.3.1.rst
  routes and from placement                                                              placement
                                                                                         source runs
antenna stage, pin choice,   78be77c GDS          -       -        -      -        0     3 diodes,     release-1.3.1.rst
  on release 1.3's repair                                                                strict check
  database                                                                               passes
two empty-cache builds,      78be77c all stages   0.000   0.00     0.047  -        0     same digests  release-1.3.1.rst
  release 1.3.1                                                                          at every
                                                                                         stage; strict
                                                                                         antenna: 2
                                                                                         SRAM polygons
clock tree trials t1, t2     78be77c 4_cts        -       -        -      -        -     -1.03, -1.04  clock-power-trials.rst
                                                                                         mW at idle
clock tree trials t3 to t8   cdd75e4 4_cts        -       -        -      -        -     -1.21 to      clock-power-trials.rst
                                                                                         -2.41 mW at
                                                                                         idle; t8 kept
routing item retried         78be77c sign-off     -       -        -      -        -     same 46 pad-  signoff/pending
                                                                                         ring nets
release 1.4 build from an    b0d47e1 all stages   0.000   0.00     0.053  -        0     idle cells    release-1.4.rst
  empty cache                                                                            2.748 mW,
                                                                                         172 copies
link_clk port skew after     b0d47e1 5_route      -0.817  -8.15    -0.083 -        -     0.490 ns      release-1.4.rst
  routing, both releases                                                                 (0.224 in
                                                                                         1.3.1)
release 1.3.1 rebuilt beside 78be77c all stages   0.000   0.00     0.052  -        0     DIGESTS MATCH release-1.4.rst
  release 1.4
whole sign-off, release 1.4  b0d47e1 sign-off     0.000   0.00     0.041  -        0     SIGNOFF OPEN; release-1.4.rst
                                                                                         strict
                                                                                         antenna
                                                                                         passes
release 1.4 rebuilt through  b0d47e1 placement    -       -        -      -        -     digests equal release-1.4.1.rst
  placement                                                                              at 4 stages
bench on release 1.4 and     9624eb7 bench        -       -        -      -        -     14 and 17 of  release-1.4.1.rst
  on the mended RTL                                                                      17 items
scan shift, skewed clocks,   cee5d4f placement    -       -        -      -        -     fails at      release-1.4.1.rst
  release 1.4 and de2d983                                                                order 0213;
                                                                                         24 of 24 pass
release 1.4.1 build from an  ad3169c all stages   0.000   0.00     0.052  0        0     idle cells    release-1.4.1.rst
  empty cache                                                                            2.644 mW,
                                                                                         167 copies
whole sign-off, release      ad3169c sign-off     0.000   0.00     0.043  -        0     SIGNOFF OPEN; release-1.4.1.rst
  1.4.1                                                                                  own checks
                                                                                         pass
bench on release 1.4.1 and   df92e8b bench        -       -        -      -        -     17 and 18 of  release-1.4.2.rst
  on the forwarding RTL                                                                  18 items
release 1.4.2 build from     46da98f all stages   0.000   0.00     0.015  0        0     196 copies;   release-1.4.2.rst
  synthesis                                                                              repair: 1 cap
                                                                                         miss left
whole sign-off, release      46da98f sign-off     0.000   0.00     0.032  -        0     SIGNOFF FAIL: release-1.4.2.rst
  1.4.2 first database                                                                   electrical,
                                                                                         65.21 fF on
                                                                                         one pin
antenna stage buffers the    3505f2d final        0.000   0.00     0.032  -        0     electrical 28 release-1.4.2.rst
  SRAM pin (scratch build)                                                               of 28
antenna stage with nothing   8b7e502 final        -       -        -      -        -     fillers lose  release-1.4.2.rst
  to change (scratch)                                                                    supply pins
whole sign-off, release      7b232e3 sign-off     0.000   0.00     0.032  -        0     SIGNOFF OPEN; release-1.4.2.rst
  1.4.2                                                                                  own checks
                                                                                         pass
repair and antenna stages    9eda154 6_repair to  0.000   0.00     0.015  -        0     same bytes    release-1.4.2.rst
  redone (scratch)                   6_gds
antenna stage with nothing   9eda154 final        -       -        -      -        -     input's DEF   release-1.4.2.rst
  to change, mended                                                                      digest
bench, traceback start fault f6da7b5 bench        -       -        -      -        -     lms_shift     traceback-start.rst
  in the ACS search                                                                      fails at word
                                                                                         4254; 18 of
                                                                                         18 unmutated
release 1.4.2 build from an  5f105c1 all stages   -       -        -      -        -     digests match traceback-start.rst
  empty build folder                                                                     at 15 stages
gatesim, new lms_shift case  50ba0e0 gatesim      -       -        -      -        -     24 of 24      traceback-start.rst
                                                                                         items
============================ ======= ============ ======= ======== ====== ======== ===== ============= ===========================

Releases
========

Each release is the commit of a whole sign-off, on the final database that
the flow of that commit builds. None is signed off.

* Release 1.4.2, commit 7b232e3 (runs/release-1.4.2.rst): SIGNOFF OPEN, 28
  checks passed, routing open on its 'tool:' row; every own check passed.
  The hold of a tone behind a host coefficient write, which lost ingress
  words at full load, is replaced by forwarding the written word in
  ``feq_eq`` (``test=host_load`` fails on release 1.4.1 and passes now;
  commits 46da98f and df92e8b). Laid out once from synthesis; that
  database's sign-off failed electrical on one SRAM data output, which the
  antenna stage of commit 3505f2d buffers. Commit 9eda154 gives the
  fillers of the flow's no-change branches their supply pins and rebuilds
  the same database.

* Release 1.4.1, commit ad3169c (runs/release-1.4.1.rst): SIGNOFF OPEN, 28
  checks passed, routing open on its 'tool:' row; every own check passed.
  It mends four defects of release 1.4: a host coefficient write lost behind
  a tone or completion step of the same word, the tone that met an
  LMS_SHIFT change stepped by neither value, a BIST run restarted by rst_n
  with TCK stopped, and two lockup latches of chain 0 open over the edge
  they should block. Each has a test that fails on release 1.4
  (``test=host_order``, ``test=lms_shift``, ``test=bist_reset``,
  ``make scan-shift``). Idle standard-cell power 2.644 mW, full load
  30.359 mW.

* Release 1.4, commit b0d47e1 (runs/release-1.4.rst): SIGNOFF OPEN, 28
  checks passed, routing open on its 'tool:' row; every own check passed,
  ``make antenna-strict`` among them. Idle standard-cell power 2.748 mW
  (4.269 mW in release 1.3.1), full load 30.302 mW (37.458 mW), from 172
  leaf-gate copies instead of 598 and buf_8 heads and buf_4 feeds below
  the distribution. Built once from an empty build folder.
* Release 1.3.1, commit 78be77c (runs/release-1.3.1.rst): two builds
  from empty build folders gave the same database; ``make antenna-strict``
  fails on two SRAM gate polygons.

* Release 1.3, commit eebe781 (runs/signoff-eighth.rst): SIGNOFF OPEN, 28
  checks passed, routing open on its 'tool:' row (46 pad-ring nets counted
  above Metal5 through the pads' and bond pads' own TopMetal2 pins). Every
  own check passed, ``make antenna-strict`` among them. Every slack, clock,
  power and IR figure equalled that of 3d63a15. The stages up to 6_shift
  had the scripts and inputs of 3d63a15, whose flow built them from an empty
  cache (runs/rebuild-final-repair.rst); the repair stage rebuilt that
  commit's final database byte for byte, and the antenna stage put seven
  diodes beside three cells (runs/antenna-stage.rst). A clean rebuild of
  the next commit, aac16af, on another machine gave another database, whose
  strict antenna check failed on an SRAM gate, so the release's verdict held
  only for the cache it was judged on (runs/release-1.3.1.rst).
* Release 1.2, commit 3d63a15 (runs/signoff-seventh.rst): the same verdict
  and figures, and ``make antenna-strict`` failed on seven gate polygons at
  three cells, the worst at 201.2 (201.2 at ``leaf_clock_gate_140_copy_4``,
  200.5 at a buf_4 input, 200.2 at a scan flop of ``u_tab_b0``). Sign-off's
  antenna check and OpenROAD's pass them. Closed in release 1.3 by the
  antenna stage.
* Commit b4cac3c (runs/signoff-sixth.rst) is not a release: its verdict was
  not read, and its database rebuilt from an empty cache ended the final
  stage with setup -1.280 ns at the slow corner and two load misses
  (runs/rebuild-empty-cache.rst, where the miss was first read as
  recovery). The path ran through strings of drive-1 fanout buffers that
  design-rule repair makes on long nets, and the final stage never counted
  setup. From 3d63a15 on, the final stage counts setup and recovery
  misses, repairs setup on its own extraction (four resized cells took
  -1.248 ns to met), times the clears in every mode and corner in each
  round, and gives a driver that repair leaves over its limit the next
  size (runs/rebuild-final-repair.rst).
* Release 1.1, commit 08c8b0b (runs/signoff-fifth.rst): the same verdict;
  ``make antenna-strict``, written after it, fails on its GDS too.
* Release 1.0, commit 5de4732 (runs/signoff-fourth.rst): the verdict of
  release 1.1, and the test-mode output check failed on its final netlist.

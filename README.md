# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the final database of commit b4cac3c judged in runs/signoff-sixth.rst (`make picture`).

## Targets and results

Figures name the commit and run that gave them; runs/ holds the records. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. The final database is the one judged in runs/signoff-sixth.rst, built by the flow of commit b4cac3c partly from cached stages; a rebuild from an empty cache differs from it and misses (Status). Its whole sign-off from a clean checkout of that commit (runs/signoff-sixth.rst) gives the timing, clock and electrical figures below; that run's DRC line and verdict were not read (Status). Figures that name 08c8b0b come from release 1.1 (runs/signoff-fifth.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | met in func, bist and shift at the slow, typical and fast corners: setup WNS +0.108 ns (func, slow, u_acs.held_metric[143]; the lockup latch of chain 0 reads 0.000 ns, borrowing time), hold WNS +0.008 ns (shift, fast, u_regs.host_ready; func +0.052 ns), removal +0.049 ns, recovery +0.881 ns, egress output hold +0.168 ns, shift output setup +19.4 ns; the same commit's database rebuilt from an empty cache misses recovery by 1.280 ns (slow, `u_collar_coef3.background`, not put to sign-off) | b4cac3c, whole sign-off (runs/signoff-sixth.rst); rebuild (runs/rebuild-empty-cache.rst) |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s decoded over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; signoff bench on every commit since |
| flops behind clock gates | at least 90% | 97.4% on the final netlist | b4cac3c, `make gating-share` in `make signoff` |
| clock insertion from the clk pad | at most 3.5 ns | 2.961 ns at the slow corner without derate (3.109 ns with both SDC derates); 4.219 ns on 6bd11e3 | b4cac3c, `make clock-tree` in `make signoff` |
| clock skew | at most 0.7 ns | 0.526 ns at the slow corner without derate (0.796 ns with both SDC derates); 0.870 ns on 6bd11e3 | b4cac3c, `make clock-tree` |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | link_clk 0.211 ns, shift 0.502 ns, SPI 0.126 ns, TCK 0.197 ns; clock slew 49.5 ps (0.961 ns and 264.9 ps on 6bd11e3); the check passed on b4cac3c too, whose figures were not copied out | 08c8b0b, sign-off clocks check |
| idle standard-cell power | at most 15% of full load | 11.7% (4.370 of 37.495 mW, typical corner, with parasitics) | b4cac3c, `make power-figures` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 34.1%, SRAMs 25.0% (SRAM figures are estimates) | b4cac3c, `make power-figures` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.26% on VDD (3.09 mV) and 0.20% on VSS (2.44 mV) at the check's full load of 37.66 mW | b4cac3c, sign-off ir check |
| core utilization | 53% of the placed design | 53.21% placed (55.92% routed, for information) | b4cac3c, `make utilization` |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | 95f940d, floorplan |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,301 synthesized cells, about 41,000 without ABC buffers | b4cac3c, sign-off size check |
| sign-off | SIGNOFF PASS at every level | b4cac3c: 26 checks pass, routing open on its 'tool:' item, DRC and the verdict not read; 08c8b0b: SIGNOFF OPEN, 28 checks pass, routing open on its 'tool:' item | b4cac3c and 08c8b0b, `make signoff` |

Power at the typical corner on the final database of b4cac3c (`make power-figures`; SRAM figures and totals rest on the SRAM Liberty tables and are estimates):

| run | cells | SRAMs | pads | total | share of full load |
|---|---|---|---|---|---|
| idle | 4.370 mW | 0.008 mW | 3.598 mW | 7.976 mW | cells 11.7% |
| two lines (0 and 5) | 12.797 mW | 5.413 mW | 6.104 mW | 24.314 mW | cells 34.1%, SRAMs 25.0% |
| full load | 37.495 mW | 21.616 mW | 13.560 mW | 72.672 mW | - |
| peak | 52.443 mW | 34.114 mW | 19.104 mW | 105.661 mW | cells 140%, SRAMs 158% |

Idle cell power is 11.7% of full load against 7.7% on 6bd11e3 (2.765 mW then); `make power-breakdown` finds three quarters of the idle run's 4.370 mW in clock distribution that runs whatever the enables: the link clock tree (1.461 mW), the core distribution above the root gates (1.243 mW), the clock repeaters (0.539 mW) and the trunk (0.109 mW), all built from buf_16 cells (doc/specification.rst, Power).

## Status

The design is **not signed off**. The last whole sign-off whose verdict was read is that of release 1.1 (commit 08c8b0b, runs/signoff-fifth.rst): `SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing`. The whole sign-off of commit b4cac3c from a clean checkout (runs/signoff-sixth.rst) passed every check that had ended when its log was last read, 26 of them, LVS, IR, slack, clocks and electrical included, with routing open on its 'tool:' row; its DRC line and its verdict were not read before the machine that ran it was replaced, and the own check `make antenna-strict` failed in it (Open, below). The database of that commit was built again from an empty cache (runs/rebuild-empty-cache.rst) and misses in its final stage: recovery at the slow corner by 1.280 ns (the synchronised reset reaches `u_collar_coef3.background` through seven weak fanout buffers) and two loads of 0.31 and 0.30 pF against 0.30 pF, so `make` from a clean checkout of b4cac3c does not rebuild a database that passes; that build was not put to sign-off.

The RTL was frozen at commit ead0478; the one change since, the test-mode outputs of commit 5c16d09, has its reason from the sign-off report in its commit, and `make func-equivalence` proves the functional mode unchanged.

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all bench runs, coverage and the mutant check under signoff (26 of 30 mutants caught over all modules, 17 of 20 in control logic; runs/mutants-second.rst), the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit (13 min 22 s on a clean clone of b4cac3c with an empty HOME, passed).
* The flow runs from synthesis to a filled GDS with a seal ring, and `make` rebuilds it from a clean checkout (4 h 7 min on 8 threads from an empty cache), though the rebuild at b4cac3c misses recovery (Open). The clock trees are built by script, level by level, to the budget in doc/specification.rst (runs/clock-tree-scripted.rst); the link ports get fixed delay chains sized one corner at a time; removal and recovery get a repair step of their own; the shift mode is repaired again on the routed extraction; and the final stage moves the leaf clock gates' test enable to scan enable and repairs hold and design rules on its own extraction.
* Every timing, clock and electrical item of sign-off passes on the final database of b4cac3c judged in runs/signoff-sixth.rst; the routing check's top-layer item stays open, as a 'tool:' row (below).

Closed since release 1.1: the shift-mode hold stage repairs to a margin of 0.05 ns and changes 17 cells where 0.15 ns added 1,374 delay cells (1,229 delay gates on the final database against 2,585, and 61,629 cells against 63,006); the final stage counts fanout without antenna diodes, as sign-off does, and ended with no miss on the database of runs/signoff-sixth.rst (two load misses in the rebuild, Open); the timing models are written without the constraints' driving cell; every stage runs on eight threads whatever NUM_CORES says (runs/signoff-sixth.rst). The stages up to 6_clear of the database judged in that run were built before the thread count was pinned; the database rebuilt from an empty cache at that commit is close to it but not the same (its shift-mode hold stage found 43 endpoints and changed 15 cells, against 44 and 17; runs/rebuild-empty-cache.rst).

Open:

* The routing check counts the pads' and bond pads' own TopMetal2 pins as signals above Metal5 (a 'tool:' row in signoff/pending, tried again with signoff 1.6d on the final databases of 5de4732, 08c8b0b and b4cac3c, with the same 46 nets); `make routing-layers` stands in and finds every routed wire of the final database on Metal5 and below.
* `make` from an empty cache at b4cac3c builds a database that misses recovery by 1.280 ns at the slow corner and two load limits by up to 0.01 pF (runs/rebuild-empty-cache.rst); the database judged in runs/signoff-sixth.rst came from cached stages built before the thread count was pinned. The asynchronous clear repair of 6_clear left a string of buf_1 fanout buffers on the reset; its fix reruns from 6_clear.
* `make antenna-strict` fails on the final GDS of b4cac3c (and of 08c8b0b): three gates whose net reaches a diode or a driver only through a higher metal stand over the antenna ratio of 200, 227.2 and 221.8 at inputs inside the SRAMs of `u_snr0` and `u_surv` and 200.1 at a leaf clock gate. Sign-off's antenna check and OpenROAD's pass them. The fix, a diode beside each SRAM input and a stricter antenna margin ahead of global routing, rebuilds from the route stage; it is listed in tb/pending.
* The chip has about 41,000 cells against the planned 32,000 (ACS_UNITS is at its smallest legal value, 4).

Weaknesses found and left in this database:

* The leaf clock gates' test enable is moved in the final stage, not joined to `scan_en` in the floorplan stage, where it belongs at the next rebuild from the floorplan.
* Seven mutants survive; none changes the chip's pins in the bench's runs, one is equivalent, and two would show only with a faulty macro (runs/mutants-second.rst).

## Release

Release 1.1 is commit 08c8b0b, the commit of the whole sign-off in runs/signoff-fifth.rst, on the final database that the flow of that commit builds. **The chip is not signed off**: that run's verdict cannot be SIGNOFF PASS while signoff/pending holds a row, and `signoff run signoff/indri_feq.toml --release` was not run, since the release bars allow no open item. The one miss of that run, with its figure:

* routing, top_layer: 46 pad-ring nets counted above Metal5 through the pads' and bond pads' own TopMetal2 pins ('tool:' row); `make routing-layers` finds all 62,794 routed nets on Metal5 and below.

Every other check of that run passed (28), DRC (0 violations outside the black boxes, 9,699 s), LVS and IR included, and so did every own check on the final netlist. The own check `make antenna-strict`, written after it, fails on that GDS too (three gates, Open above).

Commit b4cac3c was the candidate for release 1.2 and is not a release: its whole sign-off (runs/signoff-sixth.rst) gave no verdict that was read, and its database rebuilt from an empty cache misses recovery and two load limits (runs/rebuild-empty-cache.rst). Release 1.0 (commit 5de4732, runs/signoff-fourth.rst) had the verdict of release 1.1 but failed the test-mode output check on its final netlist.

## Using the repository

The project needs these tools, all installed on this kind of machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, signoff's lock, design, bench, coverage and mutant checks, the flow through placement with its stop conditions and the floorplan and scan check, `signoff run --early` on the placed database, the four-state check, the test-mode output check and the functional equivalence proof |
| `make bench` | the eight bench runs under signoff |
| `make place` | synthesis, floorplan, power grid and placement, each redone only when the content of its inputs changes |
| `make cases` | writes the bench's inputs in tests/cases/ from the reference model |
| `make checks` | the project's own checks on a netlist: four-state outputs, clock-gated flops, scan shift through every chain, BIST through JTAG |
| `make checks-bad` | each own check on its bad input, expected to fail |
| `make test-mode-outputs` | the chip in test mode: egress pins and `jtag_tdo` change only after rising edges (RTL, or `NETLIST=`) |
| `make func-equivalence` | formal proof that the egress transmitter and the TAP are unchanged in functional use since the freeze |
| `make utilization` | the placed database against 53% within one point, with the routed figure for information |
| `make power-figures` | power of the idle, two-line, full-load and peak runs on the final netlist with its parasitics, and the ratios |
| `make power-breakdown` | the idle run's standard-cell power by clock network part and by unit |
| `make bist-netlist-faults` | one stuck bit per macro in turn on the final netlist; each macro must log exactly its own |
| `make views-check` | every hand-off view exists and loads (OpenROAD, STA, KLayout) |
| `make antenna-strict` | the final GDS under the kit's antenna deck with each diode counted only from the layer that joins it |
| `make egress-timing` | `eg_clk` against the egress outputs at each corner on the final database |
| `make` | everything from synthesis to the filled GDS and the hand-off views |
| `make gds` | the flow from synthesis to the filled GDS with its seal ring, each stage redone only when the content of its inputs changes |
| `make views` | timing models for each corner, the abstract, netlist, SDC and SPEF of the final database |
| `make signoff` | the whole `signoff run` and the project's own checks on the final netlist (scan shift, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios, test-mode outputs); use `make -k signoff` to see both |
| `make function` | signoff's lock, design, bench, coverage and mutant checks, which CI runs |

Build results go to `build/`, which may be a link to a cache folder. The layout stages are 1_synth, 2_floorplan, 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears, then fill and extraction), 6_shift (shift-mode hold repair on 6_clear's extraction), 6_final (the leaf clock gates' test enable moved to scan enable, delay cells on shift-mode hold misses, then up to four rounds of removal and recovery repair in every mode and corner, design-rule, setup and hold repair on its own extraction, and a last judgement of that extraction) and 6_gds (seal ring, metal fill and the GDS).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan, clocking and power), interface (ports, formats, registers, JTAG), integration notes, design review, own checks |
| `rtl/` | SystemVerilog, one module per file; `indri_feq` is the chip with its pads |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/` | the self-checking testbench |
| `tests/` | generator and generated cases, the project's own checks and their bad inputs |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table and records, report excerpts, layout picture |

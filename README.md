# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the final database of commit eebe781 judged in runs/signoff-eighth.rst (`make picture`).

## Targets and results

Figures name the commit and run that gave them; runs/ holds the records. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. The final database is the one that the flow of commit eebe781 builds: its stages up to 6_shift have the same scripts and inputs as those of commit 3d63a15, whose flow built them from an empty cache (runs/rebuild-final-repair.rst); the repair stage rebuilt that commit's final database byte for byte, and the antenna stage then put seven diodes beside three cells (runs/antenna-stage.rst). Its whole sign-off from a clean checkout of eebe781 (runs/signoff-eighth.rst, release 1.3) gives the timing, clock and electrical figures below; every slack, clock, power and IR figure equals that of 3d63a15.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | met in func, bist and shift at the slow, typical and fast corners: setup WNS +0.045 ns (func, slow, u_pack.fill[5] to the enable of leaf_clock_gate_184; the lockup latch of chain 0 reads 0.000 ns, borrowing time), hold WNS +0.039 ns (shift, fast, u_regs.host_ready; func +0.095 ns), removal +0.100 ns, recovery +0.650 ns, egress output hold +0.171 ns, shift output setup +19.1 ns | eebe781, whole sign-off (runs/signoff-eighth.rst) |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s decoded over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; signoff bench on every commit since |
| flops behind clock gates | at least 90% | 97.4% on the final netlist | eebe781, `make gating-share` in `make signoff` |
| clock insertion from the clk pad | at most 3.5 ns | 2.939 ns at the slow corner without derate (3.086 ns with both SDC derates); 4.219 ns on 6bd11e3 | eebe781, `make clock-tree` in `make signoff` |
| clock skew | at most 0.7 ns | 0.530 ns at the slow corner without derate (0.797 ns with both SDC derates); 0.870 ns on 6bd11e3 | eebe781, `make clock-tree` |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | link_clk 0.197 ns, shift 0.504 ns, SPI 0.129 ns, TCK 0.181 ns; clock slew 50.6 ps (0.961 ns and 264.9 ps on 6bd11e3) | eebe781, sign-off clocks check |
| idle standard-cell power | at most 15% of full load | 11.6% (4.360 of 37.429 mW, typical corner, with parasitics) | eebe781, `make power-figures` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 34.1%, SRAMs 25.0% (SRAM figures are estimates) | eebe781, `make power-figures` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.26% on VDD (3.09 mV) and 0.20% on VSS (2.43 mV) at the check's full load of 37.61 mW | eebe781, sign-off ir check |
| core utilization | 53% of the placed design | 53.21% placed (55.91% routed, for information) | eebe781, `make utilization` |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | 95f940d, floorplan |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,301 synthesized cells, about 41,000 without ABC buffers | eebe781, sign-off size check |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, 28 checks pass (DRC 0 violations, LVS 26 of 26), routing open on its 'tool:' item; every own check passes, `make antenna-strict` among them | eebe781, `make signoff` (runs/signoff-eighth.rst) |

Power at the typical corner on the final database of eebe781 (`make power-figures`, runs/signoff-eighth.rst; SRAM figures and totals rest on the SRAM Liberty tables and are estimates):

| run | cells | SRAMs | pads | total | share of full load |
|---|---|---|---|---|---|
| idle | 4.360 mW | 0.008 mW | 3.598 mW | 7.965 mW | cells 11.6% |
| two lines (0 and 5) | 12.773 mW | 5.413 mW | 6.105 mW | 24.290 mW | cells 34.1%, SRAMs 25.0% |
| full load | 37.429 mW | 21.616 mW | 13.563 mW | 72.609 mW | - |
| peak | 52.353 mW | 34.114 mW | 19.109 mW | 105.576 mW | cells 140%, SRAMs 158% |

Idle cell power is 11.6% of full load against 7.7% on 6bd11e3 (2.765 mW then); `make power-breakdown` finds three quarters of the idle run's 4.360 mW in clock distribution that runs whatever the enables: the link clock tree (1.463 mW), the core distribution above the root gates (1.237 mW), the clock repeaters (0.536 mW) and the trunk (0.106 mW), all built from buf_16 cells (doc/specification.rst, Power).

## Status

The design is **not signed off**. The whole sign-off of commit eebe781 from a clean checkout (runs/signoff-eighth.rst, release 1.3) ends `SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`. Its one open item is the routing check's top-layer item, a 'tool:' row in signoff/pending (below); DRC (0 violations, 4,998 s), LVS (26 of 26), IR, slack (63 of 63), clocks (27 of 27) and electrical (28 of 28) pass. Every own check on the final netlist passes, `make antenna-strict` among them.

The RTL was frozen at commit ead0478; the one change since, the test-mode outputs of commit 5c16d09, has its reason from the sign-off report in its commit, and `make func-equivalence` proves the functional mode unchanged.

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all bench runs, coverage and the mutant check under signoff (26 of 30 mutants caught over all modules, 17 of 20 in control logic; runs/mutants-second.rst), the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit (7 min 5 s on a clean clone of b8d4e69 with an empty HOME, passed).
* The flow runs from synthesis to a filled GDS with a seal ring, and `make` rebuilds it from a clean checkout: 1 h 55 min on 8 threads from an empty cache on this machine for the flow of 3d63a15 (runs/rebuild-final-repair.rst); the flow of eebe781 adds the repair stage's GDS (404 s) and the antenna stage (1,500 s), and was run from the 6_repair stage on (runs/antenna-stage.rst), not from an empty cache. The clock trees are built by script, level by level, to the budget in doc/specification.rst (runs/clock-tree-scripted.rst); the link ports get fixed delay chains sized one corner at a time; removal and recovery get a repair step of their own; the shift mode is repaired again on the routed extraction; the repair stage moves the leaf clock gates' test enable to scan enable and repairs the asynchronous clears, design rules, setup where it misses and hold on its own extraction, until a round changes nothing; and the antenna stage runs the strict antenna check on the repair stage's GDS and puts a diode beside each cell that it names.

Closed since b4cac3c: the rebuild of that commit from an empty cache ended its final stage with setup -1.280 ns at the slow corner and two load misses (runs/rebuild-empty-cache.rst, where the miss was first read as recovery). The path runs through strings of drive-1 fanout buffers that design-rule repair makes on long nets (`fanout15534` among them in both builds; in the build of 3d63a15 the second ECO round left setup at -1.246 ns), and the final stage never counted setup. The final stage (the repair stage since eebe781, flow/repair.tcl) now counts setup and recovery misses, repairs setup on its own extraction (four resized cells took -1.248 ns to met), times the clears in every mode and corner in each round, and gives a driver that repair leaves over its limit the next size; on the database of 3d63a15 it ended with no miss after three rounds (runs/rebuild-final-repair.rst). The open items stand in one list, signoff/pending, since sign-off now stops when tb/pending exists beside it.

Closed since 3d63a15: `make antenna-strict` failed on that commit's final GDS on seven gate polygons at three cells, just over the antenna ratio of 200 before their diode is joined (201.2 at `leaf_clock_gate_140_copy_4`, 200.5 at a buf_4 input, 200.2 at a scan flop of `u_tab_b0`), which sign-off's antenna check and OpenROAD's pass. The antenna stage (flow/antenna.tcl) now runs that check on the repair stage's GDS and puts a diode on each signal input but the clock of each cell that holds such a gate: seven diodes on seven nets, routed with 0 violations (runs/antenna-stage.rst). The check passes on the final GDS of eebe781 (runs/signoff-eighth.rst).

Open:

* The routing check counts the pads' and bond pads' own TopMetal2 pins as signals above Metal5 (a 'tool:' row in signoff/pending, tried again with signoff 1.6d on the final databases of 5de4732, 08c8b0b, b4cac3c, 3d63a15 (twice, the second time after the command's closing notes were corrected; runs/antenna-stage.rst) and eebe781, with the same 46 nets); `make routing-layers` stands in and finds every routed wire of the final database on Metal5 and below (61,410 nets on eebe781).
* The chip has about 41,000 cells against the planned 32,000 (ACS_UNITS is at its smallest legal value, 4).

Weaknesses found and left in this database:

* Repair inside the ECO stages times the nets that it has just made without parasitics: the session holds an extraction and no estimate, so the resizer falls back to wire load models (EST-0027). The second ECO round's setup repair read -0.735 ns where its reroute then found -1.246 ns (runs/rebuild-final-repair.rst); the final stage's rounds, which repair on their own extraction, closed it. The setup repair that commit 3d63a15 added to the second ECO round gained nothing for that reason and stays in the flow.
* The stage inputs of 5_eco and 6_clear leave out the shift and bist constraints that flow/io_delay.tcl reads, so a change to those two files alone does not redo them (the repair stage's inputs name them since eebe781). Adding them redoes every stage from 5_eco on; it was left for the next rebuild. The antenna stage's branch for a GDS with no gate over the limit writes the repair stage's views under its own name with the same six lines as the repair stage's branch without a repair; a shared procedure in flow/eco_round.tcl would also redo every stage from 5_eco on, and waits for the same rebuild.
* The antenna stage puts a diode on every signal input but the clock of a cell that the strict check names, since the check gives a gate polygon and not the pin; on eebe781 that put diodes on one flop's reset and scan enable nets too, whose whole nets were rerouted. A diode on the pin nearest to the polygon alone was not tried.
* The recovery branch of the clear repair, which mends every slow stage of a path in one round, has run only on placement parasitics; no recovery endpoint came under its margin in the routed stages of 3d63a15.
* The leaf clock gates' test enable is moved in the repair stage, not joined to `scan_en` in the floorplan stage, where it belongs at the next rebuild from the floorplan.
* Seven mutants survive; none changes the chip's pins in the bench's runs, one is equivalent, and two would show only with a faulty macro (runs/mutants-second.rst).

## Release

Release 1.3 is commit eebe781, the commit of the whole sign-off in runs/signoff-eighth.rst, on the final database that the flow of that commit builds (runs/antenna-stage.rst). **The chip is not signed off**: that run's verdict cannot be SIGNOFF PASS while signoff/pending holds a row, and `signoff run signoff/indri_feq.toml --release` was not run, since the release bars allow no open item. The one miss of that run:

* routing, top_layer: 46 pad-ring nets counted above Metal5 through the pads' and bond pads' own TopMetal2 pins ('tool:' row); `make routing-layers` finds all 61,410 routed nets on Metal5 and below.

Every other check of that run passed (28), and every own check on the final netlist, `make antenna-strict` among them. The commits after eebe781 change records, documents and signoff/pending (the antenna-strict row, under which nothing failed on this database, was taken out); the README's figures are those of that run.

Release 1.2 (commit 3d63a15, runs/signoff-seventh.rst) had the same verdict and the same figures, and failed `make antenna-strict` on seven gate polygons, the worst at 201.2. Release 1.1 (commit 08c8b0b, runs/signoff-fifth.rst) had the same verdict; `make antenna-strict`, written after it, fails on its GDS too. Commit b4cac3c (runs/signoff-sixth.rst) is not a release: its verdict was not read, and its database rebuilt from an empty cache misses setup and two load limits. Release 1.0 (commit 5de4732, runs/signoff-fourth.rst) had the verdict of release 1.1 but failed the test-mode output check on its final netlist.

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

Build results go to `build/`, which may be a link to a cache folder. The layout stages are 1_synth, 2_floorplan, 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears, then fill and extraction), 6_shift (shift-mode hold repair on 6_clear's extraction), 6_repair (the leaf clock gates' test enable moved to scan enable, delay cells on shift-mode hold misses, then up to four rounds of removal and recovery repair in every mode and corner, design-rule, setup and hold repair on its own extraction, and a last judgement of that extraction), 6_repair_gds (its GDS), 6_final (the strict antenna check of `make antenna-strict` on that GDS, a diode beside each cell that holds a gate over the ratio of 200, the route of those nets and the extraction) and 6_gds (seal ring, metal fill and the final GDS).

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

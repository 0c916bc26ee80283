# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the routed database of commit e821d64 before its ECO rounds, with the scripted clock trees (`make picture PICTURE_DB=build/indri_feq/5_route.odb`).

## Targets and results

Figures name the commit and run that gave them; runs/ holds the records. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. The whole sign-off last ran by `make signoff` from a clean checkout of commit 6bd11e3 (runs/signoff-third.rst). Since then the test-mode outputs changed in the RTL (5c16d09), the floorplan grew by one row step (95f940d) and every clock tree is built by script (5c25dd0, a315340); the flow is being rebuilt on them, and the figures of that rebuild are those of its stages, not of a sign-off.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | whole sign-off of 6bd11e3: func and bist setup WNS -0.209 ns, hold WNS -0.073 ns fast, removal -0.012 ns fast, egress output hold -0.59 ns, shift recovery -0.152 ns, shift eg_data output setup -4.99 ns. Rebuild, the flow's own figures on the route's extraction before the ECO rounds: setup -0.526 ns (the egress ports, whose forwarded clock mixes corners in the flow's two-corner session), hold -0.075 ns fast; sign-off on the first ECO round's database of a315340 in Status | 6bd11e3, sign-off; e821d64, route stage |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s decoded over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; 6bd11e3 and 5c16d09, signoff bench |
| flops behind clock gates | at least 90% | 97.4% on the final netlist | 6bd11e3, `make gating-share` |
| clock insertion from the clk pad | at most 3.5 ns | 2.943 ns at the slow corner, no derate, on the routed database before the ECO rounds (2.959 ns with the triple-width trunk of a315340; 4.219 ns on 6bd11e3) | e821d64, `make clock-tree DB=build/indri_feq/5_route.odb` |
| clock skew | at most 0.7 ns | 0.574 ns at the slow corner, same database (0.582 ns on a315340; 0.870 ns on 6bd11e3) | e821d64, `make clock-tree` on 5_route |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | port skew at most 0.508 ns and clock slew 48.6 ps in every mode and corner, same database (0.961 ns and 264.9 ps on 6bd11e3) | a315340 (the same trees with a triple-width trunk), `signoff run -D stage=5_route --only clocks`; not yet rerun on e821d64 |
| idle standard-cell power | at most 15% of full load | 7.7% (2.765 of 35.993 mW, typical corner, with parasitics) | 6bd11e3, `make power-figures` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 31.1%, SRAMs 25.0% (SRAM figures are estimates) | 6bd11e3, `make power-figures` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.25% on VDD (3.0 mV) and 0.20% on VSS at full load | 6bd11e3, sign-off |
| core utilization | 53% of the placed design | 53.21% placed (routed 57.28% on 6bd11e3, for information) | a315340, `make utilization` |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | 95f940d, floorplan |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,434 synthesized cells on 6bd11e3, about 41,000 without ABC buffers | 6bd11e3, sign-off |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL on 6bd11e3 (22 checks pass; slack, clocks, electrical and record fail); not yet run on the rebuild | 6bd11e3, sign-off |

Power at the typical corner on the final database of 6bd11e3 (`make power-figures`; SRAM figures and totals rest on the SRAM Liberty tables and are estimates):

| run | cells | SRAMs | pads | total | share of full load |
|---|---|---|---|---|---|
| idle | 2.765 mW | 0.008 mW | 3.598 mW | 6.371 mW | cells 7.7% |
| two lines (0 and 5) | 11.197 mW | 5.413 mW | 5.931 mW | 22.540 mW | cells 31.1%, SRAMs 25.0% |
| full load | 35.993 mW | 21.616 mW | 12.885 mW | 70.494 mW | - |
| peak | 51.259 mW | 34.114 mW | 17.880 mW | 103.252 mW | cells 142%, SRAMs 158% |

## Status

The design is **not signed off**. The RTL was frozen at commit ead0478; the one change since, the test-mode outputs of commit 5c16d09, has its reason from the sign-off report in its commit, and `make func-equivalence` proves the functional mode unchanged.

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all bench runs, coverage and the mutant check under signoff, the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit (15 min on a clean clone of c43f57c with an empty HOME).
* The flow runs from synthesis to a filled GDS with a seal ring, and `make` rebuilds it from a clean checkout. The clock trees are built by script, level by level, to the budget in doc/specification.rst (runs/clock-tree-scripted.rst); the link ports get fixed delay chains sized one corner at a time; removal and recovery get a repair step of their own; and the final stage repairs hold and design rules again on its own extraction.
* The placed design is at 53.21% utilization, and the die of 11.12 mm2 is within the outline goal.
* On the final netlist of 6bd11e3 the scan shift, the BIST on all twelve macros, each macro's stuck-bit run and the power ratios pass, and every hand-off view loads (`make views-check`).

Closed since the whole sign-off of 6bd11e3, on the rebuild's own runs and without a whole sign-off yet: utilization (53.21% placed), clock insertion and skew (2.943 and 0.574 ns routed), link and shift port skew and clock slew (sign-off clocks check on the route of a315340), shift output setup and shift recovery (nothing left under them on the first ECO round's database); their pending rows are removed.

Open, each with its figure and cause in signoff/pending:

* The rebuild on the scripted clock trees went through routing, the first ECO round and the shift stage (runs/route-scripted-tree.rst); its second ECO round stopped in detailed routing on the two trunk nets under a triple-width rule, so the trunk is back at the double-width rule of every earlier build (e821d64) and the flow is being rebuilt from the tree stage: its tree stage gave the same 3.029 ns and 0.560 ns, and its route finished with 0 violations and 0 antenna faults; on that route's extraction `make clock-tree` reads insertion 2.943 ns and skew 0.574 ns (CLOCK TREE PASS). The second ECO round, the final database, the own checks on it and a whole sign-off come next. On the first round's database, `signoff run -D stage=5_extract --only slack,clocks,electrical` passed clocks in every mode and corner and left: func setup -1.802 ns at the enables of leaf gate copies (20 endpoints), egress output hold -0.95 ns (the round's setup repair sped up the fixed egress delays; both rounds keep the egress ports out of repair since commit 11d6c5e), shift removal -1.60 ns from `jtag_trst_n` (the TCK tree now has the core's latency; the second round's clear repair follows), shift hold before the shift stage, and 34 loads over their limits before the second round's repair. Each stands in signoff/pending.
* The egress delay chain meets hold and keeps setup on the rebuild (three cells per port: +0.795, +0.477 and +0.274 ns of hold, 1.552 ns of setup at the slow corner, first ECO round of a315340); on 6bd11e3 it could not, and the flow leaves a chain out where that holds, so sign-off would then report the hold miss.
* The routing check counts the pads' and bond pads' own TopMetal2 pins as signals above Metal5 (a 'tool:' row); `make routing-layers` stands in and finds every routed wire on Metal5 and below.
* runs/signoff.csv holds the figures of 6bd11e3 (excepted endpoints renewed); the record check needs a renewal from the next whole sign-off.
* The chip has about 41,000 cells against the planned 32,000 (ACS_UNITS is at its smallest legal value, 4).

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
| `make bist-netlist-faults` | one stuck bit per macro in turn on the final netlist; each macro must log exactly its own |
| `make views-check` | every hand-off view exists and loads (OpenROAD, STA, KLayout) |
| `make egress-timing` | `eg_clk` against the egress outputs at each corner on the final database |
| `make` | everything from synthesis to the filled GDS and the hand-off views |
| `make gds` | the flow from synthesis to the filled GDS with its seal ring, each stage redone only when the content of its inputs changes |
| `make views` | timing models for each corner, the abstract, netlist, SDC and SPEF of the final database |
| `make signoff` | the whole `signoff run` and the project's own checks on the final netlist (scan shift, BIST, gating share, clock tree, utilization, power ratios); use `make -k signoff` to see both |
| `make function` | signoff's lock, design, bench, coverage and mutant checks, which CI runs |

Build results go to `build/`, which may be a link to a cache folder. The layout stages are 1_synth, 2_floorplan, 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears, then fill and extraction), 6_final (up to three rounds of hold and design-rule repair on 6_clear's extraction) and 6_gds (seal ring, metal fill and the GDS).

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

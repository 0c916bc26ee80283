# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing and fill: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the routed and filled database of commit 958b65b (`make picture`).

## Targets and results

Figures name the commit and run that gave them; runs/ holds the records. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. The whole sign-off last ran by `make signoff` from a clean checkout of commit 958b65b (runs/signoff-second.rst). Its final database has 237 unrouted nets (runs/shift-and-second-eco.rst), and the flow now stops on them at 6_final until the shift stage routes its own changes.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | whole sign-off: func setup WNS -0.343 ns (4 endpoints, the trellis root gate's enable), hold WNS -0.042 ns fast, egress output hold -0.59 ns; bist setup -0.199 ns; shift hold -0.194 ns, recovery -0.865 ns, and eg_data output setup -4.90 ns, which needs an RTL or constraint decision | 958b65b, sign-off |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s decoded over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak` |
| flops behind clock gates | at least 90% | 97.4% on the final netlist | 958b65b, `make gating-share` |
| clock insertion from the clk pad | at most 3.5 ns | 4.185 ns at the slow corner, no derate | 958b65b, `make clock-tree` |
| clock skew | at most 0.7 ns | 0.773 ns at the slow corner, no derate | 958b65b, `make clock-tree` |
| idle standard-cell power | at most 15% of full load | 7.6% (2.750 of 35.967 mW, typical corner, with parasitics) | 958b65b, `make power-ratios` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 31.1%, SRAMs 25.0% | 958b65b, `make power-ratios` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.25% on VDD (3.0 mV) and 0.20% on VSS at full load | 958b65b, sign-off |
| core utilization | 53% | 57.26% after routing (53.9% at placement) | 958b65b, `make utilization` |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,434 synthesized cells, about 41,000 without ABC buffers | 958b65b, sign-off |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: 21 checks pass; routing, drc, lvs, parasitics, slack and record fail, clocks and electrical fail only on pending items; see Status | 958b65b, sign-off |

## Status

The design is **not signed off**. The RTL is frozen at commit ead0478 (doc/specification.rst, RTL freeze); an RTL change now needs a reason from a report, a review or a failing test, named in its commit.

What stands:

* The specification, interface and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all eight bench runs, coverage (90% of lines and branches) and the mutant check under signoff, and the four-state check. CI runs them on every commit.
* The flow runs from synthesis to a filled GDS with a seal ring: two scan chains, the clock trunk and root gates, routing with 0 router and 0 antenna violations, a first ECO round, a shift-mode repair stage, a second ECO round, fill and GDS. The fill now meets the kit's density rules (runs/signoff-second.rst).
* On the final netlist the scan shift through both chains and the BIST simulation on all twelve macros pass, and the power ratios meet their targets.
* The whole sign-off ran by `make signoff` from a clean checkout of commit 958b65b (runs/signoff-second.rst). Design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, sdc, constrained, exceptions and goals pass, and the DRC decks find no error; parasitics, slack, routing and lvs fail, and electrical and clocks fail only on pending items.

Open, each with its figure and cause in signoff/pending:

* The final database of commit 958b65b has 237 nets without wires: nets that the shift stage created, which the second ECO round's incremental global routing, opened in a later session, never routes. Parasitics, routing (opens) and LVS fail on them. A trial that connected their pins again after routing opened left the same 237 nets. Each ECO round now stops on any net without wires, so `make` stops at 6_final until the shift stage legalizes and routes its own changes.
* Timing: the trellis root gate's enable (setup -0.343 ns), egress output hold (-0.59 ns), a few hold endpoints under 0.05 ns, and in shift mode a recovery and two hold misses that the second ECO round brought back after the shift stage had repaired (its clock changes should come before that stage). The falling-edge egress outputs cannot meet the shift-mode output budget with a 5 pF load at all (-4.90 ns): the falling-edge half must be held in test mode, an RTL change, or the test modes need a budget for DDR outputs.
* Electrical: slew at two macro inputs (0.70 ns against 0.595 ns) and capacitance at one gate (344 fF) and at macro data outputs (84.5 fF against 64 fF). The fanout misses are gone.
* Clocks: the falling-edge ingress registers are clocked 1 ns after the other link-clock port registers (port skew 1.006 ns against 0.6 ns), also with the ig_clk pad buffered; in shift mode the link domain sits 1.96 ns before the mean (limit 1.5 ns); clock slew 272 ps against 150 ps at 20 trellis clock pins.
* The routing check counts the pads' and bond pads' own TopMetal2 pins as signals above Metal5 (a 'tool:' row, tried again with this run); `make routing-layers` stands in and finds every routed wire on Metal5 and below.
* DRC: the kit's decks find no error on the new fill; the drc check failed only because its pending row no longer matched a miss, and the row is removed. The 791 pad exit markers inside the pads are recommendations, not counted.
* The record check failed on figures that moved since the first run (cell area, hold slack, excepted endpoints); runs/signoff.csv is renewed from this database.
* Clock insertion is 4.185 ns against 3.5 ns and skew 0.773 ns against 0.7 ns (runs/clock-tree-buffers.rst gives the breakdown), and utilization is 57.26% against 53%.
* The chip has about 41,000 cells against the planned 32,000 (ACS_UNITS is at its smallest legal value, 4).

## Using the repository

The project needs these tools, all installed on this kind of machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, signoff's lock, design, bench, coverage and mutant checks, the flow through placement with its stop conditions and the floorplan and scan check, `signoff run --early` on the placed database, and the four-state check |
| `make bench` | the eight bench runs under signoff |
| `make place` | synthesis, floorplan, power grid and placement, each redone only when the content of its inputs changes |
| `make cases` | writes the bench's inputs in tests/cases/ from the reference model |
| `make checks` | the project's own checks on a netlist: four-state outputs, clock-gated flops, scan shift through every chain, BIST through JTAG |
| `make checks-bad` | each own check on its bad input, expected to fail |
| `make` | everything from synthesis to the filled GDS and the hand-off views |
| `make gds` | the flow from synthesis to the filled GDS with its seal ring, each stage redone only when the content of its inputs changes |
| `make views` | timing models for each corner, the abstract, netlist, SDC and SPEF of the final database |
| `make signoff` | the whole `signoff run` and the project's own checks on the final netlist (scan shift, BIST, gating share, clock tree, utilization, power ratios); use `make -k signoff` to see both |
| `make function` | signoff's lock, design, bench, coverage and mutant checks, which CI runs |

Build results go to `build/`, which may be a link to a cache folder. The layout stages are 1_synth, 2_floorplan, 2_pdn, 3_place, 4_cts, 5_route (global and detailed routing with antenna repair), 5_eco (a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_final (a second ECO round on the first one's extraction, then fill, the final database and its extraction) and 6_gds (seal ring, metal fill and the GDS).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface (ports, formats, registers, JTAG), design review |
| `rtl/` | SystemVerilog, one module per file; `indri_feq` is the chip with its pads |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/` | the self-checking testbench |
| `tests/` | generator and generated cases, the project's own checks and their bad inputs |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table and records, report excerpts, layout picture |

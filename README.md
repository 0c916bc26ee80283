# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing and fill: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the routed and filled database of commit 6bd11e3 (`make picture`).

## Targets and results

Figures name the commit and run that gave them; runs/ holds the records. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. The whole sign-off last ran by `make signoff` from a clean checkout of commit 6bd11e3 (runs/signoff-third.rst), on a final database with every net routed (runs/shift-routing.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | whole sign-off: func and bist setup WNS -0.209 ns (3 endpoints), hold WNS -0.073 ns fast (7 endpoints), removal -0.012 ns fast (5 endpoints), egress output hold -0.59 ns; shift recovery -0.152 ns, and eg_data output setup -4.99 ns, which needs an RTL or constraint decision | 6bd11e3, sign-off |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s decoded over back-to-back bursts at the link rate, no tone lost or late; the goals check of the latest sign-off read the same 49.362 Mtones/s | d30caaa, `test=peak`; 6bd11e3, sign-off |
| flops behind clock gates | at least 90% | 97.4% on the final netlist | 6bd11e3, `make gating-share` |
| clock insertion from the clk pad | at most 3.5 ns | 4.219 ns at the slow corner, no derate | 6bd11e3, `make clock-tree` |
| clock skew | at most 0.7 ns | 0.870 ns at the slow corner, no derate | 6bd11e3, `make clock-tree` |
| idle standard-cell power | at most 15% of full load | 7.7% (2.765 of 35.993 mW, typical corner, with parasitics) | 6bd11e3, `make power-ratios` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 31.1%, SRAMs 25.0% | 6bd11e3, `make power-ratios` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.25% on VDD (3.0 mV) and 0.20% on VSS at full load | 6bd11e3, sign-off |
| core utilization | 53% | 57.28% after routing (53.9% at placement) | 6bd11e3, `make utilization` |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,434 synthesized cells, about 41,000 without ABC buffers | 6bd11e3, sign-off |
| sign-off | SIGNOFF PASS at every level | SIGNOFF FAIL: 22 checks pass, DRC among them; slack fails, routing, lvs and parasitics fail only on pending rows with nothing under them (removed since) and routing's 'tool:' row, record on one count, clocks and electrical only on pending items; see Status | 6bd11e3, sign-off |

## Status

The design is **not signed off**. The RTL is frozen at commit ead0478 (doc/specification.rst, RTL freeze); an RTL change now needs a reason from a report, a review or a failing test, named in its commit.

What stands:

* The specification, interface and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all eight bench runs, coverage (90% of lines and branches) and the mutant check under signoff, and the four-state check. CI runs them on every commit.
* The flow runs from synthesis to a filled GDS with a seal ring: two scan chains, the clock trunk and root gates, routing with 0 router and 0 antenna violations, a first ECO round, a shift-mode repair stage that also makes the clock edits, a second ECO round, fill and GDS. `make` rebuilds it from a clean checkout, and every net of the final database is routed (runs/shift-routing.rst).
* On the final netlist the scan shift through both chains and the BIST simulation on all twelve macros pass, and the power ratios meet their targets.
* The whole sign-off ran by `make signoff` from a clean checkout of commit 6bd11e3 (runs/signoff-third.rst). Design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, sdc, constrained, exceptions and goals (49.362 Mtones/s) pass; LVS, parasitics and routing fail only on pending rows that have nothing left under them (removed since) and on the routing 'tool:' row; DRC passes on the kit's decks (10,202 s); slack fails, and electrical and clocks fail only on pending items.

Open, each with its figure and cause in signoff/pending:

* Timing: func and bist setup -0.209 ns at three endpoints of `u_table_ctrl.word_data`, slowed by shift-stage delay cells on their data pins; hold -0.073 ns at the fast corner (7 endpoints, the scan data pin of `u_pack.fill[0]`); removal -0.012 ns at `spi_cs_n`; egress output hold -0.59 ns, since at the fast corner the `eg_clk` pad's rising edge into 5 pF takes 0.64 ns longer than a falling data bit; shift recovery -0.152 ns. The falling-edge egress outputs cannot meet the shift-mode output budget with a 5 pF load at all (-4.99 ns): the falling-edge half must be held in test mode, an RTL change, or the test modes need a budget for DDR outputs.
* Electrical: three standard-cell slews 0.014 ns over 2.507 ns and two loads of 314 fF against 300 fF, left by the last reroute. The SRAM pins are within their own limits.
* Clocks: link-clock port skew 0.961 ns against 0.6 ns, now from the falling-edge egress registers (the ingress ones take an early tap); in shift mode the link domain sits 1.91 ns before the mean (limit 1.5 ns); clock slew 264.9 ps against 150 ps at 19 trellis clock pins, behind a leaf buffer 200 um from its sinks.
* The routing check counts the pads' and bond pads' own TopMetal2 pins as signals above Metal5 (a 'tool:' row, tried again with this run); `make routing-layers` stands in and finds every routed wire on Metal5 and below.
* The record check failed on one count, excepted endpoints 2,578 against 2,574 recorded; runs/signoff.csv is renewed for it (`signoff run --only exceptions --record`).
* Clock insertion is 4.219 ns against 3.5 ns and skew 0.870 ns against 0.7 ns (runs/clock-tree-buffers.rst gives the breakdown), and utilization is 57.28% against 53%.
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

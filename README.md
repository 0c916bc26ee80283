# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the final database of release 1.4 (`make picture`).

## Targets and results

Release 1.4 is commit b0d47e1 and its records. Every figure below comes from its flow run from an empty build folder in a clean checkout and from the whole sign-off of that database (runs/release-1.4.rst), unless the row names another commit. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. Power is at the typical corner with extracted parasitics; "full load" is the workload run's window of 750 us in which all eight lines carry traffic at the specification's rate.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | met in func, bist and shift at the slow, typical and fast corners: setup WNS 0.000 ns (the lockup latch of chain 0, borrowing time), hold WNS +0.041 ns (shift, fast), removal +0.124 ns, recovery +1.276 ns, egress output hold +0.207 ns (slack check, 63 of 63 items) | b0d47e1, whole sign-off (runs/release-1.4.rst) |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; the sign-off bench passes on every commit since, b0d47e1 among them |
| flops behind clock gates | at least 90% | 97.4% | b0d47e1, own checks in `make signoff`, `make gating-share` |
| clock insertion from the clk pad | at most 3.5 ns | 2.925 ns at the slow corner without derate, 3.071 ns with both SDC derates | b0d47e1, own checks in `make signoff`, `make clock-tree` |
| clock skew | at most 0.7 ns | 0.544 ns at the slow corner without derate, 0.809 ns with both SDC derates | b0d47e1, own checks in `make signoff`, `make clock-tree` |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | link_clk 0.293 ns, shift 0.494 ns; clock slew 85.7 ps (clocks check, 27 of 27 items) | b0d47e1, whole sign-off |
| idle standard-cell power | at most 15% of full load | 9.1% (2.748 of 30.302 mW) | b0d47e1, own checks in `make signoff`, `make power-ratios` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 32.2%, SRAMs 25.0% (SRAM figures are estimates) | b0d47e1, own checks in `make signoff`, `make power-ratios` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.460% on VDD (5.52 mV) and 0.353% on VSS (4.24 mV) at full load, 69.45 mW with 26.10 mW in the macros and the pads' 12.95 mW left out of the drop; 0.575% scaled to 1.25 times | b0d47e1, whole sign-off, ir check |
| core utilization | 53% of the placed design | 53.21% placed | b0d47e1, own checks in `make signoff`, `make utilization` |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | b0d47e1, floorplan stage |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,301 synthesized cells, 40,443 logic cells | b0d47e1, whole sign-off, size check |
| antenna ratios | every gate within the kit's ratio | `make antenna-strict` passes | b0d47e1, own checks in `make signoff` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, 28 checks pass (DRC 0 violations, LVS 26 of 26), routing open on its 'tool:' row | b0d47e1, whole sign-off |

Power at the typical corner with extracted parasitics, from `make power-figures` on the final database of release 1.4 (runs/release-1.4.rst). Each run's window is the bench's: idle is 100 us with the lines disabled, two lines, full load and peak are 750, 750 and 332 us of traffic. SRAM figures rest on the SRAM Liberty tables and count each macro clock edge by the state of its enables; they are estimates.

| run | cells | SRAMs | pads | total | share of full load | release 1.3.1 cells |
|---|---|---|---|---|---|---|
| idle | 2.748 mW | 0.008 mW | 3.598 mW | 6.354 mW | cells 9.1% | 4.269 mW |
| two lines (0 and 5) | 9.765 mW | 5.413 mW | 5.933 mW | 21.110 mW | cells 32.2%, SRAMs 25.0% | 12.713 mW |
| full load | 30.302 mW | 21.616 mW | 12.949 mW | 64.867 mW | - | 37.458 mW |
| peak | 42.812 mW | 34.114 mW | 17.896 mW | 94.822 mW | cells 141% | 52.430 mW |

Release 1.4 takes 1.52 mW (36%) off standard-cell power at idle and 7.16 mW (19%) at full load: the clock trees have 172 leaf-gate copies instead of 598, and the heads and feeds below the distribution are buf_8 and buf_4 instead of buf_16 (runs/release-1.4.rst, runs/clock-power-trials.rst). The sign-off power and IR checks use the workload run's full-load window and add each SRAM type's counted clock-pin energy (`[power]` in signoff/indri_feq.toml); the timer's own macro figure stays in, which errs high by about 4.7 mW.

## Status

The design is **not signed off**. Release 1.4's database was built from an empty build folder in a clean checkout, and its whole sign-off ends `SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`, with DRC 0 violations (5,563 s) and LVS 26 of 26 (runs/release-1.4.rst). One item stands in signoff/pending: the routing check's top-layer item, a 'tool:' row (the pads' and bond pads' own TopMetal2 pins counted as signals; `make routing-layers` stands in and finds all 59,745 routed nets on Metal5 and below). Every own check on the final netlist passes: scan shift, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios, test-mode outputs and the strict antenna check.

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all bench runs, coverage and the mutant check under signoff (26 of 30 mutants caught; runs/mutants-second.rst), the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit.
* The RTL is frozen at commit ead0478; the one change since, the test-mode outputs of commit 5c16d09, has its reason in its commit, and `make func-equivalence` proves the functional mode unchanged. Release 1.4 changed no RTL.
* The flow runs from synthesis to a filled GDS with a seal ring and the views in 2 h 17 min on 8 threads from an empty build folder. Two builds of release 1.3.1 gave the same netlist and DEF at every stage, and a third, made on this machine beside release 1.4's, matched them; release 1.4 was built once.
* The clock budgets and the margin that each keeps are derived in doc/specification.rst (Clock tree and power grid); the fifteen cases of the clock power review are covered in doc/design_review.rst.

Open, and weaknesses found and left:

* The routing check's 'tool:' row, as above.
* The clock pin of `u_delay`'s macro clock gate takes 157.7 ps at the typical corner, and seven distribution inputs of `u_gate_trellis` up to 263 ps. The 150 ps limit holds at register clock pins (85.7 ps), and no check judges a gate's clock pin.
* The link_clk port skew keeps 0.31 ns of its 0.6 ns at the slow corner, against 0.38 ns in release 1.3.1, since the west branches of the link tree now arrive earlier than its east end.
* The ECO rounds' balance adds 164 more clock delay cells than in release 1.3.1 (345 cells, 0.255 mW at idle against 0.150 mW), most of them in the link tree.
* The place stage keeps `optimize_mirroring` on one thread; it gave the same result in every run made, but the tool does not promise it.
* ECO repair estimates the nets that it makes from placement; global-route estimates stopped on saved guides that do not reach every pin (RSZ-0074).
* The sign-off's macro power counts the timer's own clock-pin share twice (about 4.7 mW, high).
* The recovery branch of the clear repair has run only on placement parasitics.
* Seven mutants survive; none changes the chip's pins in the bench's runs (runs/mutants-second.rst).

The history of releases 1.0 to 1.3.1 is in runs/README.rst.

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
| `make power-breakdown` | the idle run's standard-cell power by clock network part and by unit (`BREAKDOWN_RUN=workload`: full load) |
| `make bist-netlist-faults` | one stuck bit per macro in turn on the final netlist; each macro must log exactly its own |
| `make views-check` | every hand-off view exists and loads (OpenROAD, STA, KLayout) |
| `make antenna-strict` | the final GDS under the kit's antenna deck with each diode counted only from the layer that joins it |
| `make egress-timing` | `eg_clk` against the egress outputs at each corner on the final database |
| `make clock-cases` | clock-pin slew by tree part, SRAM clock pins, SRAM read and ingress slack, and delay cells by tree at each corner on a routed stage (`CASES_STAGE=`), for the clock power review's cases |
| `make` | everything from synthesis to the filled GDS and the hand-off views |
| `make gds` | the flow from synthesis to the filled GDS with its seal ring, each stage redone only when the content of its inputs changes |
| `make views` | timing models for each corner, the abstract, netlist, SDC and SPEF of the final database |
| `make signoff` | the whole `signoff run` and the project's own checks on the final netlist (scan shift, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios, test-mode outputs); use `make -k signoff` to see both |
| `make function` | signoff's lock, design, bench, coverage and mutant checks, which CI runs |
| `make digests` | the MD5 of each stage's netlist and DEF against the release build's list in runs/stage-digests.txt |

Build results go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its script or inputs changes, and every stage runs on eight threads whatever `NUM_CORES` says. runs/stage-digests.txt holds the netlist and DEF digests of release 1.4's build from an empty build folder (runs/release-1.4.rst); `make digests` compares another build with them. Two builds of release 1.3.1 gave the same digests at every stage, and a third, made beside release 1.4's, matched them too. The layout stages are 1_synth, 2_floorplan (the leaf clock gates' test enable joined to scan enable), 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears), 6_shift (shift-mode hold repair on 6_clear's extraction), 6_repair (delay cells on shift-mode hold misses, then up to four rounds of clear, design-rule, setup and hold repair on its own extraction, and a last judgement of that extraction), 6_repair_gds (its GDS), 6_final (the strict antenna check of `make antenna-strict` on that GDS, a diode beside each gate pin that it finds over the ratio of 200, the route of those nets and the extraction) and 6_gds (seal ring, metal fill and the final GDS). The ECO stages read each extraction and estimate the nets that their repair makes from placement.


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
| `runs/` | runs table, release history and records, report excerpts, stage digests, layout picture |

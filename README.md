# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the final database of release 1.4.2 (`make picture`).

## Targets and results

The measured column is release 1.4.2: its RTL is commit 46da98f (with the bench of df92e8b), its database was built by the flow of commit 3505f2d and rebuilt byte for byte from the repair stage on by the flow of commit 9eda154, and its whole sign-off ran at commit 7b232e3 (runs/release-1.4.2.rst). Every figure comes from that database and that sign-off, or from the own check named, unless the row names another commit. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. Power is at the typical corner with extracted parasitics; "full load" is the workload run's window of 750 us in which all eight lines carry traffic at the specification's rate. The last column is release 1.4.1 (commit ad3169c, runs/release-1.4.1.rst), for comparison.

| target | specification | measured | commit, run | release 1.4.1 |
|---|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | met in func, bist and shift at the slow, typical and fast corners: setup WNS 0.000 ns (`scan_lockup_1`, the lockup latch at chain 0's falling-to-rising hop, borrowing time), hold WNS +0.032 ns (shift and bist, fast; +0.032 ns in func), removal +0.072 ns, recovery +0.529 ns, egress output hold +0.209 ns (slack check, 63 of 63 items) | 7b232e3, whole sign-off | setup 0.000 ns, hold +0.043 ns, removal +0.055 ns, recovery +0.673 ns, egress output hold +0.322 ns |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; the sign-off bench passes on every commit since, 7b232e3 among them (18 of 18 items) | 49.36 Mtones/s |
| flops behind clock gates | at least 90% | 97.5% | 7b232e3, own checks in `make signoff`, `make gating-share` | 97.4% |
| clock insertion from the clk pad | at most 3.5 ns | 2.871 ns at the slow corner without derate; the derated figure was not taken | 7b232e3, own checks in `make signoff`, `make clock-tree` | 2.999 ns, 3.148 ns with both SDC derates |
| clock skew | at most 0.7 ns | 0.510 ns at the slow corner without derate; the derated figure was not taken | 7b232e3, own checks in `make signoff`, `make clock-tree` | 0.505 ns, 0.779 ns with both SDC derates |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | link_clk 0.423 ns, shift 0.497 ns; clock slew 97.9 ps (clocks check, 27 of 27 items) | 7b232e3, whole sign-off | link_clk 0.278 ns, shift 0.411 ns; clock slew 117.3 ps |
| idle standard-cell power | at most 15% of full load | 9.2% (2.775 of 30.232 mW) | 7b232e3, own checks in `make signoff`, `make power-figures` | 8.7% (2.644 of 30.359 mW) |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 32.3%, SRAMs 25.0% (SRAM figures are estimates) | 7b232e3, own checks in `make signoff`, `make power-figures` | cells 32.0%, SRAMs 25.0% |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.465% on VDD (5.58 mV) and 0.362% on VSS (4.35 mV) at full load, 70.23 mW with the pads' current left out of the drop; 0.581% scaled to 1.25 times | 7b232e3, whole sign-off, ir check | 0.467% and 0.352% at 69.44 mW |
| core utilization | 53% of the placed design | 53.38% placed | 7b232e3, own checks in `make signoff`, `make utilization` | 53.29% |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | floorplan stage, the same since release 1.0 | the same |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,635 synthesized cells, 40,744 logic cells | 7b232e3, whole sign-off, size check | 51,354 and 40,538 |
| antenna ratios | every gate within the kit's ratio | `make antenna-strict` passes | 7b232e3, own checks in `make signoff` | passes |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, 28 checks pass (DRC 0 violations, LVS 26 of 26), routing open on its 'tool:' row | 7b232e3, whole sign-off | SIGNOFF OPEN, 28 checks pass |

Power at the typical corner with extracted parasitics, from `make power-figures` on the final database of release 1.4.2 (runs/release-1.4.2.rst). Each run's window is the bench's: idle is 100 us with the lines disabled, two lines, full load and peak are 750, 750 and 332 us of traffic. SRAM figures rest on the SRAM Liberty tables and count each macro clock edge by the state of its enables; they are estimates.

| run | cells | SRAMs | pads | total | share of full load | release 1.4.1 cells |
|---|---|---|---|---|---|---|
| idle | 2.775 mW | 0.008 mW | 3.598 mW | 6.381 mW | cells 9.2% | 2.644 mW |
| two lines (0 and 5) | 9.769 mW | 5.413 mW | 6.153 mW | 21.335 mW | cells 32.3%, SRAMs 25.0% | 9.700 mW |
| full load | 30.232 mW | 21.616 mW | 13.790 mW | 65.638 mW | - | 30.359 mW |
| peak | 42.758 mW | 34.114 mW | 19.255 mW | 96.127 mW | cells 141% | 42.975 mW |

The clock trees of release 1.4 took 1.52 mW (36%) off standard-cell power at idle and 7.16 mW (19%) at full load against release 1.3.1, with 172 leaf-gate copies instead of 598 and buf_8 and buf_4 cells below the distribution (runs/release-1.4.rst, runs/clock-power-trials.rst). Releases 1.4.1 and 1.4.2 keep those trees (167 and 196 copies). The sign-off power and IR checks use the workload run's full-load window and add each SRAM type's counted clock-pin energy (`[power]` in signoff/indri_feq.toml); the timer's own macro figure stays in, which errs high by about 4.7 mW.

## Status

Release 1.4.2 (commits 46da98f, df92e8b, 3505f2d, 7b232e3 and 9eda154) mends one defect of release 1.4.1: a tone held at the head behind a host coefficient write stopped the ingress FIFO from draining, and writes aimed at the tones at the head during full-load traffic lost link words with no count. A tone or swap completion step that reads a coefficient while a host write of it is in the pipeline now takes the written word by forwarding in `feq_eq`, and nothing waits at the head for a host write. `test=host_load` fails on release 1.4.1 (egress word 4576, 11 link words dropped after four holds of 11 frames) and passes now; `test=host_order` still passes. The layout was built again from synthesis; the first database's sign-off failed electrical on one SRAM data output (65.21 fF against 64 fF), which the antenna stage of commit 3505f2d now buffers in the same route as its diodes (runs/release-1.4.2.rst).

The design is **not signed off**. The whole sign-off of release 1.4.2 at commit 7b232e3 ends `SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`, with DRC 0 violations (6,119 s) and LVS 26 of 26 (3,169 s). signoff/pending holds one row, the routing check's top-layer item, a 'tool:' row (the pads' and bond pads' own TopMetal2 pins counted as signals; `make routing-layers` stands in and finds all 60,356 routed nets on Metal5 and below). Every own check on the final netlist passes: scan shift in all 24 clock orders, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios, test-mode outputs and the strict antenna check; `make views-check`, `make egress-timing`, `make clock-cases` and `make power-figures` ran on the same database.

Release 1.4.1 mends four defects of release 1.4, each with a test that fails on release 1.4 and passes now (runs/release-1.4.1.rst, doc/design_review.rst, RD-1 to RD-4):

* A host coefficient write is no longer lost behind a tone or swap completion step of the same line and tone (`test=host_order`); release 1.4.1 held such a step at the pipeline head, which release 1.4.2 replaces by forwarding (above).
* LMS_SHIFT is taken once per operation, so the tone that meets a change is stepped by the old value or the new one (`test=lms_shift`).
* With TCK stopped after a BIST request, rst_n no longer starts a new run (`test=bist_reset`).
* Each lockup latch is gated by its source flop's clock net and closed over the capture edge of the flop after it; the scan shift check skews the clock pins in all 24 orders and fails on release 1.4's chains (`make scan-shift`, `make scan-shift-race-bad`).

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL of release 1.4.2 passes all twelve bench runs, coverage (98.607% of lines, 96.58% of branches, commit f6da7b5) and the mutant check under signoff (26 of 30 mutants caught, one more proved equivalent; 17 of 20 in control logic), the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit.
* The LMS_SHIFT run (`test=lms_shift`) ends with six symbols at five or six times the design's noise deviation, at which the state where a block traceback starts changes the decided bits; the generator checks that for each of them. A best-state search that keeps an earlier group's state when the lower pair of a group wins (rtl/trellis_acs.sv, line 436 deleted) fails that run and passes the other eleven (runs/traceback-start.rst).
* The RTL was frozen at commit ead0478. The changes since are the test-mode outputs of commit 5c16d09, the three mends of release 1.4.1 (commits e624fbd, b393ff3 and 77b7367) and the mend of release 1.4.2 (commit 46da98f), each with its failing case in its commit message; `make func-equivalence` proves the egress transmitter and the TAP unchanged in functional use.
* The flow runs from synthesis to a filled GDS with a seal ring on 8 threads from an empty build folder, and `make views` follows: 2 h 29 min for release 1.4.1 alone, 3 h 25 min of stage time for release 1.4.2 beside bench and gate-level runs (runs/traceback-start.rst). Two builds of release 1.3.1 gave the same netlist and DEF at every stage; release 1.4, rebuilt through placement beside release 1.4.1, gave its own digests again; the repair and antenna stages of release 1.4.2, redone at commit 9eda154, gave its databases byte for byte; a second build of release 1.4.2 from an empty build folder gave its netlist and DEF digests at all 15 stages (runs/traceback-start.rst). Release 1.4.1 was built once through all stages.
* The clock budgets and the margin that each keeps are derived in doc/specification.rst (Clock tree and power grid) from release 1.4's trees; the fifteen cases of the clock power review are covered in doc/design_review.rst.
* The clock power trial scripts `tests/clock_tree/trial_power.tcl`, `trial_gates.tcl` and `level_delays.tcl`, and the trial patch runs/clock-power-levels.diff, stay outside the build and CI. The trial scripts last ran at commit b0d47e1 on release 1.4's databases, and the patch applies to flow/cts.tcl of commit 78be77c.

Open, and weaknesses found and left:

* The routing check's 'tool:' row, as above.
* Inside the clock trees, buffer inputs take up to 216.1 ps at the typical corner (`clock_repeater_51`, TCK tree; 208.1 ps at `tck_pad_buffer`), from `make clock-cases`; no check judges them. Every clock pin of a flop, latch, macro or clock gate is within 150 ps there (134.1 ps at the `u_surv` root gate; release 1.4.1 had four leaf gates up to 188.6 ps). At the slow corner, where the specification sets no slew limit, five clock pins of gates and flops are over 150 ps (up to 175.0 ps) and buffer inputs take up to 325.2 ps (`tck_pad_buffer`).
* The setup WNS of 0.000 ns is time borrowed by `scan_lockup_1`, which is open from its source's launch by design, so the slack check reads no margin there.
* The worst removal is +0.072 ns (`rst_n` to `u_reset_link_core.stage2`, shift, fast), against +0.055 ns in release 1.4.1 and +0.124 ns in release 1.4.
* The ECO rounds' balance leaves 265 clock delay cells (141 behind the clk pad, 124 behind ig_clk), against 509 in release 1.4.1 and 345 in release 1.4.
* Release 1.4.2's sign-off judged its first build, which was not from an empty build folder: its stages from synthesis on were redone in the build folder of release 1.4.1 because the RTL changed, and its antenna, repair and final stages were redone in scratch folders (runs/release-1.4.2.rst); the later build from an empty build folder matched its digests at every stage. The antenna stage's branch for a database with nothing to change, run on the final database as its own input, left the fillers without supply pins before commit 9eda154 and gives the input's netlist and DEF digests after it; the repair stage's two such branches have not run since that change. `.ci/run` passed on a clean clone of commit 1d15446 with an empty HOME in 523 s.
* The mutant `u_pack.credit[0]` stuck at 1, proved equivalent by signoff on release 1.4.1, is reported as a survivor on release 1.4.2's RTL; runs/mutants-second.rst gives the reasoning that it is equivalent. No mutant of the draw falls in the forwarding logic; five hand mutants of it fail the bench (runs/release-1.4.2.rst).
* The place stage keeps `optimize_mirroring` on one thread; it gave the same result in every run made, but the tool does not promise it.
* ECO repair estimates the nets that it makes from placement; global-route estimates stopped on saved guides that do not reach every pin (RSZ-0074).
* The sign-off's macro power counts the timer's own clock-pin share twice (about 4.7 mW, high).
* The recovery branch of the clear repair has run only on placement parasitics.
* Six mutants survive; none changes the chip's pins in the bench's runs (runs/mutants-second.rst).

The history of releases 1.0 to 1.4 is in runs/README.rst.

## Using the repository

The project needs these tools, all installed on this kind of machine: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, signoff's lock, design, bench, coverage and mutant checks, the flow through placement with its stop conditions and the floorplan and scan check, `signoff run --early` on the placed database, the four-state check, the test-mode output check and the functional equivalence proof |
| `make bench` | the twelve bench runs under signoff |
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

Build results go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its script or inputs changes, and every stage runs on eight threads whatever `NUM_CORES` says. runs/stage-digests.txt holds the netlist and DEF digests of release 1.4.2's build (runs/release-1.4.2.rst); `make digests` compares another build with them. Two builds of release 1.3.1 gave the same digests at every stage, and a third, made beside release 1.4's, matched them too; release 1.4's first four stages, rebuilt beside release 1.4.1, matched its own list. The layout stages are 1_synth, 2_floorplan (the leaf clock gates' test enable joined to scan enable), 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears), 6_shift (shift-mode hold repair on 6_clear's extraction), 6_repair (delay cells on shift-mode hold misses, then up to four rounds of clear, design-rule, setup and hold repair on its own extraction, and a last judgement of that extraction), 6_repair_gds (its GDS), 6_final (the strict antenna check of `make antenna-strict` on that GDS, a diode beside each gate pin that it finds over the ratio of 200, a buffer on each SRAM data output that the repair stage's extraction reads over 56 fF, the route of those nets and the extraction) and 6_gds (seal ring, metal fill and the final GDS). The ECO stages read each extraction and estimate the nets that their repair makes from placement.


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

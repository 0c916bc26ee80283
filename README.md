# Indri-FEQ

Indri-FEQ is the upstream receive back end of an eight-line VDSL2 line card. It takes each line's crosstalk-cancelled tones from a source-synchronous DDR link, equalizes every tone with its own complex coefficient trained by decision-directed LMS and rescaled on gain changes, decides the QAM point, keeps an SNR estimate per tone and per line, decodes the 16-state four-dimensional trellis code, and returns the decoded bits on a DDR egress port clocked by the forwarded link clock. Registers, table writes and SNR readout go over SPI; memory BIST runs March C- on all twelve SRAM macros behind a JTAG TAP. The chip is built flat in IHP SG13G2 with a ring of 64 pads, twelve single-port SRAM macros and about 51,000 standard cells, with its core at 103 MHz.

![Indri-FEQ after routing: SRAM macros blue, pads grey, standard cells green, clock buffers and gates red](runs/layout.png)

The picture is the final database of release 1.3.1 (`make picture`).

## Targets and results

Release 1.3.1 is commit 78be77c. Every figure below comes from its flow run from an empty build folder in a clean checkout and from the whole sign-off of that database (runs/release-1.3.1.rst), unless the row names another commit. Setup is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty, hold at the fast corner. Power is at the typical corner with extracted parasitics; "full load" is the workload run's window of 750 us in which all eight lines carry traffic at the specification's rate.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) in every mode and corner | met in func, bist and shift at the slow, typical and fast corners: setup WNS 0.000 ns (the lockup latch of chain 0, borrowing time), hold WNS +0.052 ns (func and shift, fast), removal +0.059 ns, recovery +0.680 ns, egress output hold +0.172 ns (slack check, 63 of 63 items) | 78be77c, whole sign-off (runs/release-1.3.1.rst) |
| full-load throughput | 32.768 Mtones/s, one tone every two cycles in a burst | 49.36 Mtones/s over back-to-back bursts at the link rate, no tone lost or late | d30caaa, `test=peak`; the sign-off bench passes on every commit since, 78be77c among them |
| flops behind clock gates | at least 90% | 97.4% | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make gating-share` |
| clock insertion from the clk pad | at most 3.5 ns | 2.833 ns at the slow corner without derate, 2.975 ns with both SDC derates | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make clock-tree` |
| clock skew | at most 0.7 ns | 0.525 ns at the slow corner without derate, 0.782 ns with both SDC derates | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make clock-tree` |
| port skew and clock slew | link_clk port skew at most 0.6 ns, shift 1.5 ns; clock slew at most 150 ps at the typical corner | link_clk 0.219 ns, shift 0.645 ns; clock slew 48.0 ps (clocks check, 27 of 27 items) | 78be77c, whole sign-off (runs/release-1.3.1.rst) |
| idle standard-cell power | at most 15% of full load | 11.4% (4.269 of 37.458 mW) | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make power-ratios` |
| two lines active | cells at most 40%, SRAMs at most 35% of full load | cells 33.9%, SRAMs 25.0% (SRAM figures are estimates) | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make power-ratios` |
| static IR drop | at most 2% per rail at 1.25 x full load (1.6% at full load) | 0.527% on VDD (6.32 mV) and 0.400% on VSS (4.80 mV) at full load, 76.60 mW with 26.10 mW in the macros and the pads' 12.94 mW left out of the drop; 0.659% scaled to 1.25 times | 78be77c, whole sign-off (runs/release-1.3.1.rst), ir check |
| core utilization | 53% of the placed design | 53.21% placed | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst), `make utilization` |
| outline | die at most 11.2 mm2 | 3,333.96 um square, 11.12 mm2 | 78be77c, floorplan stage |
| size | about 32,000 cells (limit 96,000 synthesized) | 51,301 synthesized cells, 40,443 logic cells | 78be77c, whole sign-off (runs/release-1.3.1.rst), size check |
| antenna ratios | every gate within the kit's ratio | `make antenna-strict` fails on 2 gate polygons inside the SRAM of `u_snr1` at a ratio of 259.8 (signoff/pending) | 78be77c, own checks in `make signoff` (runs/release-1.3.1.rst) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN, 28 checks pass (DRC 0 violations, LVS 26 of 26), routing open on its 'tool:' row | 78be77c, whole sign-off (runs/release-1.3.1.rst) |

Power at the typical corner with extracted parasitics, from `make power-ratios` in the own checks of 78be77c (runs/release-1.3.1.rst); the peak run of `make power-figures` was not run on this release. Each run's window is the bench's: idle is 100 us with the lines disabled, two lines and full load are 750 us of traffic. SRAM figures rest on the SRAM Liberty tables and count each macro clock edge by the state of its enables; they are estimates.

| run | cells | SRAMs | pads | total | share of full load |
|---|---|---|---|---|---|
| idle | 4.269 mW | 0.008 mW | 3.598 mW | 7.875 mW | cells 11.4% |
| two lines (0 and 5) | 12.713 mW | 5.413 mW | 5.932 mW | 24.058 mW | cells 33.9%, SRAMs 25.0% |
| full load | 37.458 mW | 21.616 mW | 12.945 mW | 72.019 mW | - |

The sign-off power and IR checks use the workload run's full-load window and add each SRAM type's counted clock-pin energy (`[power]` in signoff/indri_feq.toml); the timer's own macro figure stays in, which errs high by about 4.7 mW.

## Status

The design is **not signed off**. Release 1.3.1's database was built twice from empty build folders, and both builds gave the same netlist and DEF at every stage (runs/stage-digests.txt, `make digests`). Its whole sign-off from the clean checkout ends `SIGNOFF OPEN indri_feq (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`, with DRC 0 violations (4,198 s) and LVS 26 of 26 (runs/release-1.3.1.rst). Two items stand in signoff/pending: the routing check's top-layer item, a 'tool:' row (the pads' and bond pads' own TopMetal2 pins counted as signals; `make routing-layers` stands in and finds all 61,630 routed nets on Metal5 and below), and `make antenna-strict`, which fails on two gate polygons inside one SRAM. Every other own check on the final netlist passes: scan shift, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios and test-mode outputs.

What stands:

* The specification, interface, integration notes and review table are in doc/, and doc/checks.rst defines the project's own checks. The reference model passes its 29 tests.
* The RTL passes all bench runs, coverage and the mutant check under signoff (26 of 30 mutants caught; runs/mutants-second.rst), the four-state check, the test-mode output check and the functional equivalence proof; CI runs them on every commit (6 min 52 s on a clean clone of 97cc1b3 with an empty HOME, passed).
* The RTL is frozen at commit ead0478; the one change since, the test-mode outputs of commit 5c16d09, has its reason in its commit, and `make func-equivalence` proves the functional mode unchanged.
* The flow runs from synthesis to a filled GDS with a seal ring in 2 h 25 min on 8 threads from an empty build folder, and repeats: two such builds of commit 78be77c gave the same netlist and DEF at every stage.

Open, and weaknesses found and left:

* `make antenna-strict`: two gate polygons inside the SRAM of `u_snr1` read 259.8 (188.1 of it on Metal4, with no diode joined). The antenna stage diodes an SRAM's inputs nearest to the gate along the pin edge (`A_ADDR[6]` and `A_BIST_ADDR[6]` here), and those are not the gate's net. It cleared the other four SRAM polygons (`u_surv`) and a standard cell's; an SRAM's internal gate cannot yet be mapped to its pin. The same happened on another machine's build of aac16af at `u_delay`.
* The routing check's 'tool:' row, as above.
* The place stage keeps `optimize_mirroring` on one thread; it gave the same result in every run made, but the tool does not promise it. The clock tree stage no longer mirrors, since there it did not repeat.
* ECO repair estimates the nets that it makes from placement; global-route estimates stopped on saved guides that do not reach every pin (RSZ-0074).
* The sign-off's macro power counts the timer's own clock-pin share twice (about 4.7 mW, high).
* The recovery branch of the clear repair has run only on placement parasitics.
* Full-load cell power is 37.458 mW, 0.03 mW above release 1.3's.
* Seven mutants survive; none changes the chip's pins in the bench's runs (runs/mutants-second.rst).

The commits after 78be77c change records, documents, signoff/pending and the clock tree trial scripts in tests/clock_tree; the flow, constraints, RTL and sign-off configuration are those of 78be77c. The history of releases 1.0 to 1.3 is in runs/README.rst.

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
| `make` | everything from synthesis to the filled GDS and the hand-off views |
| `make gds` | the flow from synthesis to the filled GDS with its seal ring, each stage redone only when the content of its inputs changes |
| `make views` | timing models for each corner, the abstract, netlist, SDC and SPEF of the final database |
| `make signoff` | the whole `signoff run` and the project's own checks on the final netlist (scan shift, BIST and its stuck bits, gating share, clock tree, utilization, routing layers, power ratios, test-mode outputs); use `make -k signoff` to see both |
| `make function` | signoff's lock, design, bench, coverage and mutant checks, which CI runs |
| `make digests` | the MD5 of each stage's netlist and DEF against the release build's list in runs/stage-digests.txt |

Build results go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its script or inputs changes, and every stage runs on eight threads whatever `NUM_CORES` says. Two builds of release 1.3.1 from empty build folders gave the same netlist and DEF at every stage (runs/release-1.3.1.rst); `make digests` compares another build with them. The layout stages are 1_synth, 2_floorplan (the leaf clock gates' test enable joined to scan enable), 2_pdn, 3_place, 4_cts (the scripted clock trees, their balance and repair), 5_route (global and detailed routing with antenna repair), 5_eco (fixed delays on the link ports and a first ECO round on the route's extraction), 5_extract (fill and extraction), 5_shift (hold, removal and recovery repair under the shift-mode constraints), 6_clear (a second ECO round on the first one's extraction and the repair of asynchronous clears), 6_shift (shift-mode hold repair on 6_clear's extraction), 6_repair (delay cells on shift-mode hold misses, then up to four rounds of clear, design-rule, setup and hold repair on its own extraction, and a last judgement of that extraction), 6_repair_gds (its GDS), 6_final (the strict antenna check of `make antenna-strict` on that GDS, a diode beside each gate pin that it finds over the ratio of 200, the route of those nets and the extraction) and 6_gds (seal ring, metal fill and the final GDS). The ECO stages read each extraction and estimate the nets that their repair makes from placement.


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

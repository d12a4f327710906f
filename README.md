# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Each 128-bit
header carries its destination's node ID and the part of the source buffer that the packet engine sends it, from a
payload table that the host writes. Network acks bump completion counters, which fire the next round, and nacks
resend a header after a programmed delay, or post a NACK_RESERVED host event when the descriptor has been made
reserved. The block is built on the ASAP7 kit at 860 MHz, with fourteen SRAM macros, by the project's own Yosys and
OpenROAD flow.

![Placed block of release 2.0 (run 41): cells coloured by the RTL unit they were synthesized from, clock tree in black](runs/41_placement.png)

The block is signed off at release 2.0, commit 84c5a25. Run 42 (`runs/38_release_2_0.rst`), a clean clone of that
commit by `make signoff SIGNOFF_ARGS=--release` at 8 threads with the locked limits beside it, gave SIGNOFF PASS
with 29 checks passing, lock and record among them, and every one of the project's own checks passed. The figures
below come from run 41, the `--record` run of the same build folder, whose layout stages ran in runs 39 to 41 from
an empty build folder at commits with the same stage inputs as 84c5a25 (runs 39 and 40 were taken on by make after
fixes of the reroute and swap stages). Run 43 (`runs/43_clean_build.rst`), a clean clone of commit 5601bad, whose
stage inputs are those of 84c5a25, built every stage from an empty build folder by
`make signoff SIGNOFF_ARGS=--release` and gave SIGNOFF PASS with 29 checks and every own check passing. Its
databases and views equal those of runs 39 to 41 byte for byte, apart from the dates in the GDS and the SPEF view.
Timing is at SS (0.63 V, 100 C), TT and FF with 5% derates, the 10% memory derate and the clock uncertainties, on
sign-off's extracted parasitics. Figures that include the memories rest on their typical-only view and are
estimates.

The releases are listed below. Releases 1.0 to 1.2 were each built from a clean clone by
`make signoff SIGNOFF_ARGS=--release` in an empty build folder, and release 2.0 by runs 42 and 43 as given above.

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.0 | 0cc4389 | 16 | SIGNOFF FAIL, not signed off | First full pass; clock skew, insertion delay, clock slew and clock layers missed |
| 1.1 | c3a4a4a | 29 | SIGNOFF PASS, signed off | Clock structure with one leaf driver per sink; every target met |
| 1.2 | 37e5260 | 34 | SIGNOFF PASS, signed off | Release 1.1's layout; derated late and early timing models, scan view, itemized parasitics, unit picture |
| 2.0 | 84c5a25 | 42, 43 | SIGNOFF PASS, signed off | A nack of a reserved descriptor posts NACK_RESERVED instead of a header; counter ports at one word a cycle for counters that change bank by bank; fenced descriptors drained at up to two headers a cycle; a new layout by the whole flow |

Release 2.0 was first planned as an ECO on release 1.2's routed layout. Its ECO stages (`make design_2_0` to
`make signoff_2_0`, `eco/nack_reserved.patch`, `signoff/scatter_engine_2_0.toml` and the `flow/lib/eco_*` scripts
with `flow/scatter_engine/eco_change.tcl`) are kept outside the build and CI. They run at commit 8ba7b9d, whose
`rtl/` is release 1.2's, and their runs 35 to 37 are recorded in `runs/35_release_2_0_eco.rst`. Release 1.2 is
rebuilt by `make signoff` at its own commit.

| Target | Specification | Release 2.0, run 41 (commit cb439a5) | Release 1.2, run 34 (commit 37e5260) | Where |
|---|---|---|---|---|
| Core clock, func setup | 1162.8 ps at SS | met, +3.0 ps | met, +1.18 ps | sign-off |
| Host clock and scan shift setup | 2000 ps, 10 ns | met | met | sign-off |
| Hold at SS and FF | 0 ps | met in both modes, +4.1 ps at FF | met in both modes, +4.1 ps at FF | sign-off |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`; met, port skew 40.5 ps | in `constraints/`; met, port skew 38.2 ps | sign-off |
| Core skew | 80 ps | met, 76.2 ps | met, 80.0 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Core insertion delay | 350 ps | met, 347.7 ps | met, 338.0 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Clock slew | 60 ps at TT (sign-off) | met, 34.5 ps | met, 36.0 ps | sign-off |
| Signal slew | 320 ps (Liberty) | met, worst 306.1 ps (FF) | met, worst 317.3 ps | sign-off |
| Clock layers above the leaves | M6 and M7 | met, 0 of 58 nets | met, 0 of 59 nets | `scripts/check_rules.tcl` |
| Reserved M6 and M7 tracks, padding | no block wire, one site | met | met | `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | 3.16% | 3.12% | `scripts/check_cells.tcl` |
| Starting utilization | 52% | 52.0% of the frozen 181.332 x 151.200 um core (56.4% routed) | 52.0% (58.5% routed) | `scripts/check_floorplan.tcl` |
| Die area | at most 28,873.0 um2 | 28,872.6 um2 | 28,872.6 um2 | sign-off (goal) |
| Static IR drop per rail | 3% | 1.81% (11.4 mV), workload activity, memories at their stated power | 1.81% (11.4 mV) | sign-off |
| Cells | about 50,000 | 54,882 synthesized (sign-off's count), 60,241 placed, LANES = 4 | 55,203 synthesized, 59,109 placed | sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules; LVS clean | no marker outside the stock rules; LVS clean | sign-off |
| Scan flush, reset check | 16 chains, no unknown control output | 16 of 16 chains (11,626 flops); pass | 16 of 16 chains; pass | own scripts |
| Header rate | 1.98 headers per cycle | 2.000 | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 14 | 15 | `+test=workload` |
| Counter and ack ports | one word a cycle per port | at most 2 stall cycles in 400 words, counters changing bank by bank | 397 stall cycles in 400 words | `+test=counter_rate` |
| Fenced stride drain | about one header a cycle | 200 headers in 100 cycles at LANES = 4 and 3 | 200 in 996 cycles | `+test=fence_rate`, `scripts/bench_lanes.sh` |
| Mutants | 26 of 30, 14 of 20 | 90% and 85% (six survivors, `runs/38_release_2_0.rst`) | 90% and 85% | sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passing, record written (run 41); SIGNOFF PASS with `--release`, 29 checks passing, lock and record among them (run 42) | SIGNOFF PASS with `--release`, 29 checks | sign-off |
| Timing models against the block | at most 5 ps optimistic (the hand-off's own bound) | within 1.4 ps at every port group and corner, setup and hold (12 of 12 steps) | within 2.0 ps | `scripts/read_views.sh` |

## Status

The RTL changed after release 1.2 for three reasons from the interface specification: NACK_RESERVED (sections 6.4
and 7), the rate of the counter-event and ack ports (section 9) and the drain rate of fenced descriptors (section
8.2). The changes are in `rtl/list_scheduler.sv`, `rtl/counter_bank.sv` and `rtl/header_queue.sv`, with their
findings in design review Table 4 (E-1 to E-11) and their repairs described in `runs/38_release_2_0.rst`.

After the release, the documents were corrected where they stated more than the design does, with no change to the
RTL or the layout. Every list posts a LIST_DONE event and the host event port posts one event per host cycle, so
lists start at most once per host cycle (interface specification, section 9, and specification, section 2.8). A
fenced descriptor that finds all four fence epochs in use waits with its lanes busy, and later descriptors can then
wait for lanes (interface specification, section 8.2, specification, section 2.5, protocol checking, section 5.1,
and integration notes, section 12.1).

Closed: the 128-bit header with its review, reference model, cases and testbench checks of every header bit; the
specification, the interface specification and the integration notes (`doc/`); the two Murphi protocol models
with the reserved resend and the counter bank's schedule by demand; the four unit proofs of surviving mutants; the
testbench (sixteen runs, all passing, among them the counter port rate and the fence rate runs, and the fence
rate runs with LANES = 3 by `scripts/bench_lanes.sh`) with coverage and the mutant check; the synthesis script,
which keeps every register of the RTL; the outline of 181.332 x 151.200 um for 52% starting utilization; the clock
structure, in which every register and memory is reached through exactly one leaf driver; scan chains reordered
along the clock leaves; the whole flow through `make signoff`; the hand-off views, with late and early timing
models that carry the block's derates, a scan view, and every driver without parasitics and every cell without
timing listed by kind; and release 2.0. Run 41 meets every target of the specification with the manufacturability
rules in force, and `signoff/pending` is empty. The view reading on run 41's views passed all twelve steps: each
port group's worst slack through the timing models is within 1.4 ps of the block's own timing at SS, TT and FF,
and the scan view matches the netlist's 16 chains.

Open, and listed in `runs/38_release_2_0.rst` and `runs/43_clean_build.rst`:

- The core skew is met with 3.8 ps (76.2 ps) only after the swap stage slowed 64 leaf drivers of the earliest
  sinks by one flavour, and the insertion delay with 2.3 ps (347.7 ps). The lanes are clocked later than in run 38
  because the global router took four upper clock nets on long routes, one of them round the column of rank RAMs
  at 2.4 times its pin tree's length, which costs the latest subtrees 37.5 ps (`runs/43_clean_build.rst`). A trial
  of the clock pass with guides on each such net's pin tree cut the spread of the leaf buffers' input arrivals from
  45.7 to 12.2 ps and the latest from 249.0 to 200.4 ps. A whole build with it (run 46,
  `runs/46_clock_guides.patch`) gave SIGNOFF PASS with 40.0 ps of skew, 279.6 ps of insertion delay and +0.4 ps
  of setup slack, but failed the rule check on one stray leaf net. It is not in the flow, since release 2.0 stands
  as signed off and its views would change. Why the global router took those routes was not read.
- The signal routes can push a clock net above the leaves below M6. The reroute stage routes such a net again on
  guides lifted to M6 and M7 and reports one that strays again, which the rule check then fails. A form with
  obstructions on M3 to M5 did not converge, and where its violations lay was not read.
- The incremental reroute stopped on DRT-1231 at untouched flops, so the reroute stage routes every signal net
  again (1,302 s). The cause of those stops was not read.
- Carried over from release 1.2: the timing models are read against the block's own timing on the views' OpenRCX
  parasitics, not on sign-off's extraction; about 600 cells of the placement picture may carry a neighbouring unit;
  the legalization after the repair at global routing was not changed.

## Building

The tools the project needs are on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its
Python module, Python 3 with pytest, jq, SymbiYosys for the mutant proofs (`make -C model/proofs`), and rumur for the protocol models. The ASAP7 platform is read
under `$FLOW_HOME/platforms/asap7` (`flow/lib/platform.sh`), and the flow stops when FLOW_HOME is not set.
`build/` is scratch and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the model's tests, the fence rate runs with LANES = 3 (`scripts/bench_lanes.sh`), the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `gpl`, `place` | Flow stages; each saves its database under `build/scatter_engine/STAGE/` and reruns only when the content of its inputs changes |
| `make cts`, `groute`, `route`, `eco`, `reroute`, `swap`, `final`, `views` | Clock tree, global route, detailed route (upper clock nets first, then again within their own pin windows where one strays below M6), the ECO round on the routed block, a second route of every signal net on its guides with slew buffers and with any upper clock net that the signal routes pushed below M6, threshold-voltage swaps (the core clock's earliest leaf drivers first, for skew, then slew, setup and hold), fill and GDS, and the hand-off views (abstract LEF, a late and an early Liberty model per corner from the derated delays, netlist, SPEF, scan view, SDC) |
| `make signoff` | Every stage to the views, then `signoff run` (`SIGNOFF_ARGS=--record` or `--release` as needed) and `scripts/own_checks.sh`; hours |
| `make pictures` | The placed block coloured by the RTL unit of each cell (from synthesis' unit map) with its clock tree, and the routed block |
| `make model` | The Murphi protocol models (outside CI, about three minutes); `make -C model/proofs` the unit proofs of the surviving mutants (about an hour) |
| `make design_2_0` to `make signoff_2_0` | Release 2.0 as an ECO on release 1.2's final database; outside the build and CI, and run at commit 8ba7b9d only |
| `scripts/bench_lanes.sh` | Builds the bench on a copy of the top with another LANES setting and runs one test (the fence rate runs with LANES = 3 by default) |
| `scripts/read_views.sh` | Reads the views as chip integration would (`doc/integration.rst`), and fails where a timing model is more than 5 ps optimistic, on a driver with loads and no parasitics, or on a scan chain that differs from the scan view |
| `scripts/clock_nets.tcl` | Each upper clock net's routed length against its pins' spanning tree, and its wire delay at SS on a given SPEF; marks nets over 1.5 times their tree |
| `scripts/clock_guides_trial.tcl` | The routing stage's clock pass alone on a global route database, with the global router's guides or (`TRIAL_STRAIGHTEN=1`) guides on the pin tree of each detoured net, and the leaf buffers' input arrivals on its own extraction |
| `scripts/report_paths.tcl`, `scripts/path_excerpts.py` | The worst paths of a final database on sign-off's parasitics, and their excerpts by `runs/paths.spec` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scatter_engine.sv` is the top |
| `tb/` | Self-checking testbench and the memory simulation models |
| `model/` | Python reference model, case generator and Murphi protocol models |
| `tests/cases/` | Generated model cases and bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Flow library (`lib/`) and the block's setup, floorplan, clock, clock routing, rule and ECO round files; the `eco_*` scripts belong to the release 2.0 ECO at commit 8ba7b9d |
| `signoff/` | The block's sign-off configuration, the specification's limits and the pending items; `scatter_engine_2_0.toml` is the configuration of the release 2.0 ECO, run at commit 8ba7b9d |
| `eco/` | The release 2.0 change as a patch on release 1.2's files, used by the ECO at commit 8ba7b9d |
| `scripts/` | The project's own checks, the view reading and the clock reports |
| `doc/` | Specification, interface, integration notes, design review and protocol checking |
| `runs/` | Run table, run records, report excerpts and pictures |

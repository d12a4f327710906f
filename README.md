# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Each 128-bit
header carries its destination's node ID and the part of the source buffer that the packet engine sends it, from a
payload table that the host writes. Network acks bump completion counters, which fire the next round, and nacks
resend a header after a programmed delay. The block is built on the ASAP7 kit at 860 MHz, with fourteen SRAM
macros, by the project's own Yosys and OpenROAD flow.

![Placed block of runs 19, 22 and 23: cells coloured by unit, clock tree in black](runs/19_placement.png)

The figures below come from run 23 (`runs/23_clean_checkout.rst`): a clean checkout of commit 894fba0 built by
`make signoff SIGNOFF_ARGS=--record` from an empty build folder at 8 threads. Every report and view of run 23 that
was compared equals run 22's byte by byte (`runs/22_clean_checkout.rst`, the run that first took the reroute stage
to sign-off), and its SPEF files and GDS differ from run 22's only in their dates. The figures cover every stage,
the ECO round, the reroute and swap stages, fill, GDS, the hand-off views, one whole `signoff run` and the
project's own checks. Timing is at SS (0.63 V, 100 C), TT and FF with 5% derates, the 10% memory derate and the
clock uncertainties, on sign-off's extracted parasitics. Figures that include the memories rest on their
typical-only view and are estimates. Release 1.0 (commit 0cc4389, tag release-1.0, run 16) is given for comparison.
Run 23's `make signoff` gives SIGNOFF PASS, but the block is not signed off, because the project's own clock check
still misses the core skew and the insertion delay.

| Target | Specification | Run 23 (commit 894fba0) | Release 1.0 (run 16) | Where |
|---|---|---|---|---|
| Core clock, func setup | 1162.8 ps at SS | met, +0.07 ps | met, +1.3 ps | sign-off |
| Host clock and scan shift setup | 2000 ps, 10 ns | met | met | sign-off |
| Hold at SS and FF | 0 ps | met in both modes, +2.5 ps at FF | met, +2.1 ps at FF | sign-off |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`; met, port skew 49.6 ps against 58.1 ps | met, port skew 50.4 ps | sign-off |
| Core skew | 80 ps | 128.0 ps (best 105.7 ps, run 14) | 145.2 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Core insertion delay | 350 ps | 356.1 ps (the best so far) | 382.4 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Clock slew | 60 ps at TT (sign-off) | met, 49.4 ps | 106.8 ps on 3 of 11,624 clock pins | sign-off |
| Signal slew | 320 ps (Liberty) | met, worst 318.6 ps | 11 pins over at SS, worst 425.2 ps | sign-off |
| Clock layers above the leaves | M6 and M7 | met, 0 of 60 nets off M6 and M7 beyond 1 um of a pin | 9 of 58 nets | `scripts/check_rules.tcl` |
| Reserved M6 and M7 tracks, padding | no block wire, one site | met | met | `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | 2.46% | 2.38% | `scripts/check_cells.tcl` |
| Starting utilization | 52% | 52.0% of the frozen 181.332 x 151.200 um core (58.2% routed) | 52.0% (58.2% routed) | `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 3% | 1.81% (11.4 mV), workload activity, memories at their stated power | 1.81% | sign-off |
| Cells | about 50,000 | 55,203 synthesized (sign-off's count), 58,125 placed, LANES = 4 | 55,203, 58,026 | sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules; LVS clean | the same | sign-off |
| Scan flush, reset check | 16 chains, no unknown control output | 16 of 16 chains; pass | 16 of 16 chains; pass | own scripts |
| Header rate | 1.98 headers per cycle | 2.000 | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 15 | 15 | `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 90% and 85% (six survivors, `runs/10_mutants.rst`) | the same | sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from `make signoff`, 28 checks passing (record not compared, since the run wrote the figures) | SIGNOFF FAIL with `--release`: clocks and electrical fail on their pending items | sign-off |

## Status

The RTL is frozen at commit 2eac5c9, after the review of the 128-bit header (DR-19 to DR-26 in
`doc/design_review.rst`). A later change of the RTL needs a reason from a report, a review or a failing test, and
CI holds the coverage bars and the frozen outline from the freeze on. The findings read on the first routed block
and their fixes are listed in Table 3 of `doc/design_review.rst`.

Closed: the 128-bit header, in which every bit carries a field, with its review, reference model, cases and
testbench checks of every header bit; the specification, the interface specification and the integration notes
(`doc/`); the two Murphi protocol models; the testbench (sixteen runs, all passing) with coverage and the mutant
check; the synthesis script, which keeps every register of the RTL, so that sign-off's rtl check proves the netlist
against the RTL; the outline of 181.332 x 151.200 um for 52% starting utilization, held by the floorplan check in
CI; the clock structure with every clock gate a leaf driver, leaf clusters off the memories and leaf buffers beside
their registers; scan chains reordered along the clock leaves; and the whole flow through `make signoff` from a
clean checkout, ECO round included. The upper clock nets are routed on M6 and M7 only, in a pass of their own, and
the ECO round keeps them there. Run 23's `make signoff` from a clean checkout gives SIGNOFF PASS: setup and hold in
both modes at every corner on sign-off's parasitics, clock and signal slew, IR drop, routing, DRC with no marker
outside the stock rules and a clean LVS. The scan flush (16 of 16 chains), the four-state reset check, the rule
check (clock layers, reserved tracks, padding), the floorplan check and the cell check pass. The hand-off views,
which make builds, were read as chip integration would, and every step passed (`runs/23_clean_checkout.rst`,
section 2, on run 23's views).

Open, each listed with its figure in `signoff/pending`:

- Clock skew and insertion delay (128.0 and 356.1 ps on runs 22 and 23): a gated register was reached one clock
  gate delay after a free one, and the tree had five or six levels. After run 23 the clock structure was changed
  so that every register and memory is reached through exactly one leaf driver placed by the clock script, below
  three tree levels (`runs/24_leaf_drivers.rst`). On the clock stage's placement estimate the spread fell from
  132.1 to 55.4 ps and the insertion delay from 422.1 to 353.8 ps, and global routing ended without overflow at
  -1.7 ps of setup and -2.4 ps of hold before detailed routing. Its routed figures come from the release run of
  this commit.
- Setup at SS is met by 0.07 ps on runs 22 and 23. The ECO round's slew repair, which judges a net by its own
  estimate, put a buffer beside the driver of an 87-load decode net of the header queue and cost that path about
  40 ps; the swap stage won it back (`runs/22_clean_checkout.rst`, section 3). The repair was not changed.
- The legalization after the repair at global routing was not changed. It cost run 15 (and the release) 48 ps of
  setup there, won back in the ECO round.
- The placement picture colours most cells by their neighbours' unit, because flat synthesis leaves only
  registers and some nets with their unit's name.

## Building

The tools the project needs are on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its
Python module, Python 3 with pytest, jq, SymbiYosys for the mutant proofs (`make -C model/proofs`), and rumur for the protocol models. The ASAP7 platform is read
under `$FLOW_HOME/platforms/asap7` (`flow/lib/platform.sh`), and the flow stops when FLOW_HOME is not set.
`build/` is scratch and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `gpl`, `place` | Flow stages; each saves its database under `build/scatter_engine/STAGE/` and reruns only when the content of its inputs changes |
| `make cts`, `groute`, `route`, `eco`, `reroute`, `swap`, `final`, `views` | Clock tree, global route, detailed route (upper clock nets first), the ECO round on the routed block, a second route of the nets at any router violation that the round left, threshold-voltage swaps for what the new wires left, fill and GDS, and the hand-off views (abstract LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | Every stage to the views, then `signoff run` (`SIGNOFF_ARGS=--record` or `--release` as needed) and `scripts/own_checks.sh`; hours |
| `make pictures` | The placed block coloured by unit with its clock tree, and the routed block |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |
| `scripts/read_views.sh` | Reads the views as chip integration would (`doc/integration.rst`) |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scatter_engine.sv` is the top |
| `tb/` | Self-checking testbench and the memory simulation models |
| `model/` | Python reference model, case generator and Murphi protocol models |
| `tests/cases/` | Generated model cases and bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Flow library (`lib/`) and the block's setup, floorplan, clock, clock routing, rule and ECO files |
| `signoff/` | Sign-off configuration, the specification's limits and pending items |
| `scripts/` | The project's own checks and the view reading |
| `doc/` | Specification, interface, integration notes, design review and protocol checking |
| `runs/` | Run table, run records, report excerpts and pictures |

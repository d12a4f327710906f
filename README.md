# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Each 128-bit
header carries its destination's node ID and the part of the source buffer that the packet engine sends it, from a
payload table that the host writes. Network acks bump completion counters, which fire the next round, and nacks
resend a header after a programmed delay. The block is built on the ASAP7 kit at 860 MHz, with fourteen SRAM
macros, by the project's own Yosys and OpenROAD flow.

![Placed block of run 15: cells coloured by unit, clock tree in black](runs/15_placement.png)

The block is not signed off. The figures below come from run 15 (`runs/15_eco_round.rst`): the RTL frozen at
commit 2eac5c9, taken by `make route` and `make signoff SIGNOFF_ARGS=--record` from the floorplan through the
ECO round, the swap stage, fill, GDS, the hand-off views, one whole `signoff run` and the project's own checks.
The figures are those of the second `make signoff`, which reran from the swap stage with the flow of commit
cfa2850. The synthesized netlist was reused from the build folder, where its stage had not changed since run 13,
so this was not a run from a clean checkout. Timing is at SS (0.63 V, 100 C), TT and FF with 5% derates, the 10% memory derate and the clock
uncertainties, on sign-off's extracted parasitics. Figures that include the memories rest on their typical-only
view and are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, func setup | 1162.8 ps at SS | met, +1.3 ps (-21.3 ps on run 14 before its ECO round) | run 15, sign-off |
| Host clock and scan shift setup | 2000 ps, 10 ns | met | run 15, sign-off |
| Hold at SS and FF | 0 ps | met in both modes, +2.1 ps at FF | run 15, sign-off |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`; met, port skew 50.4 ps against 58.1 ps | run 15, sign-off |
| Core skew | 80 ps | 145.2 ps (105.7 ps on run 14) | run 15, `scripts/check_clock.tcl` on sign-off's SPEF |
| Core insertion delay | 350 ps | 382.4 ps (376.6 ps on run 14) | run 15, `scripts/check_clock.tcl` on sign-off's SPEF |
| Clock slew | 60 ps at TT (sign-off) | 106.8 ps on 3 of 11,624 clock pins (139.4 ps on 26 pins on run 14) | run 15, sign-off |
| Signal slew | 320 ps (Liberty) | 11 pins over at SS, worst 425.2 ps (24 pins before the swap stage's slew step) | run 15, sign-off |
| Clock layers above the leaves | M6 and M7 | 9 of 58 nets also off M6 and M7 beyond 1 um of a pin (10 of 58 on run 14) | run 15, `scripts/check_rules.tcl` |
| Reserved M6 and M7 tracks, padding | no block wire, one site | met | run 15, `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | 2.38% | run 15, `scripts/check_cells.tcl` |
| Starting utilization | 52% | 52.0% of the frozen 181.332 x 151.200 um core (58.2% routed) | run 15, `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 3% | 1.81% (11.4 mV), workload activity, memories at their stated power | run 15, sign-off |
| Cells | about 50,000 | 55,203 synthesized (sign-off's count), 58,026 placed, LANES = 4 | run 15, sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules in 61 of 304 windows; LVS clean | run 15, sign-off |
| Header rate | 1.98 headers per cycle | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 15 | `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 90% and 85% (six survivors, `runs/10_mutants.rst`) | run 15, sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | run 15, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack and DRC failed only on their pending rows from run 14, under which nothing failed (now removed; `--only slack,electrical` then passed slack); clocks and electrical are open | run 15 |

## Status

The RTL is frozen at commit 2eac5c9, after the review of the 128-bit header (DR-19 to DR-26 in
`doc/design_review.rst`). A later change of the RTL needs a reason from a report, a review or a failing test, and
CI holds the coverage bars and the frozen outline from the freeze on.

Closed: the 128-bit header, in which every bit carries a field, with its review, reference model, cases and
testbench checks of every header bit; the specification, the interface specification and the integration notes
(`doc/`); the two Murphi protocol models; the testbench (sixteen runs, all passing) with coverage and the mutant
check; the synthesis script, which keeps every register of the RTL, so that sign-off's rtl check proves the netlist
against the RTL; the outline of 181.332 x 151.200 um for 52% starting utilization, held by the floorplan check in
CI; the clock structure with every clock gate a leaf driver; scan chains reordered along the clock leaves; the
upper clock nets routed first on M6 and M7; and the whole flow through `make signoff`, ECO round included. In run
15 the ECO round routed every signal net again and the swap stage mended what the new wires left, so setup and
hold are met in both modes at every corner on sign-off's parasitics. The clock and reset pins are now drawn at the
layers' minimum width, and DRC shows no marker outside the stock rules. In run 15's sign-off run every check
passes apart from the open items below, and the scan flush (16 of 16 chains), the four-state reset check, the
floorplan check and the cell check pass. The hand-off views of run 15 were read as chip integration would, and
every step passed (`runs/32_view_reading.rst`).

Open, each listed with its figure in `signoff/pending`:

- Clock skew and insertion delay (145.2 ps and 382.4 ps): a gated register is reached one clock gate delay after a
  free one, and the tree has five or six levels. This is the third structure (`runs/14_clock_structure.rst`). On run
  15 the latest register (382.4 ps) hangs on a clock gate copy 20.5 um away from it. The earliest (237.3 ps, 33.6 ps
  before run 14's earliest) is the core reset synchronizer's first stage, which hangs on a net one level above
  the leaves; the next (247.2 ps) sit on leaf nets that the split of run 15 did not touch.
- Clock slew at TT: 3 pins over 60 ps, the first below that same gate copy; the other two were not read.
- Signal slew: 11 pins over 320 ps at SS, eight of them enable pins of copies of lane 0's lookup clock gate. Their
  enable net reaches copies across the lane and was lengthened by the ECO round's reroute, after its repair had
  judged the old wires. A faster driver did not bring them under the limit, and a buffer needs another ECO round.
- Clock layers: 9 of 58 upper core_clk nets still carry short wires off M6 and M7 near their pins.
- The legalization after the repair in the global routing stage moves cells up to 11 um, which cost run 15 48 ps
  of setup there, won back only in the ECO round.
- Release 1.0 has not been made, and the block is not signed off.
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
| `make cts`, `groute`, `route`, `eco`, `swap`, `final`, `views` | Clock tree, global route, detailed route (upper clock nets first), the ECO round on the routed block, threshold-voltage swaps for what its new wires left, fill and GDS, and the hand-off views (abstract LEF, Liberty per corner, netlist, SPEF, SDC) |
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

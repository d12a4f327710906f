# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Network acks
bump completion counters, which fire the next round. The block is built on the ASAP7 kit at 860 MHz, with about
50,000 placed instances and fourteen SRAM macros, by the project's own Yosys and OpenROAD flow.

![Final block, run 11](runs/11_layout.png)

The block is not signed off. The figures below come from run 11 (`runs/11_first_full_pass.rst`) and, where marked,
run 12 (`runs/12_eco_round.rst`, the ECO round of commit 62ab3b3 through make, judged by a partial sign-off run on
parasitics, slack, clocks, electrical and routing). Run 11 is the frozen RTL of
commit 5b71fa5 taken by `make views` of commit b8027f3 to the routed database, the final stage and GDS run by hand
on it because the ECO stage failed, one whole `signoff run` with the configuration of commit 62ab3b3, and the
project's own checks. Timing is at SS (0.63 V, 100 C), TT and FF with 5% derates, the 10% memory derate and the
clock uncertainties, on sign-off's extracted parasitics. Figures that include the memories rest on their
typical-only view and are estimates.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, func setup | 1162.8 ps at SS | WNS -1.6 ps (1 endpoint) after the ECO round; -10.2 ps before it, +205.1 ps at TT, +282.1 ps at FF | runs 12 and 11, sign-off |
| Host clock, func setup | 2000 ps | met (inside the func figure) | run 11, sign-off |
| Scan shift setup | 10 ns | WNS +720.6 ps at SS | run 11, sign-off |
| Hold at SS and FF | 0 ps | met in both modes after the ECO round (+5.0 ps); -15.9 ps at SS and -7.5 ps at FF before it | runs 12 and 11, sign-off |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`; port skew 38.2 ps | run 11, sign-off |
| Core skew | 80 ps | 142.1 ps after the ECO round (OpenRCX parasitics); 189.7 ps before it (sign-off's) | runs 12 and 11, `scripts/check_clock.tcl` |
| Core insertion delay | 350 ps | 481.4 ps after the ECO round (OpenRCX); 546.6 ps before it (sign-off's; mean arrival 381.1 ps) | runs 12 and 11, `scripts/check_clock.tcl` |
| Clock layers above the leaves | M6 and M7 | 104 of 263 nets also on M3 to M5 | run 11, `scripts/check_rules.tcl` |
| Reserved M6 and M7 tracks, padding | no block wire, one site | met | run 11, `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | 2.86% | run 11, `scripts/check_cells.tcl` |
| Starting utilization | 52% | 52.5% (61.4% routed, with scan flops, taps and repair buffers) | run 11, `scripts/check_floorplan.tcl` |
| Static IR drop per rail | 3% | 2.04% (12.8 mV), workload activity, memories at their stated power | run 11, sign-off |
| Cells | about 50,000 | 43,607 synthesized, 56,597 placed (10,864 hold buffers among them), LANES = 4 | run 11 |
| DRC, LVS | no class of error beyond a stock block's | 0 markers outside the stock rules; LVS clean | run 11, sign-off |
| Header rate | 1.98 headers per cycle | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 15 | `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the routed block: 24 checks pass; rtl, slack, clocks and electrical fail. After the ECO round slack (1 endpoint), electrical (10 slew pins) and clock slew still fail | runs 11 and 12 |


## Status

The RTL is frozen at commit 5b71fa5. A later change of the RTL needs a reason from a report, a review or a failing
test, and CI holds the coverage bars from the freeze on.

Closed: the specification (`doc/`), the reference model and its cases, the two Murphi protocol models, the RTL at
LANES = 4 with the six cases of the second review of the plan answered (DR-13 to DR-18 in
`doc/design_review.rst`), the self-checking testbench (twelve runs, all passing), coverage and the mutant check,
both constraint sets, and the flow from synthesis to a routed and streamed block with no router violation: the
designed clock trunk from the south-west port, one buffer per memory, hold repair in both modes, global routing
without overflow, detailed routing, fill and GDS. One whole `signoff run` has judged that block (run 11), and
DRC, LVS, IR drop, power, equivalence, gate-level simulation, crossings and structure pass. The scan flush passes
on the final netlist (16 of 16 chains, 8,730 flops) and the four-state reset check on the RTL.

Open, each listed with its figure in `signoff/pending`:

- Slack, clock slew and slew: the ECO round (run 12, through make, with a partial sign-off run) leaves setup 1.6 ps
  short on one endpoint and 10 pins over the slew limit, and 207 clock pins still see up to 174.4 ps of slew at TT
  against 60 ps. Upsizing the clock gates did not change that, so the leaf nets are examined next. No whole sign-off
  run has judged the ECO database yet; run 11's whole run judged the routed database, whose final stage was run by
  hand (`runs/11_first_full_pass.rst`, `runs/12_eco_round.rst`).
- Clock skew and insertion delay (142.1 ps and 481.4 ps at SS after the ECO round): the latest registers sit behind the lanes' ICGx1
  job clock gates, whose outputs run on M6 and M7. Two tree structures have been tried (`runs/09_clock_trunk.rst`).
- Clock layers: 104 of 263 core_clk nets above the leaves carry wires on M3 to M5. The global router keeps them on
  M6 and M7, and the detailed router leaves those layers inside the guides' columns.
- The sign-off check rtl finds 1,618 registers whose next states differ from the RTL, while gate-level simulation
  passes on both netlists and equivalence proves the final netlist equal to the synthesized one.
- The hand-off views (abstract LEF, Liberty at SS, TT and FF each in a session of its own, netlist, SPEF, SDC) were
  written by make from the ECO database of run 12, which has not passed sign-off; they have not been read by a
  top level.
- Six mutants survive with recorded reasons (`runs/10_mutants.rst`), and the resend unit's due-time wrap (65,536
  cycles) is the only uncovered code.
- Header bits 127 to 62 are zero by format, so the upper register file of each queue bank stores only zeros; the
  flow keeps it with a keep attribute.

## Building

The tools the project needs are on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, jq, and rumur for the protocol models. The ASAP7 platform is read where it is installed
($FLOW_HOME/platforms/asap7). `build/` is scratch and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `gpl`, `place` | Flow stages; each saves its database under `build/scatter_engine/STAGE/` and reruns only when the content of its inputs changes |
| `make cts`, `groute`, `route`, `eco`, `final`, `views` | Clock tree, global route, detailed route, the ECO round on the routed block, fill and GDS, and the hand-off views (abstract LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | Every stage to the views, then `signoff run` and `scripts/own_checks.sh`; hours |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scatter_engine.sv` is the top |
| `tb/` | Self-checking testbench and the memory simulation models |
| `model/` | Python reference model, case generator and Murphi protocol models |
| `tests/cases/` | Generated model cases and bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Flow library (`lib/`) and the block's setup, floorplan, clock, rule and ECO files |
| `signoff/` | Sign-off configuration, the specification's limits and pending items |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and protocol checking |
| `runs/` | Run table, run records, report excerpts and pictures |

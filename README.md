# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Network acks
bump completion counters, which fire the next round. The block is built on the ASAP7 kit at 860 MHz, with about
50,000 placed instances and fourteen SRAM macros, by the project's own Yosys and OpenROAD flow.

![Placed block, run 08](runs/08_layout.png)

The figures below come from commit 31630b5: the testbench through `signoff run --only lock,design,bench,mutants`
and the flow's run 08 through placement with stitched chains (`runs/08_stitched_placement.rst`). Timing is at SS (0.63 V, 100 C) with 5% derates,
the 10% memory derate and the clock uncertainties, on ideal clocks. Figures that include the memories rest on their
typical-only view and are estimates. No clock tree or routing has been built on the block yet, so nothing here is
signed off.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, func setup | 1162.8 ps | WNS +25.3 ps on placement parasitics, +0.6 ps on global-route parasitics | run 08 |
| Host clock, func setup | 2000 ps | met (inside the func figure) | run 08 |
| Scan shift setup | 10 ns | WNS +804.9 ps | run 08 |
| Hold at SS and FF | 0 ps | -11.1 ps on ideal clocks, not repaired | run 08 |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`, met inside the func figure | run 08 |
| Core skew, insertion delay | 80 ps, 350 ps | not measured: no clock tree | |
| SLVT share | at most 25% of cells | 0.3% | run 08 |
| Starting utilization | 52% | 52.1% (55.6% placed, with scan flops, taps and repair buffers) | run 08 |
| Static IR drop per rail | 3% | 2.05% VDD, 1.35% VSS (default activity, estimate) | run 08 |
| Cells | about 50,000 | 42,969 synthesized, 46,788 placed, LANES = 4 | runs 07, 08 |
| Header rate | 1.98 headers per cycle | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 15 | `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `runs/10_mutants.rst` |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | testbench |
| Sign-off | SIGNOFF PASS | not run whole; lock, design, bench and mutants pass | |


## Status

Closed: the specification (`doc/`), the reference model and its cases, the two Murphi protocol models, the full
RTL at LANES = 4, the self-checking testbench (twelve runs, all passing), the mutant check, both constraint sets,
and the flow from synthesis through placement on the designed floorplan, which meets the placed timing target
(within 5% of the period) in both modes. CI runs the function sign-off with mutants, the model's tests, the flow
through global placement with its stage checks, `signoff --early` on that database and the floorplan check.

Open, in the order they will be worked:

- Clock tree: the designed trunk from the south-west port on M6 and M7, hold repair in both modes, and the
  memories' clock pins on the register tree. A trial with the stock tree (`runs/06_later_stage_trial.rst`) read
  -2.9 ps setup and -56.8 ps hold, and the global router then had not finished after 50 minutes, because the stock
  tree puts many short clock nets on the layers that have lost a quarter of their tracks.
- Routing, GDS, the hand-off views (abstract LEF, Liberty per corner, netlist, SPEF, SDC) and a whole `signoff run`
  with its pending list. `make signoff` does not exist yet.
- The 16 chains are stitched in global placement and flushed by `scripts/scan_flush.sh` on a stitched trial
  netlist; shift-mode hold after the tree is expected to need hundreds to thousands of hold buffers
  (`runs/20_scan_chains.rst`).
- The project's own checks of the routed block (manufacturability rules, skew and insertion delay, SLVT share) are
  written and seen to fail on their bad inputs, but have run only on a scratch tree and a partial scratch route
  of an older netlist, where core_clk read 123.7 ps of skew and 381.4 ps of insertion delay and 127 upper clock
  nets used M3 to M5: the clock layer range is not yet kept by the router. `scripts/check_cells.tcl` misses its floorplan-stage utilization
  (56.9%, counting the scan ties) where `scripts/check_floorplan.tcl` passes the starting utilization (52.1%); the
  two definitions are to be reconciled (`runs/30_layout_checks.rst`).
- RTL: tx0_ready and tx1_ready are not registered at the pin as the specification says every port is; the header
  queue's class decode is the worst path on global-route parasitics; header bits 127 to 62 are zero by format, so
  the upper register file of each queue bank stores only zeros; with the fourth lane serving resends, LANES = 3
  saves no area, so LANES stays at 4.
- Seven mutants survive with recorded reasons (`runs/10_mutants.rst`), and the resend unit's due-time wrap
  (65,536 cycles) is the only uncovered code.


## Building

The tools the project needs are on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest, jq, and rumur for the protocol models. The ASAP7 platform is read where it is installed
($FLOW_HOME/platforms/asap7). `build/` is scratch and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants, the model's tests, the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `gpl`, `place` | Flow stages; each saves its database under `build/scatter_engine/STAGE/` and reruns only when the content of its inputs changes |
| `make cts`, `route`, `final`, `views` | Later stages and the hand-off views (trial scripts, not yet run through) |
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

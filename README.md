# scatter_engine

The triggered-operation scatter engine of a 400 Gb/s HPC fabric NIC. It runs the rounds of MPI collectives
without the host: host commands load lists of scatter descriptors and arm them on event counters, a counter that
reaches its threshold fires its list, four expansion lanes turn each descriptor into per-destination headers
(explicit list, stride or k-way dissemination), and two transmit ports send two headers a cycle. Each 128-bit
header carries its destination's node ID and the part of the source buffer that the packet engine sends it, from a
payload table that the host writes. Network acks bump completion counters, which fire the next round, and nacks
resend a header after a programmed delay. The block is built on the ASAP7 kit at 860 MHz, with fourteen SRAM
macros, by the project's own Yosys and OpenROAD flow.

![Placed block of release 1.2 (run 34): cells coloured by the RTL unit they were synthesized from, clock tree in black](runs/34_placement.png)

The block is signed off. Release 1.2 is commit 37e5260. Run 34 (`runs/34_release_1_2.rst`), a clean clone of that
commit built by `make signoff SIGNOFF_ARGS=--release` from an empty build folder at 8 threads with the locked
limits beside it, gave SIGNOFF PASS with 29 checks passing, and every one of the project's own checks passed.
`scripts/read_views.sh` then passed every step on its views. The figures below come from that run. They cover
every stage, the ECO round, the reroute and swap stages, fill, GDS, the hand-off views and the sign-off run.
Timing is at SS (0.63 V, 100 C), TT and FF with 5% derates, the 10% memory derate and the clock uncertainties, on
sign-off's extracted parasitics. Figures that include the memories rest on their typical-only view and are
estimates. Release 1.2 keeps release 1.1's layout and changes the hand-off views and notes, so run 29 (release
1.1) gave the same sign-off figures. Run 23 (commit 894fba0), the last build of the earlier clock structure, is given
for comparison.

The releases are listed below. Each was built from a clean clone by `make signoff SIGNOFF_ARGS=--release`.

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.0 | 0cc4389 | 16 | SIGNOFF FAIL, not signed off | First full pass; clock skew, insertion delay, clock slew and clock layers missed |
| 1.1 | c3a4a4a | 29 | SIGNOFF PASS, signed off | Clock structure with one leaf driver per sink; every target met |
| 1.2 | 37e5260 | 34 | SIGNOFF PASS, signed off | Release 1.1's layout; derated late and early timing models, scan view, itemized parasitics, unit picture |
| 2.0 | not made | 35, 36 | not signed off | ECO on release 1.2's layout: a nack of a reserved descriptor posts NACK_RESERVED instead of a header; in progress |

Release 1.2 stays buildable and is signed off by `make signoff`, which its files and stages still build unchanged
(run 35 rebuilt it from an empty build folder, equal to run 34 byte for byte). Release 2.0 is built by
`make signoff_2_0` from release 1.2's final database.

| Target | Specification | Release 1.2, run 34 (commit 37e5260) | Run 23 (commit 894fba0) | Where |
|---|---|---|---|---|
| Core clock, func setup | 1162.8 ps at SS | met, +1.18 ps | met, +0.07 ps | sign-off |
| Host clock and scan shift setup | 2000 ps, 10 ns | met | met | sign-off |
| Hold at SS and FF | 0 ps | met in both modes, +4.1 ps at FF | met, +2.5 ps at FF | sign-off |
| Port budgets | host 800 ps, events and acks 580 ps, transmit 465 ps | in `constraints/`; met, port skew 38.2 ps | met, port skew 49.6 ps | sign-off |
| Core skew | 80 ps | met, 80.0 ps | 128.0 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Core insertion delay | 350 ps | met, 338.0 ps | 356.1 ps | `scripts/check_clock.tcl` on sign-off's SPEF |
| Clock slew | 60 ps at TT (sign-off) | met, 36.0 ps | 49.4 ps | sign-off |
| Signal slew | 320 ps (Liberty) | met, worst 317.3 ps | met, worst 318.6 ps | sign-off |
| Clock layers above the leaves | M6 and M7 | met, 0 of 59 nets | met, 0 of 60 nets | `scripts/check_rules.tcl` |
| Reserved M6 and M7 tracks, padding | no block wire, one site | met | met | `scripts/check_rules.tcl` |
| SLVT share | at most 25% of cells | 3.12% | 2.46% | `scripts/check_cells.tcl` |
| Starting utilization | 52% | 52.0% of the frozen 181.332 x 151.200 um core (58.5% routed) | 52.0% (58.2% routed) | `scripts/check_floorplan.tcl` |
| Die area | at most 28,873.0 um2 | 28,872.6 um2 | 28,872.6 um2 | sign-off (goal) |
| Static IR drop per rail | 3% | 1.81% (11.4 mV), workload activity, memories at their stated power | 1.81% | sign-off |
| Cells | about 50,000 | 55,203 synthesized (sign-off's count), 59,109 placed, LANES = 4 | 55,203, 58,125 | sign-off |
| DRC, LVS | no class of error beyond a stock block's | no marker outside the stock rules; LVS clean | the same | sign-off |
| Scan flush, reset check | 16 chains, no unknown control output | 16 of 16 chains; pass | 16 of 16 chains; pass | own scripts |
| Header rate | 1.98 headers per cycle | 2.000 | 2.000 | `+test=workload` |
| First-header latency | 20 cycles | 15 | 15 | `+test=workload` |
| Mutants | 26 of 30, 14 of 20 | 90% and 85% (six survivors, `runs/10_mutants.rst`) | the same | sign-off |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | the same | sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks passing, lock and record among them | SIGNOFF PASS, 28 checks passing | sign-off |
| Timing models against the block | at most 5 ps optimistic (the hand-off's own bound) | within 2.0 ps at every port group and corner, setup and hold | not judged | `scripts/read_views.sh` |

## Status

The RTL is frozen at commit 2eac5c9, after the review of the 128-bit header (DR-19 to DR-26 in
`doc/design_review.rst`). A later change of the RTL needs a reason from a report, a review or a failing test, and
CI holds the coverage bars and the frozen outline from the freeze on. The findings read on the routed block and on
the hand-off of release 1.1, and their fixes, are listed in Table 3 of `doc/design_review.rst`.

Closed: the 128-bit header, in which every bit carries a field, with its review, reference model, cases and
testbench checks of every header bit; the specification, the interface specification and the integration notes
(`doc/`); the two Murphi protocol models; the testbench (sixteen runs, all passing) with coverage and the mutant
check; the synthesis script, which keeps every register of the RTL, so that sign-off's rtl check proves the netlist
against the RTL; the outline of 181.332 x 151.200 um for 52% starting utilization, held by the floorplan check in
CI; the clock structure, in which every register and memory is reached through exactly one leaf driver placed by
the clock script below three tree levels, with leaf clusters off the memories; scan chains reordered along the
clock leaves; the whole flow through `make signoff` from a clean checkout, ECO round included; the hand-off views,
with late and early timing models that carry the block's derates, a scan view, and every driver without parasitics
and every cell without timing listed by kind (`doc/integration.rst`); and release 1.2. Run 34 meets every target
of the specification with the manufacturability rules in force: the core skew (80.0 ps)
and insertion delay (338.0 ps) at SS on sign-off's parasitics, setup and hold in both modes at every corner,
clock and signal slew, the clock layers, reserved tracks and padding, IR drop, routing, DRC with no marker outside
the stock rules and a clean LVS. The scan flush (16 of 16 chains), the four-state reset check, the rule check,
the floorplan check and the cell check pass, and `signoff/pending` is empty. The view reading passes every step:
each port group's worst slack through the timing models is within 2.0 ps of the block's own timing at SS, TT and
FF, the scan view matches the netlist's 16 chains, and it fails as it should on models written without the
derates, on a scan view with two flops swapped and on a SPEF with one loaded net removed (`runs/34_release_1_2.rst`).

## Release 2.0, in progress

Release 2.0 changes the function by an ECO on release 1.2's routed layout, with its placement, pins and outline
kept. A nack whose descriptor, read for the resend, is reserved sends no header, and the block posts a
NACK_RESERVED host event with the descriptor address and rank (interface specification, sections 6.4 and 7). The
event uses type 0 and bits that every stage of the event path already registers, so no register, clock gate or
scan flop is added (specification, section 2.3). The released `rtl/`, `tb/`, `model/` and `tests/cases/` stay as
they are. The change is `eco/nack_reserved.patch`, which make applies to a copy under
`build/scatter_engine_2_0/design/`, and `signoff/scatter_engine_2_0.toml` is its sign-off configuration, with the
same locked limits and a frozen table against release 1.2's final database.

Closed for release 2.0: the review of the change (design review Table 4, E-1 to E-11); the specification and the
interface specification; the message model with the reserved resend, a one-entry event queue and a holding host
(`make model_2_0`: every run within 146 s, every counterexample found, `doc/protocol_checking.rst`); the RTL patch,
whose synthesis keeps release 1.2's 11,624 registers (54,874 cells synthesized against 55,203, ABC's own spread);
the bench, reference model and cases from the specification, in which every run passes on the patched design with
99.8% of lines and branches covered and the mutant bars held by the same six survivors as release 1.2, and which
the release 1.2 scheduler fails; the four-state reset check on the patched RTL. CI runs the patched bench and
model tests beside the released ones.

Open for release 2.0 (`runs/35_release_2_0_eco.rst`): the ECO stages derive the change and prove every changed
point (237 points, 362 cells added from the patched synthesis, 256 dead cells removed). A first, unproved form of
the change (354 cells added, 234 removed) was applied with every start cell in place and routed, but the
incremental route left 1,360 router violations after two stops on DRT-1231 at untouched flops, and setup was
-1,474 ps at SS before repair and -337.9 ps after it, in the lanes' job and clock gate enable logic, whose new
cells come unsized from synthesis onto nets that release 1.2 had buffered. The proved change stopped in the route
step with 1,310 violations (run 37). The final, views and sign-off stages of release 2.0 have not run from make,
and release 2.0 is not signed off. A test change of one gate passed every ECO stage with +0.9 ps of setup.

Open for release 1.2:

- The skew meets 80 ps with no margin at the clock check's resolution of 0.1 ps. Its spread comes from the tree
  above the cluster buffers, where one third-level buffer is reached 31 ps after the median
  (`runs/25_clean_checkout.rst`, section 3). A change of the tree, or of the cells beside it, can put it over.
- The reroute stage routes every signal net that joins the scan flop's 1.02 um SE bar on M2 again (536 nets on
  runs 29 and 34, nearly the whole scan enable tree), because the incremental router stopped with DRT-1231 on such a pin
  (`runs/28_release_1_1.rst`). It takes 15 minutes, and the second clock pass 7 to 26 minutes for one net.
- The legalization after the repair at global routing was not changed, and the ECO round's slew step beside the
  87-load decode driver of the header queue (run 22) was not read again after run 25.
- The timing models are read against the block's own timing on the views' OpenRCX parasitics, not on sign-off's
  extraction. Their residue of up to 2.0 ps was not traced path by path.
- In the placement picture about 20,700 of the synthesized cells take their unit from the logic cone between kept
  nets, a rule that gave the right unit for 97% of the cells on which it could be checked, so about 600 may carry a
  neighbouring unit. Where ABC merged crossbar selects into a lane's register enables, those cells count as the
  lane's, so the crossbar's 1,526 cells are a lower bound.
- The path excerpts' session gives 5.3 ps more setup slack than sign-off on one shift-mode path at FF
  (`core_rst_n` into its synchronizer), because sign-off reads its own copy of the clock gate's Liberty
  (`runs/34_paths.txt`).

## Building

The tools the project needs are on the build machine: `signoff` (the project's sign-off command; only its
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout with its
Python module, Python 3 with pytest, jq, SymbiYosys for the mutant proofs (`make -C model/proofs`), and rumur for the protocol models. The ASAP7 platform is read
under `$FLOW_HOME/platforms/asap7` (`flow/lib/platform.sh`), and the flow stops when FLOW_HOME is not set.
`build/` is scratch and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, the model's tests, the same sign-off of lock, design and bench and the model's tests on release 2.0's patched copy, the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `gpl`, `place` | Flow stages; each saves its database under `build/scatter_engine/STAGE/` and reruns only when the content of its inputs changes |
| `make cts`, `groute`, `route`, `eco`, `reroute`, `swap`, `final`, `views` | Clock tree, global route, detailed route (upper clock nets first, then again within their own pin windows where one strays below M6), the ECO round on the routed block, a second route of the nets at any router violation or slew miss that the round left and of the nets that join the scan flop's SE bar on M2, threshold-voltage swaps for what the new wires left, fill and GDS, and the hand-off views (abstract LEF, a late and an early Liberty model per corner from the derated delays, netlist, SPEF, scan view, SDC) |
| `make signoff` | Every stage to the views, then `signoff run` (`SIGNOFF_ARGS=--record` or `--release` as needed) and `scripts/own_checks.sh`; hours |
| `make pictures` | The placed block coloured by the RTL unit of each cell (from synthesis' unit map) with its clock tree, and the routed block |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |
| `make design_2_0`, `synth_2_0`, `model_2_0` | Release 2.0's patched copy of the design files, its synthesis and its message model |
| `make change_2_0`, `apply_2_0`, `route_2_0`, `repair_2_0`, `final_2_0`, `views_2_0` | Release 2.0's ECO stages on release 1.2's final database, under `build/scatter_engine_2_0/` |
| `make signoff_2_0` | Release 2.0's sign-off (`signoff/scatter_engine_2_0.toml`), the own checks on its database and the view reading |
| `scripts/read_views.sh` | Reads the views as chip integration would (`doc/integration.rst`), and fails where a timing model is more than 5 ps optimistic, on a driver with loads and no parasitics, or on a scan chain that differs from the scan view |
| `scripts/report_paths.tcl`, `scripts/path_excerpts.py` | The worst paths of a final database on sign-off's parasitics, and their excerpts by `runs/paths.spec` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scatter_engine.sv` is the top |
| `tb/` | Self-checking testbench and the memory simulation models |
| `model/` | Python reference model, case generator and Murphi protocol models |
| `tests/cases/` | Generated model cases and bad inputs of the project's own checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Flow library (`lib/`) and the block's setup, floorplan, clock, clock routing, rule and ECO files |
| `signoff/` | Sign-off configurations of release 1.2 and release 2.0, the specification's limits and pending items |
| `eco/` | Release 2.0's change to the design, bench and models, as a patch |
| `scripts/` | The project's own checks and the view reading |
| `doc/` | Specification, interface, integration notes, design review and protocol checking |
| `runs/` | Run table, run records, report excerpts and pictures |

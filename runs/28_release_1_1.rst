28 Release 1.1
==============

1. Runs
-------

Run 28 is a clean clone of commit f1e4d58, the leaf-driver clock of run 25 with the slew split and the second
clock pass of commit d1bdcdc, built by ``make signoff SIGNOFF_ARGS=--release`` at 8 threads in an empty build
folder with the locked limits beside the clone. A first attempt of the same build in an earlier session was
stopped with its machine after the routing stage, so run 28 was started again from an empty folder. Its stages
through global routing equal that attempt's report by report (setup -1.7 ps, TNS -2.6 ps, hold -2.4 ps at global
routing), and its routing stage again left 0 violations, with the second clock pass routing one net,
clknet_4_15_0_clock_trunk_net_1, inside its own pin windows.

The reroute stage of run 28 stopped with a router error::

    reroute: 4 slew buffers, 8 nets on them
    reroute: 4 nets routed again
    [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.destination_offset\[15\]$_DFF_P_/SE does not have access point
    reroute/reroute: failed after 311 s, log build/scatter_engine/reroute/reroute.log

The flop lies at (91.5, 9.5) um, 24 um from the nearest slew buffer, and no cell beside it had moved. Its SE pin
has an M2 bar of 1.02 um as well as its M1 shapes, and the only access point that the router keeps for it lies on
M1 at the east end of the bar. The wire of its net, net18275 of the scan enable tree, met the bar on M2 at the
west end, 1 um away. The ECO round, which routes every signal net from nothing, had joined the pin there. The
reroute stage keeps every wire that it does not need to change, and the router's incremental windows take a
pin from the wires that touch it. A window that held the west end but not the access point found no access
point for the pin, and the router stopped. Of the cells in use, only the scan flop has a pin shape above M1
longer than 0.5 um, and 537 signal nets, nearly all of the scan enable tree, met such a bar on the ECO database.

Commit c3a4a4a removes the wires of every signal net that joins a long pin shape above M1 of one of its own
pins, in the reroute stage, so that the router takes those pins from their access points. Clock nets keep their
wires. Run on run 28's ECO database outside make, the stage routed 540 nets again with 0 violations in 770 s::

    reroute: 536 signal nets joined a long pin shape above M1, routed again
    [INFO DRT-0199]   Number of violations = 0.

The clone was then moved to commit c3a4a4a, and make went on from the reroute stage, which is the only stage
whose inputs the commit changes. Run 28 from there on stands for commit c3a4a4a, but it is not a clean build of
that commit.

Run 29 is the release run: a clean clone of commit c3a4a4a built by ``make signoff SIGNOFF_ARGS=--release`` at
8 threads in an empty build folder with the locked limits beside it. It ran beside the last stages of run 28,
which were started at a lower priority. It gave the same verdict as run 28::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    0 of 6 own checks failed

Every figure of its sign-off report equals run 28's apart from the RTL simulation's run time (1.66 s against
1.647 s), and so do its ECO round's reports, its clock check lines and its view reading (nine steps passed, the
same arrivals). The figures of this record therefore stand for both runs. Run 29 took 2 hours 26 minutes to the
end of its own checks, with its routing stage at 1,700 s, the ECO round at 2,140 s and the reroute stage at
985 s.

2. Stage times
--------------

The stage times of run 28 are listed below. The machine was faster than that of run 25, so the times are not
comparable with earlier records.

.. table:: Table 1. Stage times of run 28

   ==========================  ========
   Step                        Time (s)
   ==========================  ========
   synth                       97
   floorplan                   68
   gpl (with shift check)      361
   place (with shift timing)   341
   cts (with shift timing)     258
   groute                      563
   route, clock pass           370
   route, second clock pass    443
   route, other nets           1,529
   eco (with extractions)      2,340
   reroute (with extraction)   901
   swap                        261
   final and gds               22
   views                       186
   sign-off (last check)       698
   ==========================  ========

CI of commit f1e4d58 (``.ci/run`` with an empty HOME, on a clone) passed its five steps in 684 s on this
machine. An earlier session had measured 1,271 s for the same commit on another machine, beside a build.

3. Sign-off
-----------

Sign-off of run 28 passed with the lock and the record judged::

    PASS  electrical   13 of 13 items passed, 191 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup slack is +1.18 ps at SS in the functional mode, and the worst hold slack +4.1 ps at FF. No pin
is over the slew limit (worst 317.3 ps at SS), and no router violation was left by the ECO round or the reroute
stage. The swap stage had one slew pin and six setup endpoints to mend::

    swap: slew round 1, 1 pins over the limit, 1 drivers swapped
    swap: func max round 1, 6 failing endpoints, 9 cells swapped
    swap: func max round 2, 0 failing endpoints, 0 cells swapped

The project's own checks all passed::

    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    PASS  clock
    PASS  cells
    PASS  floorplan
    0 of 6 own checks failed

The rule check read ``PASS clock layers above the leaf level 59 nets, 3150.0 um on M6 and M7`` on the finished
block, so the second clock pass holds through the ECO round.

4. Clock
--------

The clock check read the final database with sign-off's SS parasitics::

    NOTE  core_clk sinks                       10315 register, 18 macro; arrivals 258.0 to 338.0 ps, mean 290.8 ps
    PASS  core_clk skew                        80.0 ps (at most 80)
    PASS  core_clk insertion delay             338.0 ps (at most 350)

The skew meets the limit with no margin at the check's resolution of 0.1 ps, 0.1 ps less than run 25. The
earliest sinks are lane registers on gate leaves (258.0 ps), nine cells from the port like every listed sink,
and the latest are lane 1's destination offset registers (338.0 ps). The host clock's skew is 52.8 ps and its
insertion delay 144.8 ps, for which the specification sets no limit.

5. Views
--------

``scripts/read_views.sh`` read run 28's views, and all nine steps passed::

    PASS  LEF read with the technology LEF
    PASS  GDS read in KLayout
    PASS  Liberty SS under a one-instance top
    PASS  Netlist and SPEF SS with the functional constraints
    PASS  Comparison of the model with the block

(the other corners' lines also PASS). At SS the constraints' mean clock arrival is 269.8 ps for core_clk and
120.7 ps for host_clk, and the Liberty view's clock-tree paths span 224.8 to 311.4 ps for core_clk and 63.2 to
117.9 ps for host_clk. The integration notes give these figures.

The placed block with its clock tree is ``runs/28_placement.png`` and the routed block ``runs/28_routing.png``,
both drawn by ``make pictures`` from run 28's build.

6. Against runs 23 and 25
-------------------------

The figures are compared below at SS on sign-off's parasitics unless marked.

.. table:: Table 2. Figures of runs 23, 25 and 28

   =======================================  ==============  ==============  ==============
   Figure                                   Run 23          Run 25          Run 28
   =======================================  ==============  ==============  ==============
   Core skew (clock check)                  128.0 ps        79.9 ps         80.0 ps
   Core insertion delay (clock check)       356.1 ps        338.0 ps        338.0 ps
   Mean core arrival                        --              290.9 ps        290.8 ps
   Setup slack, func                        +0.07 ps        +0.44 ps        +1.18 ps
   Hold slack (FF)                          +2.5 ps         +4.1 ps         +4.1 ps
   Port skew (sign-off)                     49.6 ps         38.7 ps         38.2 ps
   Clock slew at TT                         49.4 ps         36.2 ps         36.0 ps
   Worst signal slew                        318.6 ps        335.6 ps (FF)   317.3 ps
   Placed cells                             58,125          59,105          59,109
   Standard cell area                       8,980.0 um2     9,069.5 um2     9,070.0 um2
   Routed wire                              443,160 um      454,404 um      454,220 um
   Power (workload)                         75.56 mW        74.51 mW        74.51 mW
   IR drop                                  1.81%           1.81%           1.81%
   SLVT share                               2.46%           3.12%           3.12%
   Upper clock nets off M6 and M7           0 of 60         1 of 59         0 of 59
   Router violations after the ECO round    1               0               0
   Sign-off                                 PASS            FAIL            PASS
   =======================================  ==============  ==============  ==============

Against run 23, the clock structure of run 24 wins 48.0 ps of skew and 18.1 ps of insertion delay, and the
fixes of commits d1bdcdc and c3a4a4a mend the slew and clock-layer misses of run 25 at the cost of four
cells and no setup.

7. Not done
-----------

- The skew meets 80 ps with no margin left at 0.1 ps. Any change of the tree or of the cells beside it can put
  it over the limit.
- The reroute stage now routes the whole scan enable tree again, 15 minutes at 8 threads. Whether the ECO
  round could avoid joining the SE bar away from its access point was not tried.
- Only pin shapes longer than 0.5 um are looked at. A shorter pin shape above M1 joined away from its access
  point could stop the router in the same way, and none did in this run.
- Clock power was not measured in this run.
- Run 28 went on from the reroute stage after a change of commit, so it is not a clean build of commit
  c3a4a4a. Run 29 is, and it gave the same figures.
- The pictures were drawn from run 28's build only.

23 Clean checkout of the reroute stage
======================================

1. Run
------

Run 23 is commit 894fba0, cloned into an empty folder beside the project and
built with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads. It is the
first clean checkout that holds the reroute stage of commit b87b6c8, which
run 22 had built only in the build folder of an earlier commit.

Every report that was compared equals run 22's byte by byte: the
synthesized netlist, placement timing, every report of the clock stage, of
global routing, of the ECO round, of the reroute stage and of the swap
stage, the routing stage's violation and antenna reports and its log
(times apart), the final DEF and netlist, and the abstract, netlists, SDC
and three Liberty views of the hand-off. The SPEF files and the GDS differ
only in the date that they carry. The databases themselves were not
compared. The reroute stage again
routed the 45 nets at the ECO round's one M2 spacing violation::

    reroute: 1 router violations in build/scatter_engine/eco/drc_eco.rpt
    reroute: 45 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The stage times of run 23 are listed below.

.. table:: Stage times of run 23

   ==========================  ========
   Step                        Time (s)
   ==========================  ========
   synth                       138
   floorplan                   89
   gpl (with shift check)      678
   place (with shift timing)   640
   cts (with shift timing)     474
   groute                      859
   route, clock pass           1,028
   route, other nets           4,200
   eco (with extractions)      4,491
   reroute (with extraction)   1,603
   swap                        571
   final and gds               32
   views                       326
   sign-off                    1,105
   ==========================  ========

Global routing and both routing passes took 13 to 33% longer than in run
22, with no other run on the machine; the cause was not read. The probes
of section 3 ran beside the placement and clock stages and the sign-off
run.

2. Sign-off
-----------

The sign-off command passed every check, with the same figures as run 22,
and wrote the same ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  routing      6 of 6 items passed, 1063 s
    PASS  drc          3 of 3 items passed, 1074 s
    SIGNOFF PASS scatter_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks gave::

    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    FAIL  clock (exit 1, log build/own_checks/clock.log)
    MISS  core_clk skew                        128.0 ps (at most 80)
    MISS  core_clk insertion delay             356.1 ps (at most 350)
    PASS  cells
    PASS  floorplan

The figures of run 23 are listed below. Each equals run 22's final figure.

.. table:: Figures of run 23

   =======================================  ==============
   Figure (sign-off unless marked)          Run 23
   =======================================  ==============
   Setup at SS                              +0.07 ps
   Hold at FF                               +2.5 ps
   Port skew, core_clk (at most 58.1 ps)    49.6 ps
   Signal slew, worst (at most 320 ps)      318.6 ps
   Clock slew at TT (at most 60 ps)         49.4 ps
   IR drop, VDD                             1.81%
   Routing violations (sign-off)            0
   core_clk skew (own check)                128.0 ps
   core_clk insertion delay (own check)     356.1 ps
   Upper clock nets off M6 and M7 (own)     0 of 60
   Placed cells, cell area (um2)            58,125, 8,980
   SLVT share (own check)                   2.46%
   Scan flush, reset check (own checks)     16 of 16, pass
   =======================================  ==============

``scripts/read_views.sh`` read run 23's views as chip integration would,
and every step passed::

    PASS  LEF read with the technology LEF
    PASS  GDS read in KLayout
    PASS  Liberty SS under a one-instance top
    PASS  Liberty TT under a one-instance top
    PASS  Liberty FF under a one-instance top
    PASS  Netlist and SPEF SS with the functional constraints
    PASS  Netlist and SPEF TT with the functional constraints
    PASS  Netlist and SPEF FF with the functional constraints
    PASS  Comparison of the model with the block

Each Liberty view is written in a session with only its own corner loaded
and without the ports' driving cells. Under the one-instance top, the FF
view's hold slack at the input groups is up to 30.6 ps more than the
block's own timing at FF (transmit inputs, 52.3 against 21.7 ps), the
margin of the 5% derates that the model does not carry, as the integration
notes state for SS.

3. Clock trunk probes
---------------------

The latest core_clk sink of run 22 (and 23) is a gated register of lane 1's
header entries at 356.1 ps. Its clock path was read on run 22's final
database with sign-off's SS parasitics. The trunk reaches the tree root's
output at 108.6 ps, and the six stages below it take 247.5 ps::

    clock_trunk_0/Y                               27.4
    wire18626/Y                    BUFx6f         56.2
    clock_trunk_1/Y                               85.9
    clkbuf_0_clock_trunk_net_1/Y                 108.6
    clkbuf_1_1_0 to clkbuf_5_21__f               252.6   (40.1, 32.0, 46.2, 25.6)
    clkbuf_leaf_190_clock_trunk_net_1/Y          309.7   (57.1, 14 loads, 38.6 fF)
    u_entry_gate.u_cell_leaf_6/GCLK  ICGx4       352.3   (42.7, 16 loads)
    entry[58]$_DFF_P_/CLK                        356.1

The earliest sink, the first stage of the core reset synchronizer at
228.1 ps, hangs on a net of the fifth level (clkbuf_5_6__f), one leaf
buffer and one clock gate above the latest sink.

The BUFx6f half way along the trunk was put there by the tree builder's
repair of long clock wires, although the clock script places only the two
trunk buffers. The probes below measured what it costs. They were run
outside make and changed no committed file.

.. table:: Trunk probes (ps, late arrival at SS)

   ==================================================  ==============  ==============
   Probe                                               Latest sink     Earliest sink
   ==================================================  ==============  ==============
   Run 22 as built, sign-off's SPEF                    356.1           228.1
   Midway buffer as BUFx12f, same SPEF                 352.4           224.4
   Midway buffer as BUFx16f, same SPEF                 354.5           226.5
   Midway buffer as BUFx24, same SPEF                  359.0           230.9
   No clock-net repair, tree report (M6 and M7 RC)     313.2 (323.9)   --
   No clock-net repair, own check (placement RC)       440.7 (422.1)   --
   ==================================================  ==============  ==============

The last two rows are the clock stage run again from run 22's placement,
read on its own estimates, with run 22's clock stage on the same estimate in
parentheses. The two estimates disagree in sign. The extracted trunk nets
carry 8.8 fF with 1,181 ohm and 9.6 fF with 1,082 ohm, and one unbuffered
net of their sum gives, by its Elmore delay, an arrival at the second
trunk buffer's output within a few ps of the buffered pair's. The trunk therefore cannot win the 6.1 ps that the insertion
delay misses by. The gain has to come from the stages below the root, of
which the leaf buffer and the clock gate on the latest sink's path (57.1
and 42.7 ps) are the slowest. The earliest sinks move with the trunk, so
none of the probes changes the skew.

4. Not checked
--------------

The probes of section 3 were not taken through routing, and their figures
rest on one database. The margin of 0.07 ps on setup at SS leaves no room
for a change of the flow's tools or settings.

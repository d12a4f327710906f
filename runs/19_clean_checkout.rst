19 Clean checkouts, clock slew closed, and the clock routing pass
=================================================================

1. Run 19
---------

Run 19 is commit 4cce7ec, cloned into an empty folder beside the project and
built with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads, with the
locked limits at hand so that the lock check compared them. It is the first
run of the current clock stage (leaf buffers moved to their registers across
a memory) through every stage. The stages took the times below. The clock
pass trials of section 3 shared the machine from global placement on, and
run 20 from the routing stage on.

.. table:: Stage times of run 19

   =========================  ========
   Step                       Time (s)
   =========================  ========
   synth                      193
   floorplan                  120
   gpl (with shift check)     741
   place (with shift timing)  765
   cts (with shift timing)    494
   groute                     740
   route                      3,686
   eco (with extractions)     4,427
   swap                       549
   final and gds              36
   views (LEF, Liberty x 3)   332
   signoff run                1,272
   =========================  ========

Every report of the clock and global routing stages equals run 18's. make
was stopped while it ran the own checks, after the sign-off run had ended,
and ``scripts/own_checks.sh`` was then run alone on the same build with
make's command line.

The sign-off command gave::

    FAIL  clocks       16 of 17 items passed, 1272 s
            fail pending/slew/*: nothing fails under the pending row scatter_engine:clocks:slew/*: remove the row
    SIGNOFF FAIL scatter_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report gives the clock slew item at TT as passed, with the text
``49.459 ps (at most 60), gen_lane[0].u_lane.lookup_node[7]$_DFF_P_/CLK; 0
of 11624 pins over``. Every other check passed, and the only failure is the
pending row of the clock slew, under which nothing failed any more. Commit 6388b24 had already
removed that row. One whole ``signoff run`` of the same build with that
commit's pending list, and nothing else changed, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No stage of the flow reads the pending list, and the flow repeats exactly at
8 threads (run 16 repeated run 15), so one ``make signoff`` of a clean
checkout of 4cce7ec with that list would build the same databases and reach
this verdict. That run has not been made. The project's own checks do not
all pass (below), so the block is not signed off.

.. table:: Run 19 against the release and run 17

   =======================================  ==============  ==============  ==============
   Figure (sign-off unless marked)          Run 16 (= 15)   Run 17          Run 19
   =======================================  ==============  ==============  ==============
   Setup at SS                              +1.3 ps         +5.3 ps         +1.2 ps
   Hold at FF                               +2.1 ps         +0.6 ps         +1.6 ps
   Port skew, core_clk (at most 58.1 ps)    50.4 ps         55.2 ps         50.3 ps
   Signal slew pins over 320 ps             11 (425.2 ps)   0 (318.1 ps)    0 (314.9 ps)
   Clock slew pins over 60 ps at TT         3 (106.8 ps)    19 (105.8 ps)   0 (49.5 ps)
   IR drop, VDD                             1.81%           not run         1.81%
   core_clk skew (own check)                145.2 ps        142.4 ps        129.6 ps
   core_clk insertion delay (own check)     382.4 ps        384.3 ps        357.0 ps
   Upper clock nets off M6 and M7 (own)     9 of 58         11 of 60        11 of 60
   Placed cells, cell area (um2)            58,026, 8,963   58,620, 9,022   58,120, 8,979
   SLVT share (own check)                   2.38%           2.46%           2.46%
   Scan flush, reset check (own checks)     16 of 16, pass  16 of 16, pass  16 of 16, pass
   =======================================  ==============  ==============  ==============

Moving the two host_clk leaf buffers to their registers closed the clock
slew: the worst clock pin at TT reads 49.5 ps. The core_clk arrivals run
from 227.4 to 357.0 ps at SS, so the insertion delay is 7.0 ps over its
limit and the skew 49.6 ps over. Both are the best readings so far apart
from run 14's skew of 105.7 ps. The scan flush, the reset check, the cell
check and the floorplan check pass. The rule check fails on the clock
layers only. The pictures ``19_placement.png`` and ``19_routing.png`` were
drawn by ``make pictures`` from run 19's clock-stage and final databases.

2. Clock nets below M6 on the routed block
------------------------------------------

On run 17, 11 of the 60 core_clk nets above the leaves carried wires off M6
and M7 beyond 1 um from a pin. The routing stage's database of run 17 gave
the same 11 nets, so the ECO round does not cause them, and the clock pass
alone, run from the global routing database of commit 4cce7ec, gave them
again. Its wires were read net by net::

    MISS  clock layers above the leaf level    60 nets, 3003.2 um on M6 and M7, 4580 pin-access shapes (159.8 um) within 1.0 um of a pin; 0 unrouted, 11 with shapes elsewhere
          clknet_5_28__leaf_clock_trunk_net_1: 7 shapes (19.95 um) on M4, M5, M5-M6, M4-M5, up to 8.31 um from a pin
          clknet_5_18__leaf_clock_trunk_net_1: 3 shapes (4.64 um) on M3, up to 1.43 um from a pin
          clknet_5_16__leaf_clock_trunk_net_1: 1 shapes (1.91 um) on M3, up to 1.70 um from a pin

Two kinds of wire were found. Where leaf buffers stand in a column, as the
13 inputs of clknet_5_18 at x = 107.05 um do, the router joined neighbouring
inputs with M3 wires of 0.8 to 1.6 um instead of a via stack to M7 at each.
On clknet_5_28 it ran 8.4 um of M4 to a buffer east of the queue memories
and 12 um of M5 along a column of inputs. The guides keep, at each pin, the
strip of its tile that spans the pin on every layer up to M7, and strips of
neighbouring tiles touch in a column of pins. Cutting them to 0.4 um round
each pin left 12 nets off the layers, so the guides do not bound the router:
it takes them as a preference.

3. Clock pass trials
--------------------

The clock pass alone was run from the global routing database of commit
4cce7ec (run 19's, which equals run 18's) at 6 threads, outside make, and
each result was read by ``scripts/check_rules.tcl``. The router took 7 to 13
minutes of each pass.

=====================================================  ==============  ==========
Clock pass                                             Nets off M6/M7  Violations
=====================================================  ==============  ==========
Guides held to M6 and M7 (commit 4cce7ec)              11 of 60        0
Kept guide tiles cut to 0.4 um round each pin          12 of 60        0
M2 to M5 closed outside 0.6 um of each cell pin        4 of 60         1
M2 to M5 closed outside 0.4 um of each pin and port    0 of 60         0
=====================================================  ==============  ==========

With obstructions on M2 to M5, the router cannot leave M6 and M7 away from
a pin. In the third trial the host_clk port on the west edge had no window,
and its net was routed through the obstruction (one short); three nets kept
links of 1.0 to 1.3 um between pins whose windows of 0.6 um touched. With
windows of 0.4 um two pins are joined below M6 only when they are less than
0.8 um apart, which the check counts as pin access. Commit 70497fe closes
M2 to M5 this way for the clock pass and removes the obstructions before the
signal nets are routed.

4. Run 20
---------

Run 20 is commit 6388b24, which holds the clock pass of commit 70497fe,
cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads beside run 19. Its stages up to global
routing equal run 19's. The clock pass of its routing stage ended with no
violation, but the second detailed_route of the same session, which routes
every other net, ran 30 times slower than run 19's::

    Run 19
        Completing 10% with 0 violations.
        elapsed time = 00:01:00, memory = 6788.33 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:02:07, memory = 7878.87 (MB).
    Run 20
        Completing 10% with 0 violations.
        elapsed time = 00:35:02, memory = 6554.64 (MB).
        Completing 20% with 0 violations.
        elapsed time = 01:05:33, memory = 9689.77 (MB).

The obstructions had been removed from the database before that call, and a
database written after the same removal in a trial session holds none of
them, so the router kept
the ones that it had read in the clock pass for the rest of the session and
routed the signal nets round them. Run 20 was stopped in its routing stage.
Commit 17c0714 splits the stage into two sessions: ``route_clock.tcl``
routes the clock nets, removes the obstructions and writes the database, and
``route.tcl`` reads it and routes every other net from the saved guides, as
the ECO round does with the clock wires kept.

5. Run 21
---------

Run 21 is ``make route`` of commit 17c0714 at 8 threads, in a build folder
that held the global routing database of commit 4cce7ec, which equals run
19's. The clock pass took 769 s and the session of the other nets 2,492 s
(run 19's one session took 3,686 s), both ending with no violation. The rule
check on the routed database::

    NOTE  detailed routing                     58658 of 58693 signal and clock nets have wires
    PASS  clock layers above the leaf level    60 nets, 3054.5 um on M6 and M7, 4624 pin-access shapes (148.1 um) within 1.0 um of a pin
    PASS  no shape on reserved M6 tracks       0 of 20719 shapes (3362 seg, 6680 via, 234 rect, 3481 supply wire, 6962 supply via)
    PASS  no shape on reserved M7 tracks       0 of 9453 shapes (796 seg, 1592 via, 103 rect, 6962 supply via)
    RULES CHECK PASSED

=======================================  ==============  ==============
Routing stage                            Run 19          Run 21
=======================================  ==============  ==============
Upper clock nets off M6 and M7           11 of 60        0 of 60
Wire on M6 and M7 of those nets          3,003.3 um      3,054.5 um
Router violations                        0               0
Time                                     3,686 s         3,261 s
=======================================  ==============  ==============

Both runs shared the machine with another run. The routed database of run
21 has not been extracted, so its timing is not read here.


6. Not checked
--------------

The routing stage of commit 17c0714 has not been followed by the ECO round,
the swap stage or a sign-off run, so its timing, its clock figures and its
rule check on a finished block are not known. Run 19's own clock check
reads skew and insertion delay on sign-off's parasitics of its own final
block, which the clock routing change will alter.

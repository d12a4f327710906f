22 Clean checkout with the clock routing pass
=============================================

1. Run
------

Run 22 is commit c902fe3, cloned into an empty folder beside the project and
built with ``make signoff SIGNOFF_ARGS=--record`` at 8 threads. It is the
first run of the clock routing pass of commit 17c0714 through every stage.
Commit c902fe3 also holds the clock cells above the leaves in place and at
their size through the ECO round, because a net of theirs that the round
routed again would no longer be held to M6 and M7. The round reported::

    eco: 413 clock cells above the leaves held in place
    eco: 541 new or changed cells, 1068 nets on them, 57448 nets routed again

Every report of the stages up to global routing equals run 19's, and the
routing stage's rule check equals run 21's. A CI run of the same commit
(``make ci``) passed every step apart from the model tests, which could not
start because pytest was not installed on the build machine. They were run
alone after pytest had been installed, and all 74 passed.

.. table:: Stage times of run 22

   ==========================  ========
   Step                        Time (s)
   ==========================  ========
   synth                       143
   floorplan                   90
   gpl (with shift check)      770
   place (with shift timing)   600
   cts (with shift timing)     462
   groute                      760
   route, clock pass           787
   route, other nets           3,163
   eco (with extractions)      4,372
   swap                        569
   final and gds               33
   ==========================  ========

2. One router violation
-----------------------

The ECO round's detailed routing ended with one violation, which its own
repair passes had not cleared::

    violation type: Metal Spacing
        srcs: inst:gen_rank\[3\].u_rank_ram.u_macro net:net16325
        bbox = (123.1070, 84.6900) - (123.1200, 84.7080) on Layer M2

The swap stage closed setup from -78.2 ps after the round to +0.3 ps
(OpenRCX), and sign-off passed every check but one::

    FAIL  routing      5 of 6 items passed, 1464 s
            fail rules/Metal_Spacing/M2: 1 in .../signoff/routing/violations.txt: inst:gen_rank[3].u_rank_ram.u_macro and net16325 at 123.114 84.699 um
    SIGNOFF FAIL scatter_engine (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 19's round had ended with no violation. The held clock cells changed
where the new cells of the round were legalized, and the router met this
M2 wire at the memory's edge only in run 22. Commit b87b6c8 adds a reroute
stage between the ECO round and the swap stage. It reads the round's
violation report, takes the wires off each named net and each signal net of
the standard cells within 2 um of a violation, keeps every other wire
(clock nets above the leaves included), routes those nets again and
extracts the result. With no violation it writes the database as read.

3. Setup after the ECO round
----------------------------

The round's repair of slew on its own estimate put a BUFx16f (load_slew20163)
behind place16415, which drives 87 loads of the header queue's read-class
decode. Both corners of that net lie about 20 um apart, and the new buffer
stands beside the old one, so it added a stage and left the wire. The path
from bank_read_class[1] to head_entry[2][2] of bank 0 read::

    routing stage   place16415/Y  706.7  _81609_/Y  869.6  slack  -36.8 ps
    after the ECO   place16415/Y  713.4  load_slew20163/Y  754.3  _81609_/Y  906.0  slack  -78.2 ps

The repair's setup pass, which judged the new net by the global router's
estimate, had ended at +0.9 ps. The swap stage swapped 58 cells to faster
flavours and closed every path. The round's slew repair was not changed,
and its figure is listed as a weakness of the ECO round.

4. Reroute stage
----------------

``make signoff SIGNOFF_ARGS=--record`` of commit b87b6c8 ran in the same
build folder. The inputs of every stage up to the ECO round are the same as
in commit c902fe3, so make kept those databases and ran the reroute stage
and every stage after it. The reroute stage took 1,302 s and its
extraction 301 s::

    reroute: 1 router violations in build/scatter_engine/eco/drc_eco.rpt
    reroute: 45 nets routed again
    [INFO DRT-0199]   Number of violations = 246.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

The router's first pass counted 246 violations over the block, and its
third pass ended with none. Where those violations lay was not read. The
new wires left setup at -80.7 ps (OpenRCX), and the swap stage swapped 65
cells and closed it at +0.1 ps. The sign-off command gave::

    PASS  routing      6 of 6 items passed, 839 s
    PASS  slack        36 of 36 items passed, 323 s
    SIGNOFF PASS scatter_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is met by 0.07 ps (bank_read_class[0] to head_entry[2][4] of
queue bank 0). The project's own checks then gave::

    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    FAIL  clock (exit 1, log build/own_checks/clock.log)
    MISS  core_clk skew                        128.0 ps (at most 80)
    MISS  core_clk insertion delay             356.1 ps (at most 350)
    PASS  cells
    PASS  floorplan

5. Figures
----------

Run 22 is compared below with run 19. The first column of run 22 is its
first sign-off run, on the database with the one router violation, and the
second is the run after the reroute stage.

.. table:: Run 22 against run 19

   =======================================  ==============  ==============  ==============
   Figure (sign-off unless marked)          Run 19          Run 22, first   Run 22, final
   =======================================  ==============  ==============  ==============
   Setup at SS                              +1.2 ps         +0.3 ps         +0.07 ps
   Hold at FF                               +1.6 ps         +2.5 ps         +2.5 ps
   Port skew, core_clk (at most 58.1 ps)    50.3 ps         49.6 ps         49.6 ps
   Signal slew, worst (at most 320 ps)      314.9 ps        318.1 ps        318.6 ps
   Clock slew at TT (at most 60 ps)         49.5 ps         49.4 ps         49.4 ps
   IR drop, VDD                             1.81%           1.81%           1.81%
   Routing violations (sign-off)            0               1               0
   Verdict                                  FAIL, pending   FAIL, routing   SIGNOFF PASS
   core_clk skew (own check)                129.6 ps        128.0 ps        128.0 ps
   core_clk insertion delay (own check)     357.0 ps        356.1 ps        356.1 ps
   Upper clock nets off M6 and M7 (own)     11 of 60        0 of 60         0 of 60
   Placed cells, cell area (um2)            58,120, 8,979   58,125, 8,980   58,125, 8,980
   SLVT share (own check)                   2.46%           2.46%           2.46%
   Scan flush, reset check (own checks)     16 of 16, pass  16 of 16, pass  16 of 16, pass
   =======================================  ==============  ==============  ==============

On the finished block the rule check passes::

    PASS  clock layers above the leaf level    60 nets, 3054.6 um on M6 and M7, 4623 pin-access shapes (148.1 um) within 1.0 um of a pin
    PASS  no shape on reserved M6 tracks       0 of 20540 shapes (3302 seg, 6569 via, 226 rect, 3481 supply wire, 6962 supply via)
    PASS  no shape on reserved M7 tracks       0 of 9457 shapes (798 seg, 1595 via, 102 rect, 6962 supply via)

The core_clk arrivals run from 228.1 to 356.1 ps at SS, so the insertion
delay is 6.1 ps over its limit and the skew 48.0 ps over. These stay listed
in ``signoff/pending`` after three clock structures. The placement picture
of run 22 equals run 19's (``19_placement.png``), because its clock stage
equals run 19's; ``22_routing.png`` is drawn by ``make pictures`` from the
final database of run 22.

6. Hand-off views
-----------------

``scripts/read_views.sh`` read run 22's views as chip integration would, and
every step passed::

    PASS  LEF read with the technology LEF
    PASS  GDS read in KLayout
    PASS  Liberty SS under a one-instance top
    PASS  Liberty TT under a one-instance top
    PASS  Liberty FF under a one-instance top
    PASS  Netlist and SPEF SS with the functional constraints
    PASS  Netlist and SPEF TT with the functional constraints
    PASS  Netlist and SPEF FF with the functional constraints
    PASS  Comparison of the model with the block

The abstract keeps 607 of 2,430 M6 tracks and 725 of 2,901 M7 tracks
reserved, none of them obstructed.

7. Not checked
--------------

No clean checkout of commit b87b6c8 itself was built. Its stages up to the
ECO round have the same inputs as those of commit c902fe3 and were taken
from run 22's build, and the flow repeats exactly at 8 threads (run 16
repeated run 15), so such a build would give the same databases. The
margin of 0.07 ps on setup leaves no room
for a change of the flow's tools or settings.

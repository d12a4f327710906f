17 Leaf clusters off the memories, slew buffers in the ECO round
================================================================

1. Causes found on run 15
-------------------------

Run 15's three clock slew pins and its eight worst signal slew pins were read
on its databases. All of them sit on nets that reach across a memory. The
rank memories stand in one column at x = 123.1 to 139.8 um from y = 3.4 to
94.3 um, and M1 to M4 are blocked over a memory, so a leaf or signal wire
from one side to the other goes round the column or climbs to M5 and above.

=====================================================  ==========  ============  ===========
Net of run 15                                          Span (um)   Wire (um)     Slew
=====================================================  ==========  ============  ===========
Lane 1 destination gate copy (leaf 13), 2 registers    20.5        104           106.8 ps TT
Command FIFO read gate copy (leaf 7), 2 registers      20.2        86            77.3 ps TT
Lane 0 lookup gate enable (net19361), 9 gate copies    37 x 43     235           425.2 ps SS
=====================================================  ==========  ============  ===========

The first two are clock gate copies whose clusters held registers on both
sides of the rank column and of the even list memory. A cluster was bounded
by its register count and its span (24 um, width plus height) but not by the
memories. The enable net was driven by a BUFx16f that the global routing
stage had inserted, and the routing stage's own extracted parasitics already
gave 424.1 ps at its far loads before the ECO round. Run 15's record had
blamed the round's reroute, which was wrong: the round's repair_design judges
a net by its own wire estimate, reported every slew repaired, and left this
net as it was.

2. Changes
----------

Commit 704d844 made two changes:

- Clock gate clusters and split leaf nets are halved until the box of each
  cluster overlaps no memory, as well as meeting the size and span bounds.
- Before its repair, the ECO round lists the pins over the slew limit on the
  routing stage's extracted parasitics. A signal net whose loads exceed the
  limit by more than the repair margin (10%) gets a buffer (BUFx4f) at the
  centroid of those loads, which then drives them alone. The buffers are
  held from setup repair and legalized with the other new cells.

3. ECO step alone on run 15's routed block
------------------------------------------

The new ECO round and the swap stage ran on run 15's routed database with
the stage scripts at 6 threads, outside make. The round buffered five nets
(net19361 with its eight gate copies among them), repaired 27 nets for slew,
inserted 427 hold buffers and routed 57,505 signal nets again with no
violation. ``signoff run --only electrical`` on the result::

    OPEN  electrical   11 of 13 items passed, 363 s
          fail slew/func/SS: 2 pins over; worst gen_lane[0].u_lane.gen_header_entry[1].entry[126]$_DFF_P_/D 0.3263 ns (at most 0.32)

=======================================  ==============  ==============
Run 15's routed block                    Run 15          With the step
=======================================  ==============  ==============
Slew pins over 320 ps at SS (sign-off)   11              2
Worst slew at SS                         425.2 ps        326.3 ps
Slew pins at TT and FF (sign-off)        8               0
Setup, swap stage (OpenRCX)              +1.3 ps         +2.2 ps
Hold, swap stage (OpenRCX)               +2.1 ps         +2.0 ps
=======================================  ==============  ==============

The two pins left are the D pins of lane 0's header entries 0 and 1, bit
126, driven by a BUFx3 repeater (SLVT already) at (121.6, 53.2) um on the
other side of the rank column. They read 340.6 ps on the routed wires, under
the step's margin, and neither the repair nor the swap stage mended them.

4. Run 17
---------

Run 17 took run 15's placed database (identical to run 16's) through the
clock, global routing, routing, ECO and swap stages with the stage scripts
of commit 704d844, outside make: the clock and global routing stages at 4
threads, the others at 6, with run 16 sharing the machine. make runs them at
8 threads, which would give other results, so run 17 is a trial and not a
rebuild of the commit. It was then judged by one whole ``signoff run`` in a
folder that held the flow, RTL and sign-off files but not the testbench, the
models or the runs, so that bench, coverage, mutants, gate simulation,
power, IR, goals and record could not run there and failed. Those checks do
not read the layout, apart from power and IR drop, which were not measured
on run 17. The scan flush and the reset check were run again in the same
folder once the testbench had been copied in.

The clock stage made 809 gates (706 copies) and split 32 leaf nets with 65
copies of their leaf buffers, against 776 gates and 23 nets with 32 copies
on run 15. The ECO round buffered one net (rank RAM 0's write data bit 54,
two loads) before its repair.

=======================================  ==============  ==============
Stage                                    Run 15          Run 17
=======================================  ==============  ==============
Global route, setup after legalization   -48.3 ps        -1.0 ps
Global route, hold after legalization    -0.9 ps         -7.2 ps
Global route overflow                    0               0
Routed, extracted, setup                 -24.0 ps        -26.4 ps
ECO round, setup and hold (OpenRCX)      -1.2, -3.2 ps   +5.3, +0.6 ps
Swap stage, setup and hold (OpenRCX)     +1.3, +2.1 ps   +5.3, +0.6 ps
=======================================  ==============  ==============

Sign-off's figures on its own parasitics::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row scatter_engine:electrical:slew/*: remove the row
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 105.76 ps (at most 60), u_host_interface.u_event_fifo.read_peer_seen$_SDFFE_PP0P_/CLK; 19 of 11624 pins over
    PASS  drc, lvs, routing, equiv, rtl, crossings, structure, placement, grid, sdc, constrained, exceptions, corners, parasitics

=======================================  ==============  ==============
Figure (sign-off unless marked)          Run 16 (= 15)   Run 17
=======================================  ==============  ==============
Setup at SS                              +1.3 ps         +5.3 ps
Hold at FF                               +2.1 ps         +0.6 ps
Port skew, core_clk (at most 58.1 ps)    50.4 ps         55.2 ps
Signal slew pins over 320 ps             11 (425.2 ps)   0 (318.1 ps)
Clock slew pins over 60 ps at TT         3 (106.8 ps)    19 (105.8 ps)
core_clk skew (own check)                145.2 ps        142.4 ps
core_clk insertion delay (own check)     382.4 ps        384.3 ps
Upper clock nets off M6 and M7 (own)     9 of 58         11 of 60
Placed cells, cell area                  58,026, 8,963   58,620, 9,022
SLVT share (own check)                   2.38%           2.46%
Scan flush (own check)                   16 of 16        16 of 16
=======================================  ==============  ==============

The signal slew is closed on run 17: the slew step found one net on the
routed wires, the repair and the swap stage did the rest, and no pin is over
the limit at any corner. The clock gate copies no longer reach across a
memory, and the three clock slew pins of run 15 are gone. Nineteen new ones
appeared on host_clk: the tree builder put two leaf buffers of the host tree
(clkbuf_4_8 and clkbuf_4_11) at x = 25.7 um, west of the even list memory
(x = 28.1 to 44.8 um), while their registers, the event FIFO's read side and
the host event port, sit at x = 51 to 58 um east of it. The leaf nets go
round the memory and give 88 to 106 ps of slew at TT. The crossing test of
commit 704d844 looked at the registers' box only, so it did not see these
nets.

5. Leaf buffer across a memory
------------------------------

The clock stage now also moves a leaf buffer to its nearest cluster when a
memory lies between them, as the net above it may cross on M6 and M7. The
clock stage of that change ran from the same placed database at 8 threads
(run 18, outside make): it moved the two host buffers 27.3 and 30.9 um east
and five others by 0.8 to 4.5 um, and split 32 leaf nets with 65 copies.
Run 18 was taken to global routing only, where it left -17.5 ps of setup
(TNS -77.2 ps) and -6.5 ps of hold after legalization, with no overflow, for
the ECO round to repair. Its routed figures and its clock slew were not
measured.

6. Not checked
--------------

Run 17 was not built by make, and its power, IR drop, bench, coverage,
mutants and gate simulations were not run on it (run 16 passed them on the
same RTL). The latest registers of run 17 (lane 1's destination registers
at 384.3 ps) were not traced to their gate. Skew and insertion delay stay
over their limits after three structures, and run 17 does not change that.

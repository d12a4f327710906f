15 ECO round and pins
=====================

1. Changes
----------

Run 15 took the RTL of commit 2eac5c9 from the floorplan to detailed routing
with ``make route`` and on to sign-off with ``make signoff
SIGNOFF_ARGS=--record``, at 8 threads, after three changes found on run 14:

- The clock and reset pins are drawn 0.024 um wide, the minimum width of
  M4 and M5, as ``place_pins`` draws the others. Run 14 drew them 0.048 um
  wide, which the deck forbids (M4.W.3, four markers at host_clk and
  host_rst_n).
- Leaf clock nets wider than a leaf cluster (24 um, width plus height) are
  split after the tree, and each cluster but the nearest gets a copy of the
  leaf buffer on the same input net. The host tree has too few registers
  for the tree builder's sink clustering: one of its leaf buffers reached
  event FIFO registers 31 um away, at 139.4 ps of clock slew at TT. On run
  15 the stage split 23 nets and added 32 buffers.
- The ECO round routes every signal net again from its guides, the clock
  nets apart, and its setup repair may buffer. A new swap stage then mends
  what the new wires leave with threshold-voltage swaps, which change no
  cell's width, place or pins.

2. ECO round
------------

Run 14's ECO round had stopped three times at the same pin, with only the
changed nets and their neighbours' nets routed again::

    [ERROR DRT-1231] Pin u_header_queue.gen_bank\[1\].u_bank.link\[5\]\[0\]$_DFFE_PP_/SE does not have access point

That flop lies at (175.3, 95.9) um, and its SE net had not been touched.
The cause inside the router was not found. With every signal wire removed
before the route, the router computes pin access for every cell afresh, as
in the routing stage. A trial of that round on run 14's routed database
(6 threads, outside make) routed with no violation in 52 minutes and left
-0.7 ps of setup on one endpoint and +3.9 ps of hold at FF. Run 15's round
ran in make at 8 threads, as listed below.

=======================================  ==============  ==============
Step of run 15                           Setup (ps)      Hold (ps)
=======================================  ==============  ==============
Global route, after repair               +0.5            0.0
Global route, after legalization         -48.3           -0.9
Routed, extracted                        -24.0           -11.5
ECO repair, before routing               +1.6            +5.0
ECO round, routed and extracted          -1.2            -3.2
Swap stage                               +1.3            +2.1
=======================================  ==============  ==============

The ECO repair inserted 12 slew buffers and 425 hold buffers and resized 8
cells, and 57,505 signal nets were routed again in 47 minutes with no
violation. The swap stage made one setup swap and two hold swaps. The
legalization after global routing costs up to 48 ps because it moves repair
buffers up to 11 um. That step was not changed in this run.

3. Sign-off
-----------

``make signoff SIGNOFF_ARGS=--record`` ran twice on run 15. The first run,
with the flow of commit 2da36a1, gave SIGNOFF FAIL with 24 checks passing.
Slack and DRC failed only on their pending rows from run 14, under which
nothing failed any more, and clocks and electrical were open::

    FAIL  slack        36 of 39 items passed
          fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
    FAIL  drc          3 of 5 items passed
          fail pending/rule/M4.W.3: nothing fails under the pending row ...: remove the row
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst gen_lane[0].u_lane.u_lookup_gate.u_cell_leaf_14/ENA 0.4329 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 106.8 ps (at most 60), gen_lane[1].u_lane.destination_address[8]$_DFF_P_/CLK; 3 of 11624 pins over

Setup was met by 1.3 ps and hold by 2.1 ps at FF, as in the swap stage's
own report. The 24 slew pins were new: the ECO round's reroute had
lengthened nets that its repair, made on the old wires, had judged. The swap
stage then gained a first step that gives the driver of each pin over the
slew limit a faster flavour, and ``make signoff`` ran again from the swap
stage with the flow of commit cfa2850. It gave SIGNOFF FAIL with 24 checks
passing again, failing only on the same stale pending rows, with the
same slack, and with 11 pins over the slew limit at SS (worst 425.2 ps)::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 11 pins over; worst gen_lane[0].u_lane.u_lookup_gate.u_cell_leaf_14/ENA 0.4252 ns (at most 0.32)

Eight of the eleven are enable pins of copies of lane 0's lookup clock gate,
whose enable net reaches copies across the lane; a faster driver did not
bring them under the limit, and they need a buffer. (Corrected after run 15:
the ECO round's reroute did not cause these eight. Read on the routing
stage's extracted parasitics, the same pins were at up to 424.1 ps before
the round, on a net of 235 um of wire round the rank memory column, and the
round's repair_design, which judges a net by its own wire estimate, left the
net as it was. Run 17 records the fix.) The rows that no longer
fail were removed from ``signoff/pending``, and the others were given run
15's figures. With the new list, ``signoff run --only slack,electrical`` on
the same build passed slack (36 of 36 items) and left electrical open. DRC
and clocks were not run again. The views of the second run were read in run
32.

The own checks of the second run gave the figures below. The first run's
differed only in the SLVT share (2.36%).

=======================================  ==============  ==============
Own check                                Run 14          Run 15
=======================================  ==============  ==============
core_clk skew (sign-off's SPEF)          105.7 ps        145.2 ps
core_clk insertion delay                 376.6 ps        382.4 ps
Earliest and latest register             270.9, 376.6    237.3, 382.4
Upper clock nets off M6 and M7           10 of 58        9 of 58
SLVT share                               2.33%           2.38%
Scan flush, reset check, floorplan       pass            pass
=======================================  ==============  ==============

The latest register, gen_lane[1].u_lane.destination_address[8], hangs on a
copy of lane 1's destination clock gate (ICGx2) 20.5 um away, whose only
other register sits beside the gate. It also has the worst clock slew at TT.
The earliest register, u_core_reset_sync.stage[0] at 237.3 ps, 33.6 ps
before run 14's earliest, hangs on clknet_5_6__leaf_clock_trunk_net_1, a net
one level above the leaves with six loads. The next, rank RAM 0's write data registers at 247.2 ps,
sit on leaf nets that the split did not touch (clknet_leaf_9 and 10). Why
these arrive earlier than on run 14 was not read further.

4. Not checked
--------------

The clock structure is that of run 14 apart from the leaf net split, and the
skew and insertion delay remain over their limits. The legalization after the
repair at global routing, which costs up to 48 ps of setup there, was not
changed. The DRC deck ran on 61 of the die's 304 windows, as sign-off draws
them; the windows of the clock and reset pins were not checked to be among
them, and the pins' width now equals every other pin's.

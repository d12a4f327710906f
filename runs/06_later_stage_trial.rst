06 Trial of the clock, route, final and view stages
===================================================

1. Run
------

The placed database of run 04 was taken through the thin later stages in a
scratch folder, at four threads, to see whether their scripts run and what
they meet: ``cts.tcl`` (stock tree builder below the core_clk port, setup
repair, no hold repair), ``route.tcl``, then ``final.tcl``, ``gds.sh``,
``views.tcl`` and ``liberty.tcl`` on the clock-tree database, since routing
did not finish. Nothing of it is a result of the block.

2. Clock tree
-------------

The clock script measured 8,514 register clock pins with their centroid at
(79.0, 74.1) um, 146.7 um of Manhattan trunk from the core_clk pin at
(6.2, 0.2) um. The tree builder split core_clk into a memory tree of 87 sinks
and a register tree of 3,501 sinks, with one tree below each of the RTL's
clock gates. After setup repair on placement parasitics and propagated clocks
the block read the figures below.

==============================  ============
Figure                          Value
==============================  ============
func WNS / TNS (ps)             -2.9 / -5.4
hold WNS (ps)                   -56.8
utilization with macros         59.8 %
SLVT share of cells             4.2 %
==============================  ============

3. Routing
----------

The global router had not finished after 50 minutes and was stopped. It kept
iterating on congestion and dropped the double-spacing rule of 33 clock nets
above the leaves, such as::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_counter_unit.gen_bank\[2\].u_bank.sum_clock

These nets may only use M6 and M7, which have lost a quarter of their
tracks, and the stock tree puts many short branch nets there. The designed
trunk, fewer and longer nets on M6 and M7 with the tree below them on the
signal layers, has to come before routing is tried again.

4. Final and views
------------------

With the fillers of all three flavours (the first attempt failed with
``DPL-0050 No fillers found for LVTN``), ``final.tcl`` placed 78,246 fillers
and wrote the DEF, and ``gds.sh`` streamed a GDS with the platform's layer
map and the kit's cell GDS; the memories stay empty cells, and the reserved
tracks' obstructions are not written. ``views.tcl`` wrote the abstract LEF,
netlist and SDC; the SPEF stayed empty on the unrouted database, so
``liberty.tcl`` stopped at the missing file, as it should. The first abstract
LEF covered M6 and M7 with one obstruction each over the whole block, which
also closed the reserved tracks to the top level. ``views.tcl`` now replaces
those two layers' obstructions with strips between the reserved tracks, a
wire spacing short of them (570 strips on M6, 683 on M7). No top-level run
has read the abstract yet.

5. Not checked
--------------

Skew, insertion delay, hold repair, detailed routing, DRC, the SPEF and the
timing models were not reached.

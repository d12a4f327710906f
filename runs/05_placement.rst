05 Placement, route repair reported on its own routes
=====================================================

1. Run
------

Run 04's reports mixed two global routes: the repair worked on an
incremental route, and the report came from a fresh one that moved the worst
path by 63 ps. The placement stage now routes once (the congestion report
comes from that route), repairs on it incrementally and reports timing on
the routes that the repair left. The first global placement pass stops at
an overflow of 0.5, and the shift-mode constraint check runs beside global
placement.

The RTL of this hour synthesized to 42,969 cells (39,196 without buffers and
ties, 8,574 flops, 14 macros, 5,746.9 um2). The floorplan swapped 8,551 flops
and kept the 23 synchronizer first stages off the chains. Stage times:
synthesis 162 s, floorplan 106 s, global placement 566 s (the CI target,
about 9.5 minutes with the checks), placement 561 s and the shift report 33 s.

2. Results
----------

The readings of the placed database are listed below, with run 04 for
comparison.

==============================================  ===========  ===========
Reading                                         Run 04       Run 05
==============================================  ===========  ===========
func WNS, placement parasitics (ps)             +30.1        +21.4
func TNS, placement parasitics (ps)             0            0
func WNS, global-route parasitics (ps)          -62.6        -29.6
func TNS, global-route parasitics (ps)          -15,804      -183
shift WNS, placement parasitics (ps)            +807.2       +800.8
hold, ideal clocks (ps)                         -8.8         -8.8
overflow (tracks)                               0            0
M2 to M7 resource used                          19.5 %       20.3 %
utilization with macros                         58.0 %       57.3 %
standard cell area (um2)                        7,167.4      6,985.2
SLVT share of cells                             0.8 %        0.2 %
static drop VDD / VSS at SS                     2.04 / 1.34  2.04 / 1.34 %
==============================================  ===========  ===========

Both modes meet the placed target of -58 ps on both estimates.

3. Worst paths
--------------

On placement parasitics the worst path is the counter loop that the
architecture fixes at one cycle, from a counter RAM's read data through the
24-bit add to the forward register (``runs/05_paths.txt``)::

    0.0    0.0 ^ u_counter_unit.gen_bank[1].u_bank.u_ram.u_macro/clk (fakeram7_128x64)
    239.8  239.8 ^ u_counter_unit.gen_bank[1].u_bank.u_ram.u_macro/rd_out[1] (fakeram7_128x64)
    ...
    1069.9 ^ u_counter_unit.gen_bank[1].u_bank.sum_forward[1]$_DFF_P_/D
    21.4   slack (MET)

ABC mapped the carry chain as eleven MAJ stages, since its target is the
whole period. On global-route parasitics the worst path runs from the header
queue's read class register through a fanout of 29 and 15 to the head
entries of queue bank 1 (-29.6 ps), where 7.5 and 13.7 fF nets add 90 ps.

4. Layout and congestion
------------------------

``runs/05_layout.png`` shows the placed block with the supply grid and the
upper layers hidden. The memories stand as planned. Logic fills the lists'
channel, the lanes, the counters' channel and the header queue band; the
host band is used around the host pins only, and a strip south of the lanes
stays empty. ``runs/05_congestion.txt`` holds the router's table and the tile
map: no overflow, 34% of M3 and 33% of M2 used, M7 almost unused (0.55%),
and tiles above 80% only over the memories, whose blockages the map counts.

5. Not checked
--------------

Clock tree, hold repair and routing were not run on this database. The drop
figures rest on default switching activity and the memories' stated power,
and the memory timing on their typical view derated by 10%, so all figures
are estimates.

04 Placement with the revised grid and route repair
===================================================

1. Run
------

The RTL of this hour synthesized to 45,164 cells (40,958 without buffers and
ties, 8,500 flops, 14 macros, 5,879.3 um2). The floorplan swapped 8,477 flops
for their scan twins and kept the 23 synchronizer first stages listed in
``build/scatter_engine/floorplan/scan.rpt`` off the chains; run 02 had missed
two of them, whose launching flop synthesis had named after the
synchronizer's ``d``. The power grid had M5 straps every 3.072 um, and the
placement stage repaired on placement parasitics, then again on global-route
parasitics. Stage times: floorplan 95 s, global placement 618 s (both modes'
constraint checks included), placement 665 s.

2. Results
----------

The readings of the placed database are listed below.

=================================================  ==========  ==========
Reading                                            WNS (ps)    TNS (ps)
=================================================  ==========  ==========
func, after global placement                       -88.7       -104,733
func, placement repaired, global route             -142.8      -122,147
func, placed, placement parasitics                 +30.1       0
func, placed, a fresh global route                 -62.6       -15,804
shift, placed, placement parasitics                +807.2      0
=================================================  ==========  ==========

Utilization was 58.0% with macros (7,167.4 um2 of cells), SLVT 0.8% of the
cells, no slew, capacitance or fanout violation, overflow 0 with 19.5% of the
M2 to M7 resource used, and static drop 2.04% (VDD) and 1.34% (VSS) at SS.
Hold on ideal clocks was -8.8 ps.

3. Worst path
-------------

On the fresh global route the worst paths start at a transmit ready input
and end in the link array of queue bank 1::

    465.0  465.0 v input external delay
     4   22.3   80.2   58.0  523.0 v tx1_ready (in)
     ...
     1    0.9   21.2   36.5 1161.2 ^ _61257_/Y (OA21x2_ASAP7_75t_R)
                            -62.6   slack (VIOLATED)

``tx1_ready`` is not registered at the pin. After the 465 ps port budget, 14
levels of logic and four long buffered nets decide which link entry is
written in the same cycle. The repair on the incremental route had closed
this path (+0.7 ps at its end), and a fresh route of the same placement moved
it by 63 ps, so the route estimate alone cannot settle it. The path goes back
to the RTL: the specification registers every input at the pin.

4. Layout and congestion
------------------------

The placement picture of this run (``place/layout.png`` in the build folder,
like that of run 05 in ``runs/05_layout.png``) showed logic over the centre
and the east. The host band was used only around the host pins, and its
south-west and north-west corners stayed empty, as did a strip south of the
lanes. The
congestion map (``runs/04_congestion.txt``) reads 80 to 94% only over the
memories, whose blockages it counts, and 50 to 85% elsewhere.

5. Not checked
--------------

Clock tree, hold and routing were not run on this database. The drop figures
rest on default switching activity and the memories' stated power.

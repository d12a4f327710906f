02 First placement
==================

1. Run
------

The second synthesis (all 14 macros, 43,835 cells after the RTL updates of
the same hour) went through ``make place``: floorplan of run 01, scan swap
of 8,470 flops with 21 synchronizer first stages kept out, global placement
(timing and routability driven, density 0.62), repair at SS on placement
parasitics and detailed placement. Stage times on the shared machine were
80 s, 613 s and 360 s.

The placement met the functional target on the placement estimate, and three
other readings of the same database did not hold up.

==============================================  ===========  ==========
Reading                                         WNS (ps)     TNS (ps)
==============================================  ===========  ==========
func, after global placement                    -221.8       -301,214
func, placed, placement parasitics              +1.7         0
func, placed, global route on M1 to Pad         -46.9        -24,383
func, placed, global route on M2 to M7          -318.2       -65,642
shift, placed, placement parasitics             -2,438.9     -23,627
==============================================  ===========  ==========

Utilization was 57.8% with macros, SLVT 2.0% of the cells, overflow 0 and
hold -8.8 ps on ideal clocks.

2. Shift mode
-------------

The shift report ended on the clock gates' test enables::

    u_host_interface.u_event_fifo.u_read_gate.u_cell/SE (ICGx1_ASAP7_75t_R) 1099.02 3537.95 -2438.93 (VIOLATED)

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
first check of shift.sdc found 2,860 unconstrained endpoints behind the gates.
The flow therefore holds the scan flops' SE pins at 1 in place of the port in
shift mode, which let the scan enable reach the gates' SE pins from an input
timed on core_clk, into host_clk gates under the 1,162.8 ps crossing bound.
Sign-off holds those pins constant, so the flow now also takes them out of
shift timing with a false path that lives only in the flow's session.

3. Global-route parasitics
--------------------------

The first global route used every layer, M8, M9 and Pad included, because no
signal range was set before the placement stage. With the range set to M2 to
M7 at the floorplan and the platform's 0.25 capacity adjustment, the route
came out 1.9 times the placed wire length and the worst path fell to
-318.2 ps::

    33   48.8  132.8   56.0  552.9 v place14843/Y (BUFx3_ASAP7_75t_L)
     1    0.6   28.3  272.5  825.4 v _71010_/Y (AO21x1_ASAP7_75t_R)

The header queue's class decode drives 33 loads over the bank's link array,
and the routed wire triples the next gate's delay. The placement stage now
repeats electrical and setup repair on global-route parasitics, with the
router updated incrementally, and reports both estimates.

4. Power grid
-------------

Static drop at SS with default activity and the specification's memory power
(59.1 mW in all) read 3.26% on VDD and 3.84% on VSS, above the 3% budget::

    place13865,VDD,M1,108.5940,31.5900,0.609490

The worst cells were a cluster of large repair buffers between the odd list
RAM and the rank RAMs, fed along the M1 and M2 rails between M5 straps 5.376
um apart. With the M5 pitch at 3.072 um the same placement read 2.04% and
1.41%. The M5 to M8 stacks use two cuts at a 78 nm pitch to keep the kit's
cut spacing, and still sit on free M6 and M7 tracks.

5. Not checked
--------------

Hold, clock tree and routing were not run. The drop figures rest on default
switching activity and on the memories' stated power, so they are estimates.

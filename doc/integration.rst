..
   =====================================================================
   integration.rst    Integration notes for the scatter engine block
   =====================================================================

###############################
Scatter Engine Integration
###############################

The scatter engine is handed to chip integration as one hardened block on the ASAP7 kit, placed in R0 under the
NIC's top level. It has two asynchronous clock domains, core_clk at 860 MHz and host_clk at 500 MHz, fourteen
kit SRAM macros inside, supply pins on M9 and signal pins on M4 and M5. A quarter of its M6 and M7 tracks is left
free for the NIC's datapath, which crosses the block. The block is not signed off, and each figure below names the
run that it comes from (runs/). Release 1.0 is commit 0cc4389, built from a clean checkout by ``make signoff`` in
run 16. Run 16's databases, reports and views equal run 15's apart from date fields, so the figures of run 15 and
the reading of its views in run 32 hold for the release.


===========
1  Views
===========

The hand-off views are written by ``make views`` into ``build/scatter_engine/views/``, and the GDS by the final
stage into ``build/scatter_engine/final/``. They are listed in Table 1. The views of release 1.0 are those of run 16,
equal to run 15's that run 32 read. The release is not signed off, and its open items are listed in the README.

.. table:: Table 1. Hand-off views

   ==========================  ================================================================================
   File                        Content
   ==========================  ================================================================================
   scatter_engine.gds          Layout with the kit's cells. The three memory masters are empty cells
   scatter_engine.lef          Abstract, with supply pins on M9 and the reserved M6 and M7 tracks left open
   scatter_engine_SS.lib       Timing model at SS, 0.63 V, 100 C, written in a session of its own
   scatter_engine_TT.lib       Timing model at TT
   scatter_engine_FF.lib       Timing model at FF
   scatter_engine.v            Netlist, with fill and decap instances
   scatter_engine.spef         OpenRCX parasitics of the routed database
   scatter_engine.sdc          Functional constraints as written by the timer
   ==========================  ================================================================================


==========
2  Pins
==========

The pins are placed by edge as given in Table 2. Horizontal edges carry their pins on M5 and vertical edges on M4,
each pin on a track of its layer. The counts are those of the specification, section 6.3, and the LEF of run 15's
views, read in run 32, has the same counts on the same layers.

.. table:: Table 2. Pins by edge

   =====  =====  ====  ===================================================================================
   Edge   Layer  Pins  Ports and place
   =====  =====  ====  ===================================================================================
   West   M4     199   host_clk at mid height, host_rst_n 0.960 um below it, host_cmd_*, host_event_*
   North  M5     68    counter_event_*, ack_*, between the two counter RAM columns
   East   M4     260   tx0_*, tx1_*
   South  M5     35    core_clk 6.156 um from the west corner, core_rst_n 0.960 um east of it, and scan_*
                       from 10 um east of the core edge to the middle of the edge
   =====  =====  ====  ===================================================================================

Signal pins are 0.024 x 0.084 um and the four clock and reset pins 0.024 x 0.400 um. The die is 185.652 x
155.520 um (specification, section 6.1), and the GDS of run 15 has the same box as its LEF (run 32).


=============================
3  Clocks and Insertion Delay
=============================

The clocks are given in Table 3. They are asynchronous, and every path between them passes a synchronizer or an
asynchronous FIFO inside the block.

.. table:: Table 3. Clocks

   ========  ==============  =============  =================  ================
   Clock     Func period     Shift period   Setup uncertainty  Hold uncertainty
   ========  ==============  =============  =================  ================
   core_clk  1162.8 ps       10 ns          35 ps              10 ps
   host_clk  2000 ps         10 ns          60 ps              10 ps
   ========  ==============  =============  =================  ================

The core clock's insertion delay, which the NIC balances with the MAC, is limited to 350 ps at SS (the README's
targets table). On the routed block of release 1.1 (run 29) it is 338.0 ps at SS on sign-off's parasitics, with a
mean over all sinks of 290.8 ps and the earliest sink at 258.0 ps; it was 356.1 ps on run 23 and 382.4 ps on run
15. The port budgets of section 5 count from the mean clock arrival that the constraints take for each clock, which
is 269.8 ps for core_clk and 120.7 ps for host_clk at SS on the release's views. The registers that face the
block's ports must therefore be clocked that much later than the block's clock pins. The timing models give the
spread of arrivals as clock-tree paths, 224.8 to 311.4 ps for core_clk and 63.2 to 117.9 ps for host_clk at SS.
Both sets come from ``scripts/read_views.sh`` on the release's views, every step of which passed
(runs/28_release_1_1.rst).


============
4  Resets
============

Each domain has its own active-low reset, given in Table 4. A reset is asserted asynchronously, enters a two-stage
synchronizer in its own domain and resets the registers synchronously, so both clocks must run while either
reset is low, and a reset must stay low for at least 8 ns (four host_clk cycles). Inputs close with ready = 0
before the logic behind them is reset. The full behaviour is given in the interface specification, section 12,
and the specification, section 4.2.

.. table:: Table 4. Resets

   ==========  ========  =======================================================  ==================================
   Reset       Domain    Clears                                                   Ports during and after
   ==========  ========  =======================================================  ==================================
   core_rst_n  core_clk  Counters (a 128-cycle sweep), fire queue, lanes, header  Event, ack and command ports not
                         queue, resend FIFO and delay, both FIFOs, decoder        ready until the sweep ends. An
                                                                                  offered host event is kept
   host_rst_n  host_clk  Both FIFOs, host event port, decoder                     Host ports not ready until both
                                                                                  sides are out of reset. Core
                                                                                  ports keep working
   ==========  ========  =======================================================  ==================================

In the constraints each reset pin has an input delay of 0 ps, a maximum delay of one period of its domain to the
synchronizer, and no hold check.


==================
5  Port Budgets
==================

The NIC must meet the outside share of every port budget, given in Table 5 (specification, section 5.1, and the
functional constraints for the scan ports). Budgets count from the mean clock arrival of section 3, minimum
delays are 0 ps, every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. table:: Table 5. Port budgets

   =========================  ========  ============  =============  ================
   Ports                      Clock     Period        Outside (max)  Left inside
   =========================  ========  ============  =============  ================
   Host commands and events   host_clk  2000 ps       800 ps         1140 ps
   Counter events and acks    core_clk  1162.8 ps     580 ps         547.8 ps
   Transmit ports             core_clk  1162.8 ps     465 ps         662.8 ps
   Scan chains 0 to 13, func  core_clk  1162.8 ps     348.84 ps      778.96 ps
   Scan chains 14, 15, func   host_clk  2000 ps       600 ps         1340 ps
   Scan ports, shift          both      10 ns         3000 ps        6940 ps or more
   =========================  ========  ============  =============  ================

Every data and handshake port is registered at the pin. Read through a timing model under a top, with the outside
registers clocked at the middle of the model's clock-tree arrivals, run 15's views show up to 61.2 ps more setup
slack and 41.9 ps more hold slack at SS than the block's own timing of its netlist and parasitics (run 32). On run
12's views most of the difference went when the block was timed without its 5% derates (run 31), so the model
carries no derate, and the top must keep that margin or time the block flat.


====================
6  Modes and Scan
====================

The block has two modes, set by ``scan_enable``. In func (0) core_clk runs at 860 MHz and host_clk at 500 MHz,
and in shift (1) both run at 100 MHz. The constraints of each mode are in ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the timing models are written in func mode only.

Scan is full, in 16 chains on the south edge. Chains 0 to 13 (``scan_in[0]`` to ``scan_in[13]``) are on core_clk
and chains 14 and 15 on host_clk. Each chain is clocked by one domain, and within a domain the chains differ in
length by at most one flop. A bit taken from ``scan_in[N]`` leaves ``scan_out[N]`` uninverted after as many shift
clocks as the chain has flops. The final netlist has 11,597 flops on its chains. The tester holds both resets
inactive while the chains shift.


6.1  Scan chains
----------------

The chains of the final database are given in Table 6. Each chain shifts on the rising edge of its clock while
``scan_enable`` is 1, and its flush polarity is the value that ``scan_out[N]`` shows once the chain has been
flushed with 0 at ``scan_in[N]``. The flops of every chain, in shift order and with the polarity at each flop, are
in the scan view ``scatter_engine.scan``, and ``scripts/read_views_scan.py`` checks that view and this table
against the netlist.

.. table:: Table 6. Scan chains

   =====  ===========  ============  ========  ======  ==============
   Chain  Scan-in      Scan-out      Clock     Length  Flush polarity
   =====  ===========  ============  ========  ======  ==============
   0      scan_in[0]   scan_out[0]   core_clk  736     0
   1      scan_in[1]   scan_out[1]   core_clk  736     0
   2      scan_in[2]   scan_out[2]   core_clk  736     0
   3      scan_in[3]   scan_out[3]   core_clk  736     0
   4      scan_in[4]   scan_out[4]   core_clk  736     0
   5      scan_in[5]   scan_out[5]   core_clk  736     0
   6      scan_in[6]   scan_out[6]   core_clk  736     0
   7      scan_in[7]   scan_out[7]   core_clk  736     0
   8      scan_in[8]   scan_out[8]   core_clk  736     0
   9      scan_in[9]   scan_out[9]   core_clk  736     0
   10     scan_in[10]  scan_out[10]  core_clk  736     0
   11     scan_in[11]  scan_out[11]  core_clk  736     0
   12     scan_in[12]  scan_out[12]  core_clk  735     0
   13     scan_in[13]  scan_out[13]  core_clk  735     0
   14     scan_in[14]  scan_out[14]  host_clk  648     0
   15     scan_in[15]  scan_out[15]  host_clk  647     0
   =====  ===========  ============  ========  ======  ==============


======================================
7  Reserved Tracks and Clock Layers
======================================

One in four M6 and M7 tracks belongs to the NIC's datapath. Counted from the kit's first track at 0.016 um with a
pitch of 0.064 um, every track whose index is 3 modulo 4 is reserved, so the reserved M6 tracks lie at
y = 0.208 + 0.256 k um and the reserved M7 tracks at x = 0.208 + 0.256 k um from the block's origin. The block
must be placed in R0 with its origin on a multiple of 0.064 um in both directions, so that these lines fall on
the top's tracks.

The block keeps the tracks free in three ways. The rule script rebuilds the M6 and M7 track grids without them
and lays a routing obstruction of one wire width (0.032 um) over each across the whole die. The power grid puts
its M5 to M8 via stacks on the middle track of each group of three free tracks. The abstract obstructs M6 and M7
only between reserved tracks, a wire spacing short of them. On run 15's LEF (run 32) 607 of 2,430 M6 tracks and
725 of 2,901 M7 tracks are reserved, none of them is obstructed and every other track is. The rule check found no
block wire on a reserved track on run 15's routed block (README).

Core clock nets above the last buffer level route on M6 and M7, apart from pin access.
``flow/scatter_engine/clock_routes.tcl`` holds their guides to M6 and M7 before detailed routing, and the routing
stage routes them first. On run 15 (the release's databases), 9 of 58 such nets still carry short wires off those
layers near a pin, and 11 of 60 on run 19. The routing stage now closes M2 to M5 away from their pins while it routes
them, which left none of 60 off M6 and M7 on the routed database of run 21 and on the finished block of run 22, whose
ECO round holds these nets' cells in place (README).


=================
8  Power
=================

The supply pins VDD and VSS are straps on M9, 1.6 um wide at a pitch of 10.24 um, running north to south over the
core height. Run 15's abstract has 18 of each. The grid below them is given in Table 6 (``flow/lib/pdn.tcl`` and
the specification, section 7).

.. table:: Table 6. Power grid

   ========  ======================================================================
   Layer     Use
   ========  ======================================================================
   M1, M2    Rails along the rows
   M5        Straps 0.120 um wide at a 3.072 um pitch, reaching the memories' M4 pins
   M6, M7    Via stacks from M5 to M8 only, on unreserved tracks
   M8        Straps 1.6 um wide at a 5.12 um pitch
   M9        Straps 1.6 um wide at a 10.24 um pitch, the supply pins
   ========  ======================================================================

The static IR drop limit is 3% per rail at SS, or 18.9 mV at 0.63 V, for the block and the NIC's grid together,
because their drops add. The block's own drop, from its M9 pins, is 1.81% (11.4 mV) on run 15 with the workload
activity and the memories at their stated power (README), so the NIC's grid down to those pins may take 1.19%
(7.5 mV) on each rail. The figure is an estimate, because the memories' power is taken as stated.


========================================
9  Estimates and Typical-only Memories
========================================

The memories' Liberty has a typical view only. Timing through them is derated by 10% at every corner, so every
setup, hold and clock figure that includes a memory path, the counter loop among them, is an estimate. The IR drop
rests on the stated memory power (2.0 mW per 256x128 and 1.0 mW per 128x64). The memories have no layout in the
GDS, so DRC and LVS of the top see them as empty cells.


=========================================
10  Rule Script and Check at the Top
=========================================

The manufacturability rules are applied by ``flow/scatter_engine/rules.tcl``, sourced in OpenROAD with the
database loaded. The block's flow sources it after the floorplan and again in every session that places,
legalizes or routes, because the padding lives in the session only. The script sets ``set_routing_layers -clock
M6-M7``, rebuilds the reserved tracks and pads clock gates and cells with six or more signal pins by one site on
each side. Note that it lays the reserved-track obstructions over the whole die of the database that it is sourced
on, so on a top level they also close those tracks to the NIC's own datapath, and the top must lift them where its
datapath runs. Before detailed routing the
top sources ``flow/scatter_engine/clock_routes.tcl``, runs ``hold_clock_guides`` and ``close_lower_layers`` on
``[upper_clock_nets]``, routes those nets first in a pass of their own, and then removes the obstructions that
``close_lower_layers`` returned, as ``flow/lib/route_clock.tcl`` does. The other nets are then routed in a new
session, because the router keeps the obstructions that it has read.

The check is run from the block's repository on any routed database::

   RULES_DB=top.odb openroad -no_init -no_splash -threads 4 -exit scripts/check_rules.tcl

It prints one line per item, marked PASS, MISS or FAIL, and exits with 0, 1 on a miss and 2 when it could not run.
It traces the core clock from the database's port ``core_clk``. On a top level that holds the block as its
abstract, the block's instance is reported as not judged, because its M6 and M7 obstructions are not wires, and
the NIC's datapath on the reserved tracks counts as shapes on them. The block's own wires are judged on its routed
database.


===================
11  Reading Views
===================

``scripts/read_views.sh`` reads the hand-off views once as a top level would: the abstract with the kit's
technology LEF in OpenROAD, the GDS in KLayout, each Liberty under a one-instance top with the budgets of Table 5,
and the netlist with its SPEF, each corner in an OpenSTA session of its own. Its report gives the figures of
sections 2 and 7, the GDS box against the LEF size, and the worst slack of each port group from the model and the
block side by side. ``VIEWS_DIR``, ``VIEWS_GDS`` and ``VIEWS_OUT`` move its inputs and report. A step that cannot
run ends it with a FAIL line and a nonzero exit. Run 31 read run 12's views with it, and run 32 run 15's.

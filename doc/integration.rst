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
free for the NIC's datapath, which crosses the block. These notes describe release 2.0, a new layout of the
block by the whole flow, which is signed off and passes the block's own checks. Every figure below comes from the
sign-off run and the own checks of that build and from the reading of its views by ``scripts/read_views.sh``
(section 11), unless another source is named. Section 12 gives what changes for the top against release 1.2.


===========
1  Views
===========

The hand-off views are written by ``make views`` into ``build/scatter_engine/views/``, and the GDS by the final
stage into ``build/scatter_engine/final/``. They are listed in Table 1.

.. table:: Table 1. Hand-off views

   ===========================  ===============================================================================
   File                         Content
   ===========================  ===============================================================================
   scatter_engine.gds           Layout with the kit's cells. The three memory masters are empty cells
   scatter_engine.lef           Abstract, with supply pins on M9 and the reserved M6 and M7 tracks left open
   scatter_engine_SS.lib        Late timing model at SS, 0.63 V, 100 C, for setup
   scatter_engine_SS_early.lib  Early timing model at SS, for hold
   scatter_engine_TT.lib        Late timing model at TT, and ``scatter_engine_TT_early.lib`` its early model
   scatter_engine_FF.lib        Late timing model at FF, and ``scatter_engine_FF_early.lib`` its early model
   scatter_engine.v             Netlist, with fill, decap and tap instances
   scatter_engine.spef          OpenRCX parasitics of the routed database
   scatter_engine.scan          Scan chains, with their flops in shift order and the polarity at each (section 6.1)
   scatter_engine.sdc           Functional constraints as written by the timer
   ===========================  ===============================================================================

Each timing model is written in a session of its own with only its corner loaded, from the block's delays with
the 5% derates on cells and nets and the 10% derate on the memories in force. A model cell has one arc for each
pin, so each corner has two models with the same cell and pins. The late model gives the late delays and the
setup arcs, and the early model the early clock-to-output delays with the same input arcs. Both are read for one
corner, the late model as the maximum library and the early one as the minimum library (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA). The clock-to-output arcs are set to the block's own delays at the 10 fF port
load of section 5. The top must not derate the block's cell again, so its derate on that cell is 1.0, early and
late, whatever it sets elsewhere.


1.1  Parasitics and cells without timing
------------------------------------------

Every driver whose net has a load has parasitics in the SPEF. The 127 drivers without them are drivers whose
net has no load, given in Table 2. The netlist also holds 92,371 physical cells without a Liberty view and
without connections, given in Table 3, which a timer takes as black boxes. The view reading fails on a driver
without parasitics that has a load, and on a cell without a Liberty view that is not an unconnected fill, decap
or tap cell.

.. table:: Table 2. Drivers without parasitics

   =====  ==================================================================================================
   Count  Drivers
   =====  ==================================================================================================
   92     Outputs of the clock tree's dummy load cells (``clkload0`` to ``clkload91``), which load the tree
   20     Memory read bits 59 to 63 of the four counter RAMs, which nothing reads (the counter word has 59 bits)
   4      Memory read bits 126 and 127 of the two list RAMs, which nothing reads
   11     Unread input bits ``ack_data[30:27]`` and ``counter_event_data[31:25]``
   =====  ==================================================================================================

.. table:: Table 3. Cells without a Liberty view

   ======  =========================================================
   Count   Kind
   ======  =========================================================
   39,025  Fill (``FILLER*``)
   47,835  Decap (``DECAP*``)
   5,511   Well tap (``TAPCELL*``)
   ======  =========================================================


==========
2  Pins
==========

The pins are placed by edge as given in Table 4. Horizontal edges carry their pins on M5 and vertical edges on M4,
each pin on a track of its layer. The counts are those of the specification, section 6.3, and the LEF has the same
counts on the same layers.

.. table:: Table 4. Pins by edge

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
155.520 um (specification, section 6.1), and the GDS has the same box as the LEF.


=============================
3  Clocks and Insertion Delay
=============================

The clocks are given in Table 5. They are asynchronous, and every path between them passes a synchronizer or an
asynchronous FIFO inside the block.

.. table:: Table 5. Clocks

   ========  ==============  =============  =================  ================
   Clock     Func period     Shift period   Setup uncertainty  Hold uncertainty
   ========  ==============  =============  =================  ================
   core_clk  1162.8 ps       10 ns          35 ps              10 ps
   host_clk  2000 ps         10 ns          60 ps              10 ps
   ========  ==============  =============  =================  ================

The core clock's insertion delay, which the NIC balances with the MAC, is limited to 350 ps at SS. On sign-off's
parasitics at SS it is 347.7 ps to the latest sink, with a mean over all sinks of 301.7 ps and the earliest sink at
271.5 ps, and the skew is 76.2 ps.

The port budgets of section 5 count from a reference register of each clock, the register whose clock arrival
lies nearest the mean of all the clock's registers, at its late arrival in setup checks and its early arrival in
hold checks. The registers that face the block's ports must be clocked at those arrivals, given in Table 6 on the
views' parasitics. The timing models give the spread of arrivals as clock-tree paths, with the derates in force.

.. table:: Table 6. Clock arrivals that the port budgets count from (ps)

   ======  ========  ============  =============  ==============  ===================
   Corner  Clock     Mean arrival  Early, late    Model's tree    Reference register
   ======  ========  ============  =============  ==============  ===================
   SS      core_clk  279.9         257.9, 301.8   228.3 to 341.6  ``gen_lane[3].u_lane.current_explicit_ranks[33]``
   SS      host_clk  115.9         105.0, 126.8   65.0 to 129.4   ``u_host_interface.u_command_fifo.gen_entry[2].word[6]``
   TT      core_clk  222.0         205.1, 239.0   178.8 to 275.9  ``u_list_scheduler.done_entry[11]``
   TT      host_clk  88.2          80.4, 96.0     50.8 to 100.9   ``u_host_interface.u_command_fifo.gen_entry[4].word[103]``
   FF      core_clk  192.5         178.0, 206.9   152.8 to 242.7  ``gen_lane[0].u_lane.current_explicit_ranks[25]``
   FF      host_clk  74.1          67.8, 80.4     43.6 to 86.8    ``u_host_interface.beat_data[3]``
   ======  ========  ============  =============  ==============  ===================


============
4  Resets
============

Each domain has its own active-low reset, given in Table 7. A reset is asserted asynchronously, enters a two-stage
synchronizer in its own domain and resets the registers synchronously, so both clocks must run while either
reset is low, and a reset must stay low for at least 8 ns (four host_clk cycles). Inputs close with ready = 0
before the logic behind them is reset. The full behaviour is given in the interface specification, section 12,
and the specification, section 4.2.

.. table:: Table 7. Resets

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

The NIC must meet the outside share of every port budget, given in Table 8 (specification, section 5.1, and the
functional constraints for the scan ports). Budgets count from the reference arrivals of Table 6, minimum delays
are 0 ps, every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. table:: Table 8. Port budgets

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

Every data and handshake port is registered at the pin. Read through the timing models under a one-instance top,
as section 1 gives them and with the outside registers clocked at the arrivals of Table 6, each port group's worst
slack is within 1.4 ps of the block's own timing of its netlist and parasitics at SS, TT and FF, in setup and
hold. The model is at most 1.4 ps optimistic in setup (host scan outputs at FF) and 1.3 ps in hold (core scan
inputs at TT), and at most 0.6 ps pessimistic in hold (host and host scan outputs at FF). It is nowhere
pessimistic in setup. These residues were not traced path by path. The model takes the wire from each port to its
first cell without the port driver's slew, and adds an output's load through its driver's table, and either can
account for differences of this size. The reading fails where a model is more than 5 ps optimistic.


====================
6  Modes and Scan
====================

The block has two modes, set by ``scan_enable``. In func (0) core_clk runs at 860 MHz and host_clk at 500 MHz,
and in shift (1) both run at 100 MHz. The constraints of each mode are in ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the timing models are written in func mode only.

Scan is full, in 16 chains on the south edge. Chains 0 to 13 (``scan_in[0]`` to ``scan_in[13]``) are on core_clk
and chains 14 and 15 on host_clk. Each chain is clocked by one domain, and within a domain the chains differ in
length by at most one flop. A bit taken from ``scan_in[N]`` leaves ``scan_out[N]`` uninverted after as many shift
clocks as the chain has flops. The final netlist has 11,626 flops on its chains. The tester holds both resets
inactive while the chains shift.


6.1  Scan chains
----------------

The chains of the final database are given in Table 9. Each chain shifts on the rising edge of its clock while
``scan_enable`` is 1, and its flush polarity is the value that ``scan_out[N]`` shows once the chain has been
flushed with 0 at ``scan_in[N]``. The flops of every chain, in shift order and with the polarity at each flop, are
in the scan view ``scatter_engine.scan``, and ``scripts/read_views_scan.py`` checks that view and this table
against the netlist.

.. table:: Table 9. Scan chains

   =====  ===========  ============  ========  ======  ==============
   Chain  Scan-in      Scan-out      Clock     Length  Flush polarity
   =====  ===========  ============  ========  ======  ==============
   0      scan_in[0]   scan_out[0]   core_clk  738     0
   1      scan_in[1]   scan_out[1]   core_clk  738     0
   2      scan_in[2]   scan_out[2]   core_clk  738     0
   3      scan_in[3]   scan_out[3]   core_clk  738     0
   4      scan_in[4]   scan_out[4]   core_clk  738     0
   5      scan_in[5]   scan_out[5]   core_clk  738     0
   6      scan_in[6]   scan_out[6]   core_clk  738     0
   7      scan_in[7]   scan_out[7]   core_clk  738     0
   8      scan_in[8]   scan_out[8]   core_clk  738     0
   9      scan_in[9]   scan_out[9]   core_clk  738     0
   10     scan_in[10]  scan_out[10]  core_clk  738     0
   11     scan_in[11]  scan_out[11]  core_clk  738     0
   12     scan_in[12]  scan_out[12]  core_clk  738     0
   13     scan_in[13]  scan_out[13]  core_clk  737     0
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
only between reserved tracks, a wire spacing short of them. In the LEF 607 of 2,430 M6 tracks and 725 of 2,901 M7
tracks are reserved, none of them is obstructed and every other track is. The rule check finds no block wire on a
reserved track of the finished block.

Core clock nets above the last buffer level route on M6 and M7, apart from pin access.
``flow/scatter_engine/clock_routes.tcl`` holds their guides to M6 and M7 before detailed routing, and the routing
stage routes them first with M2 to M5 closed away from their pins, then again any net that strays below M6 away
from its own pins. On the finished block none of the 58 such nets is off M6 and M7.


=================
8  Power
=================

The supply pins VDD and VSS are straps on M9, 1.6 um wide at a pitch of 10.24 um, running north to south over the
core height. The abstract has 18 of each. The grid below them is given in Table 10 (``flow/lib/pdn.tcl`` and the
specification, section 7).

.. table:: Table 10. Power grid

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
because their drops add. The block's own drop, from its M9 pins, is 1.81% (11.4 mV) with the workload activity
and the memories at their stated power, so the NIC's grid down to those pins may take 1.19% (7.5 mV) on each
rail. The figure is an estimate, because the memories' power is taken as stated.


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
technology LEF in OpenROAD, the GDS in KLayout, each pair of timing models under a one-instance top with the
budgets of Table 8, and the netlist with its SPEF, each corner in an OpenSTA session of its own. It checks the
scan view and Table 9 against the netlist, and fails on a copy of the scan view with two flops swapped. Its report
gives the figures of sections 1.1, 2, 3 and 7, the GDS box against the LEF size, and the worst slack of each port
group from the models and the block side by side. ``VIEWS_DIR``, ``VIEWS_GDS`` and ``VIEWS_OUT`` move its inputs
and report. A step that cannot run ends it with a FAIL line and a nonzero exit.


=================
12  Release 2.0
=================

Against release 1.2, release 2.0 changes the function of the block and every view, because the block was laid
out again. No port, port width, clock, mode or scan port changes.


12.1  Function
--------------

A nack whose descriptor is reserved sends no header, and the block posts a NACK_RESERVED host event instead, with
type 0, the descriptor address in bits [12:4] and the rank in bits [21:13] (interface specification, sections 6.4
and 7). A NACK_RESERVED for address 0 and rank 0 is a beat with every bit 0, so a host driver must not take a zero
word for an empty entry.

The counter-event and ack ports each take one word a cycle when successive words name counters of different banks
(interface specification, section 9). A fenced descriptor drains at up to two headers a cycle, and the descriptors
after it are not held while fewer than three fenced descriptors wait in the queue (interface specification, section
8.2). In the testbench's workload run the first header of a list leaves 14 core cycles after the event that fires
it, within the 20 cycles of the interface specification, section 9.


12.2  Views
-----------

Every pin keeps its edge, layer and size, and most signal pins move along their edge, as given in Table 11. The
top must place its connections to the block again. The moves are measured between the global-placement databases
of the two releases, where the pins are placed, and no pin moves after that stage in release 2.0. The supply pins
do not move.

.. table:: Table 11. Pin moves against release 1.2

   =========================  ====  =====  =================
   Port group                 Pins  Moved  Largest move (um)
   =========================  ====  =====  =================
   ``ack_data``               32    10     0.864
   ``ack_ready``              1     0      0.000
   ``ack_valid``              1     0      0.000
   ``core_clk``               1     0      0.000
   ``core_rst_n``             1     0      0.000
   ``counter_event_data``     32    0      0.000
   ``counter_event_ready``    1     0      0.000
   ``counter_event_valid``    1     0      0.000
   ``host_clk``               1     0      0.000
   ``host_cmd_tdata``         128   127    46.176
   ``host_cmd_tlast``         1     1      3.744
   ``host_cmd_tready``        1     1      2.784
   ``host_cmd_tvalid``        1     1      3.072
   ``host_event_tdata``       64    61     52.032
   ``host_event_tready``      1     1      30.624
   ``host_event_tvalid``      1     1      30.816
   ``host_rst_n``             1     0      0.000
   ``scan_enable``            1     1      0.096
   ``scan_in``                16    8      1.920
   ``scan_out``               16    11     43.296
   ``tx0_data``               128   125    39.552
   ``tx0_ready``              1     1      4.704
   ``tx0_valid``              1     1      4.128
   ``tx1_data``               128   126    38.304
   ``tx1_ready``              1     1      6.336
   ``tx1_valid``              1     1      6.336
   =========================  ====  =====  =================

The chain lengths are given in Table 9. Chains 0 to 11 and chain 13 are two flops longer than in release 1.2 and
chain 12 three flops longer, and chains 14 and 15 keep their lengths, so the chains hold 11,626 flops against
11,597. Release 1.2 had 736 flops on chains 0 to 11, 735 on chains 12 and 13, 648 on chain 14 and 647 on chain 15.
The flops and their order on each chain are those of the new scan view, and the flush polarity stays 0 on every
chain.

The timing models changed with the layout, and the top must read the new ones with the new arrivals of Table 6.
The worst slack through the models of release 1.2 and release 2.0 is given in Table 12 for the port groups at SS
whose release 1.2 figures are known. The other port groups at SS and every port group at TT and FF were not
compared figure by figure.

.. table:: Table 12. Worst slack through the timing models at SS (ps)

   ==========================  =============  =============  ============  ============
   Ports                       Setup, 1.2     Setup, 2.0     Hold, 1.2     Hold, 2.0
   ==========================  =============  =============  ============  ============
   Host inputs                 769.6          871.8          63.2          67.2
   Host outputs                795.8          970.6          103.9         78.7
   Counter-event inputs        184.4          189.0          47.7          66.7
   Counter-event outputs       388.1          379.7          119.0         126.3
   Ack inputs                  122.8          119.7          60.5          65.6
   Transmit outputs            479.9          471.7          93.0          87.7
   Core scan outputs           358.5          390.5          102.6         123.5
   ==========================  =============  =============  ============  ============

30 Layout checks
================

1. Checks
---------

Three scripts check the targets of the specification that the sign-off command does not measure on the
layout: the manufacturability rules on the routed block, the core clock's skew and insertion delay, and the
SLVT share and utilization. Each reads one database in a fresh OpenROAD session, prints one line per figure
marked PASS, MISS, NOTE or FAIL, and exits with 0 when every figure passes, 1 on a miss and 2 when it could
not run (no database, no clock tree, no detailed routing, an unreadable file or setting). A missing database
is a failure, never a skip. The database defaults to the final stage's, which did not exist during this run,
so every run below names its database explicitly.

The checks and their limits are listed in Table 1.

.. table:: Table 1. Checks

   ===================  ===================  =================================================  ====================
   Script               Database variable    Measures                                           Limit
   ===================  ===================  =================================================  ====================
   check_rules.tcl      RULES_DB             core_clk nets above the leaf level on M6 and M7    pin access within
                                                                                                1.0 um of a pin
   check_rules.tcl      RULES_DB             wires, vias, supply shapes, fill and pins on the   none
                                             reserved M6 and M7 tracks
   check_rules.tcl      RULES_DB             free site on each side of every clock gate and     one site (0.054 um)
                                             cell with six or more signal pins
   check_clock.tcl      CLOCK_DB             core_clk skew at SS                                80 ps
   check_clock.tcl      CLOCK_DB             core_clk insertion delay at SS                     350 ps
   check_clock.tcl      CLOCK_DB             host_clk skew and insertion delay at SS            reported only
   check_cells.tcl      CELLS_DB             SLVT share of standard cells                       25%
   check_cells.tcl      CELLS_FLOORPLAN_DB   utilization at the floorplan stage                 52% +/- 3 points
   ===================  ===================  =================================================  ====================

The definitions behind the figures are the following.

- A core_clk net is above the leaf level when every pin that it drives is the input of a buffer or
  inverter. The network is traced from the core_clk port through buffers, inverters and clock gates, so
  nets below a clock gate count too. A net that drives a register, latch, macro or clock-gate clock pin,
  or any other cell, is a leaf net.
- On such a net every wire segment, patch and via must lie on M6 or M7, or lie below M6 and inside a box
  1.0 um larger on every side than one of the net's own pins. Any shape on M8 or above is a miss.
- The reserved tracks are every fourth track (index 3 modulo 4, counted from the kit's first track at
  0.016 um, pitch 0.064 um), read from the settings of flow/scatter_engine/rules.tcl as text. The stored
  track grids are compared with the kit's full grid and must leave out exactly these tracks. A shape is on
  a reserved track when it overlaps the band of one wire width (0.032 um) centred on the track, which is
  the obstruction that the rules script lays there. Signal and clock wires (segments, patches, via
  enclosures), supply wires and vias, metal fill and block pins are checked.
- The padding rule is read as one site on each side that no logic cell uses. A site that is empty, holds
  fill (LEF class CORE SPACER, the filler and decap cells) or a tap, or lies past the end of the row,
  counts as free, because none of these has a signal pin. A pin-dense cell has six or more pins that are not
  supplies, clock pins included.
- Clock sinks are the clock pins of every register and latch and every macro input that the clock reaches
  (the register files' wclk has no timing check, so it is not among OpenSTA's registers and is added). Clock
  gates are tree nodes, not sinks. Insertion delay is the latest late arrival of the rising edge and skew
  the spread of the late arrivals, both timed with the functional constraints, their 5% derate, propagated
  clocks and the slow corner's Liberty as the flow loads it (flow/lib/common.tcl). Parasitics come from
  estimate_parasitics -placement with the platform's RC, or from a SPEF named by CLOCK_SPEF, which must
  annotate every driver.
- The SLVT share counts standard cells, ties included, and leaves out taps, fill and macros.
  Utilization counts those cells, taps and macros over the core area, as sign-off does. The floorplan-stage
  figure is held to 52% within the 3-point tolerance of the floorplan check, and the figure of the
  database given is reported.


2. Runs on the placed block
---------------------------

The checks were run on the databases of run 08. The results are listed below.

==================  =========================================  =====================================================
Check               Database                                   Result
==================  =========================================  =====================================================
check_cells.tcl     place (run 08), floorplan                  SLVT 0.33% (139 of 42,564) PASS; floorplan-stage
                                                               utilization 56.9% MISS; database 55.6% reported
check_clock.tcl     place (run 08)                             could not run, exit 2: no clock tree
check_rules.tcl     none                                       not run: no routed database exists
==================  =========================================  =====================================================

The floorplan-stage utilization of check_cells.tcl counts the floorplan
database, with its scan flops and the 8,551 scan-input ties that exist
until the chains are stitched, so it reads 56.9%. scripts/check_floorplan.tcl
holds the starting utilization to the synthesized cell area and the macros
over the core instead (52.1%, PASS). The two definitions are not reconciled
yet, and the check_cells miss stands until they are.

3. Not checked
--------------

check_rules.tcl and check_clock.tcl have not run on a routed or clock-tree
database of the block, and this record does not show their bad inputs in
tests/cases/layout/ failing them.

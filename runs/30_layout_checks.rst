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
  annotate every driver that has a load.
- The SLVT share counts standard cells, ties included, and leaves out taps, fill and macros.
  Utilization counts those cells, taps and macros over the core area, as sign-off does. The floorplan-stage
  figure is held to 52% within 3 points, which allow for the taps, ties and scan flops that the floorplan
  stage adds to the synthesized cells, and the figure of the database given is reported.

2. Databases
------------

The project's clock tree, route and final stages had not been built when the checks were run, so the default
database was missing and every check gave FAIL with exit 2 on it. To run the clock and routing checks on a
full-size layout all the same, the flow's own stage scripts were run into the scratch folder build/checks at
4 threads. flow/lib/cts.tcl was run on a copy of an earlier place database (53,883 standard cells), and
flow/lib/route.tcl on that tree with detailed routing stopped after its first pass (-droute_end_iter 0,
18,765 router violations left), because a full route had only reached its second pass after two hours.
OpenRCX with the platform's rcx_patterns.rules then gave a SPEF. These scratch databases stand in for the
missing stages only here, and their figures are not the block's results.

The databases read are listed in Table 2.

.. table:: Table 2. Databases

   ================  ==================================================================  ===========================
   Name              Source                                                              Content
   ================  ==================================================================  ===========================
   floorplan         build/scatter_engine/floorplan of run 08, copied                    52,100 cells, 14 macros
   place             build/scatter_engine/place of run 08, copied                        42,564 cells, no tree
   scratch tree      flow/lib/cts.tcl on an earlier place database                       1,804 clock buffers
   scratch route     flow/lib/route.tcl on the scratch tree, first routing pass only     56,260 nets with wires
   scratch SPEF      extract_parasitics on the scratch route                             56,441 nets
   ================  ==================================================================  ===========================

3. Results
----------

The checks gave the results of Table 3 on these databases. Exit 2 marks a check that could not judge the
database, which is the intended outcome on a database without a tree or without routing.

.. table:: Table 3. Results

   ================================  ==============  ================================================  ====
   Check                             Database        Figures                                           Exit
   ================================  ==============  ================================================  ====
   all three, no database named      (final)         cannot read build/scatter_engine/final            2
   check_rules.tcl                   place           tracks and padding pass, clock layers and         2
                                                     track use not judged (no routing)
   check_clock.tcl                   place           no clock tree (core_clk drives 3,662 pins)        2
   check_cells.tcl                   place           SLVT 0.33%, floorplan utilization 56.9%           1
   check_clock.tcl                   scratch tree    skew 121.4 ps, insertion 426.0 ps (estimate)      1
   check_rules.tcl                   scratch route   127 of 319 upper clock nets off M6 and M7,        1
                                                     no shape on a reserved track, padding clear
   check_clock.tcl                   scratch route   skew 123.7 ps, insertion 381.4 ps (SPEF)          1
   ================================  ==============  ================================================  ====

The lines that miss on the scratch route read::

    MISS  clock layers above the leaf level    319 nets, 6822.3 um on M6 and M7, 14351 pin-access shapes (728.8 um) within 1.0 um of a pin; 0 unrouted, 127 with shapes elsewhere
          delaynet_32_core_clk: 12 shapes (105.31 um) on M4, M3, M5, M4-M5, M3-M4, M5-M6, up to 50.17 um from a pin
          delaynet_54_core_clk: 73 shapes (90.72 um) on M4, M5, M3, M4-M5, M5-M6, M3-M4, up to 16.70 um from a pin
    MISS  core_clk skew                        123.7 ps (at most 80)
    MISS  core_clk insertion delay             381.4 ps (at most 350)

Of the 127 clock nets, 110 carry more than 1 um of M3 to M5 away from their pins, 813.6 um in all against
6,822.3 um on M6 and M7, and 11 reach more than 10 um from a pin. Most of it is M5 with its vias to M6. The
global router's own guides already hold these layers: delaynet_32_core_clk has 6 guides on M5, 8 on M4 and 4
on M3 against 1 on M6. The clock layer range that the rules script sets is therefore not held by global
routing for these nets, which include the tree builder's delay-buffer nets and the core_clk port net. This is
a finding for the route stage, and it should be confirmed on the project's own route.

The clock figures come from the stock tree that the flow builds until the designed trunk exists. The latest
sinks sit in the header queue at the east edge, the earliest beside the host band and the transmit ports. The
placement estimate reads 44.6 ps more insertion delay than the extracted SPEF. It times every clock net with
the platform's clock wire resistance of 51 ohm/um, about four times that of M6 and M7.

The floorplan database holds 6,770 um2 in 52,100 standard cells, 123 um2 of taps and 6,822 um2 of macros,
which is 56.9% of the core and misses 52% +/- 3. Of the cell area, 400 um2 (1.7 points) are 9,147 tie cells,
8,551 of which hold scan inputs until the chains are stitched in the gpl stage, and without the ties the
figure is 55.2%.
The floorplan check reads the starting utilization differently, as the synthesized netlist's cell area and
the macros over the core, and passes it at 52.1% (5,746.9 um2 of cells). The two checks therefore disagree on
the same target, and the specification should say which reading it means. The place database reads 55.6%.

4. Bad inputs
-------------

Each script in tests/cases/layout/ reads LAYOUT_DB, damages a copy and writes it to DAMAGED_DB. The results
before and after are given in Table 4.

.. table:: Table 4. Bad inputs

   =============================  ==============  =====================================  =====================================
   Script                         Base            Before                                 After
   =============================  ==============  =====================================  =====================================
   clock_on_m3.tcl                scratch route   127 nets off M6 and M7                 128, clknet_5_18__leaf_core_clk_regs
                                                                                         first with 226.75 um on M3
   wire_on_reserved_track.tcl     scratch route   0 shapes on reserved M6 and M7         1 on M6 (y = 73.168 um) and 1 on M7
                                                  tracks, PASS                           (x = 87.504 um), MISS
   padding_removed.tcl            scratch route   3,832 of 3,832 sides clear, PASS       3 blocked (AO222x2, OA222x2, ICGx1),
                                                                                         MISS
   slvt_swap.tcl                  place           SLVT 0.33%, PASS                       SLVT 35.54% (14,990 cells swapped),
                                                                                         MISS
   clock_buffer_delayed.tcl       scratch tree    skew 121.4 ps, insertion 426.0 ps      skew 206.3 ps, insertion 511.0 ps
   =============================  ==============  =====================================  =====================================

clock_on_m3.tcl takes the net from CLOCK_NET, here a net that passed before, and rewires it on M3 from its
driver to each of its 24 loads. clock_buffer_delayed.tcl swaps the core_clk buffer with the most register
clock pins (clkbuf_leaf_363_core_clk_regs, 11 pins) for HB4xp67_ASAP7_75t_R, and its registers then arrive
last::

    MISS  core_clk skew                        206.3 ps (at most 80)
          latest     511.0 ps  u_header_queue.gen_bank[0].u_bank.link[233]$_DFFE_PP_/CLK

Because the scratch tree already misses both clock limits, that case shows the figures moving, not a pass
turning into a miss. The clock check has not yet been seen to pass.

The floorplan check's own bad input (tests/cases/floorplan/damage.tcl on the place database) was read by
check_rules.tcl too. Its full M6 track grid gave a miss (the grid keeps all 569 reserved tracks), and its VDD
strap gave a miss on the M7 track at x = 87.504 um, which is reported even without signal routing::

    MISS  reserved track grid M6               569 of 2278 Y tracks reserved (index 3 mod 4 from 0.016 um); grid keeps 569 reserved, leaves out 0 others, 0 off the kit's grid
    MISS  no shape on reserved M7 tracks       1 of 6161 shapes (1 supply wire, 6160 supply via), signal routing not read

The fill case of the padding rule was run on a copy of the place database filled by filler_placement, where
all 2,762 sides read as fill, and padding_removed.tcl, which deletes the fill in the way, turned 3 of them into
misses.

5. Not run
----------

- The checks have not been run on the project's own cts, route and final databases, which did not exist.
  Every figure on the scratch tree and route comes from an older netlist, a routing stopped after its first
  pass and a single run of the tree builder, and has to be taken again on the real stages.
- The clock check was run with the placement estimate and with one SPEF from OpenRCX. Sign-off's extracted
  parasitics were not used.
- The final stage's fill command lists RVT fillers only. Run on a copy of the place database,
  filler_placement stopped with DPL-0050 (No fillers found for LVTN), so the fill test above used the fillers
  of all three flavours. The final stage is expected to stop the same way.
- The padding check reads cell placement only. Whether the router keeps the padded sites free of pin access
  of other cells is not checked.
- Cells and macros whose own layout reaches M6 or M7 would need a shape check of their own. None of the
  masters in use has such shapes, and the check fails if one appears.

43 Release 2.0 from an empty build folder
=========================================

1. Runs
-------

Release 2.0 was signed off by run 42 on a build folder whose stages had run in runs 39 to 41. Run 43 builds the
release again from nothing, runs 44 and 45 try the routing stage's clock pass with two kinds of guides, and run 46
builds the layout with the second kind. The
late lanes of run 41's tree were traced on the databases of runs 38 and 41. The runs are listed in Table 1.

.. table:: Table 1. Runs

   =====  ===========================================================================================
   Run    What ran
   =====  ===========================================================================================
   43     A clean clone of commit 5601bad (the release 2.0 record, with the stage inputs of commit
          84c5a25) by ``make signoff SIGNOFF_ARGS=--release`` at 8 threads in an empty build folder
   44     ``scripts/clock_guides_trial.tcl`` on run 41's global route database, stock guides, 3 threads
   45     The same with ``TRIAL_STRAIGHTEN=1``, guides on the pin tree of each detoured net, 3 threads
   46     A clone of commit 2ce41bc with ``runs/46_clock_guides.patch`` applied (the same guides in the
          routing stage's ``hold_clock_guides``), run 43's build folder through the global route, and
          ``make signoff`` at 8 threads from the routing stage on
   =====  ===========================================================================================

2. Clean build
--------------

Run 43 built every stage from an empty build folder and passed. Of the 26 files compared with runs 39 to 41's
(the synthesized netlist, every stage's databases, the six Liberty models, the abstract, netlist, scan and SDC
views, the SPEF view and the GDS), 24 are equal byte for byte. The SPEF view differs only in its date line, and the
GDS only in the dates of its BGNLIB and BGNSTR records (10,336,152 records compared). Sign-off and the own checks
read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  drc          3 of 3 items passed, 417 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  core_clk skew                        76.2 ps (at most 80)
    PASS  core_clk insertion delay             347.7 ps (at most 350)
    0 of 6 own checks failed

The release 2.0 figures of ``runs/38_release_2_0.rst`` therefore come from committed files alone. The make run
took 2 h 39 min, with the stage times of Table 2. The clock traces of section 3, runs 44 and 45 and a local CI run
of commit 8101203 ran beside it from the global route on, so its steps from the global route to the reroute took
10 to 36% longer than in runs 39 and 40.

.. table:: Table 2. Stage times of run 43 (s)

   ==========================  ==========
   Step                        Time (s)
   ==========================  ==========
   synth (with the unit map)   95
   floorplan                   57
   gpl (with shift check)      425
   place (with shift timing)   377
   cts (with shift timing)     318
   groute                      530
   route, clock pass           428
   route, second clock pass    497
   route, other nets           1,692
   eco (with extractions)      1,981
   reroute (with extraction)   1,706
   swap                        347
   final and gds               21
   views                       374
   sign-off                    about 480
   own checks                  about 230
   ==========================  ==========

3. Late lanes
-------------

In run 41 the latest core clock sinks are in the lanes (347.7 ps at ``gen_lane[3].u_lane.destination_offset[1]``),
about 30 ps later than run 38's latest (317.1 ps), though the clock tree stage's own report gives both trees the
same latest network latency (290.5 and 291.4 ps). The difference comes from the routing. ``scripts/clock_nets.tcl``
on each run's final database and sign-off's SS parasitics gives each upper clock net's routed length against the
rectilinear spanning tree of its pins, and its wire delay from the driver's output to the latest load. The nets
that it marks, routed over 1.5 times their pin tree, are listed in Table 3 with run 41's pin tree.

.. table:: Table 3. Detoured upper clock nets (sign-off's SS parasitics)

   ==============================  ==========  ==================  ==================
   Net                             Tree (41)   Run 38              Run 41
   ==============================  ==========  ==================  ==================
   clknet_0_clock_trunk_net_1      72 um       135.6 um, 14.9 ps   168.1 um, 21.7 ps
   clknet_2_2_0_clock_trunk_net_1  87 um       97.2 um, 8.2 ps     208.5 um, 45.7 ps
   clknet_4_4_0_clock_trunk_net_1  96 um       96.7 um, 15.4 ps    151.4 um, 33.6 ps
   net19025 (net18860 in run 38)   73 um       111.7 um, 15.9 ps   112.9 um, 15.5 ps
   ==============================  ==========  ==================  ==================

``clknet_2_2_0_clock_trunk_net_1`` runs from its driver at (141.6, 43.1) um, right of the column of four rank RAMs
(x from 123.1 to 139.8 um), to ``clkbuf_4_8_0`` and ``clkbuf_4_9_0`` left of it, under which lie the latest sinks.
Its global route in run 39 goes up M7 to y = 97 um, past the top of the column, and back along M6, and the clock pass
follows the guides. Run 38's guide crossed the column between two of its macros. The route costs the two
subtrees 37.5 ps (arrival at ``clkbuf_4_8_0/A`` 226.3 ps against 180.6 ps at the driver's output), and
``clknet_4_4_0`` costs its subtree 18 ps more than in run 38. Why the global router chose these routes was not read.

4. Guides on the pin tree
-------------------------

``scripts/clock_guides_trial.tcl`` runs the routing stage's clock pass (``hold_clock_guides``, the M2 to M5
windows, ``detailed_route``) on a global route database, extracts the clock nets and reports the late arrival at
each leaf buffer's input at SS. With ``TRIAL_STRAIGHTEN=1``, a net whose guides leave its pins' bounding box by more
than 3 um first gets new guides, an L of M6 and M7 for each edge of its pins' spanning tree and a stack over each
pin. Run 44 repeats the release's clock pass and run 45 marks the four nets of Table 3. The results are compared
in Table 4.

.. table:: Table 4. Clock pass on run 41's global route database

   ==============================  ===============  ===============
   Figure                          Run 44 (stock)   Run 45 (tree)
   ==============================  ===============  ===============
   clknet_0_clock_trunk_net_1      168.1 um         71.6 um
   clknet_2_2_0_clock_trunk_net_1  208.5 um         88.1 um
   clknet_4_4_0_clock_trunk_net_1  151.4 um         93.2 um
   net19025                        112.9 um         73.3 um
   Router violations               0                0
   Earliest leaf buffer input      203.3 ps         188.1 ps
   Latest leaf buffer input        249.0 ps         200.4 ps
   Spread at leaf buffer inputs    45.7 ps          12.2 ps
   ==============================  ===============  ===============

The arrivals are on the trial's own extraction of the clock nets alone.

5. Whole build with guides on the pin tree
------------------------------------------

Run 46 took the change into the routing stage (``runs/46_clock_guides.patch``, which marks the same four nets) and
built the rest of the flow on it. The second clock pass found no stray net and took 7 s. Sign-off passed with 29
checks, and the figures are compared with run 43's in Table 5.

.. table:: Table 5. Release 2.0 flow against guides on the pin tree

   =======================================  ==============  ==============
   Figure                                   Run 43          Run 46
   =======================================  ==============  ==============
   Core skew after routing (extracted)      86.7 ps         40.3 ps
   Setup slack after routing, func          -53.2 ps        -25.9 ps
   Setup slack after the ECO round          -5.5 ps         -3.1 ps
   Core skew (clock check)                  76.2 ps         40.0 ps
   Core insertion delay (clock check)       347.7 ps        279.6 ps
   Leaf drivers slowed for skew             64              0
   Setup slack, func (sign-off)             +3.0 ps         +0.4 ps
   Hold slack, FF (sign-off)                +4.1 ps         +3.5 ps
   Routed wire                              455,008 um      454,030 um
   Power (workload)                         74.61 mW        74.57 mW
   Sign-off                                 PASS, 29        PASS, 29
   Own checks failed                        0 of 6          1 of 6 (rules)
   =======================================  ==============  ==============

The rule check of run 46 fails on ``clknet_leaf_62_clock_trunk_net_1``, 0.34 um of M5 up to 1.74 um from its pins,
which the reroute stage had routed again on lifted guides and which strayed again, as ``runs/38_release_2_0.rst``
foresaw. The same net strayed in run 40, where the guide lift mended it. The change is not in the flow: release
2.0's layout stands as signed off, and the guides on the pin tree, with a mend for that stray net, are for the next
layout change. The timing models of such a layout would carry about 68 ps less clock insertion delay, which a top
balanced to release 2.0 would have to take up.

5. Not done
-----------

- The guides on the pin tree are not in the flow. Their whole build (run 46) fails the rule check on one stray
  leaf net, whose mend was not tried, and its setup margin is 0.4 ps.
- Why the global router took the long routes of Table 3 was not read.
- The stray clock wires after signal routes, the obstruction form's violations, the DRT-1231 stops and the
  comparison of the timing models with release 1.2's stay as ``runs/38_release_2_0.rst`` lists them.

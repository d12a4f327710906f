25 Clean checkout of the leaf-driver clock
==========================================

1. Run
------

Run 25 is a clean clone of commit a84461d, the clock structure of run 24, in an empty folder beside the project,
built with ``make signoff SIGNOFF_ARGS=--release`` at 8 threads. Two stages stopped on faults of the flow, and
each was fixed in the clone by a fast-forward to the fixing commit before make went on from the stage that had
stopped. Neither fix changes an input of an earlier stage, and make reruns a stage only when the content of its
inputs changes, so the build stands for a clean clone of commit a45924c. Such a clone was not built.

- The ECO round stopped in repair_design on run 24's database, 20 minutes before run 25 reached it. The fix
  (commit 36ea3e4, ``runs/24_leaf_drivers.rst``, section 5) was in the clone before its ECO round began.
- The reroute stage stopped with ``invoked "return" outside of a proc``, because this was the first ECO round
  to end without a router violation, and the stage's path for that case had never run. It now writes the
  database and exits (commit a45924c), and ``make signoff SIGNOFF_ARGS=--record`` went on from that stage.

The release sign-off was not run. Sign-off refuses a release whose figures have not been recorded by a run of
their own (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``),
and the recorded figures were run 23's, which this structure moves (global-route wire +3.3%). This run is
therefore the recording run, and release 1.1 has not been made.

The stages through global routing equal run 24's report by report. The stage times are listed below.

.. table:: Stage times of run 25

   ==========================  ========
   Step                        Time (s)
   ==========================  ========
   synth                       159
   floorplan                   108
   gpl (with shift check)      734
   place (with shift timing)   670
   cts (with shift timing)     498
   groute                      975
   route, clock pass           971
   route, other nets           3,245
   eco (with extractions)      3,754
   reroute (with extraction)   246
   swap                        549
   final and gds               41
   views                       366
   sign-off (last check)       959
   own checks                  about 360
   ==========================  ========

2. Sign-off
-----------

The sign-off command passed every check but electrical, which failed on slew at FF in both modes::

    FAIL  electrical   11 of 13 items passed, 315 s
            fail slew/func/FF: 19 pins over; worst _52758_/A2 0.3356 ns (at most 0.32), _52763_/A2 0.3355 ns (at most 0.32)
            fail slew/shift/FF: 19 pins over; worst _52758_/A2 0.3356 ns (at most 0.32), _52763_/A2 0.3355 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL scatter_engine (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 19 pins are loads of one net, net16128, with 108 loads, driven by an SLVT BUFx24 that the placement stage
put at (47.9, 16.1) um. None of them was over the limit on the wires that the ECO round extracted before its
repair, so the net came over after the round routed it again. The swap stage found the driver without a faster
flavour::

    swap: slew round 1, 23 pins over the limit, 3 drivers swapped
    swap: slew round 2, 19 pins over the limit, 0 drivers swapped

The lock item was judged with the locked limits beside the clone and passed, and so did the die-area goal. The
record item wrote the run's figures to ``runs/signoff.csv``.

The project's own checks gave::

    PASS  scan_flush
    PASS  reset_check
    FAIL  rules (exit 1, log build/own_checks/rules.log)
    MISS  clock layers above the leaf level    59 nets, 3149.9 um on M6 and M7, 4777 pin-access shapes (168.1 um) within 1.0 um of a pin; 0 unrouted, 1 with shapes elsewhere
    PASS  clock
    PASS  cells
    PASS  floorplan

The rule check names the net::

    clknet_4_15_0_clock_trunk_net_1: 3 shapes (0.15 um) on M5, M5-M6, up to 4.43 um from a pin

It is a third-level net of the tree, and the reserved tracks and the padding pass. Why the clock pass left a
via and 0.15 um of M5 about 4 um from a pin, outside the 0.4 um windows, was not read in this run.

3. Clock
--------

The clock check passes at SS on sign-off's parasitics, the skew by 0.1 ps::

    NOTE  core_clk sinks                       10315 register, 18 macro; arrivals 258.1 to 338.0 ps, mean 290.9 ps
    PASS  core_clk skew                        79.9 ps (at most 80)
    PASS  core_clk insertion delay             338.0 ps (at most 350)

The arrivals at each depth are given below against the budget of the specification, section 6.5, from a probe
outside make on the final database with sign-off's SS parasitics. Each budget figure is the arrival at the
input of the next part, summed from the parts above it.

.. table:: Table 2. core_clk arrivals against the budget, SS, extracted (ps)

   =====================================  =======  =======  =======  ===========
   Input of                               Least    Median   Latest   Budget
   =====================================  =======  =======  =======  ===========
   Root buffer                            101.1    101.1    101.1    95
   First tree level                       127.2    131.5    131.5
   Second tree level                      155.7    160.3    161.4
   Third tree level                       183.5    188.7    219.9
   Cluster buffers (120)                  213.6    222.9    263.7    215
   Leaf drivers (1,264)                   241.2    257.5    301.5    255
   Register and memory clock pins         258.1    284.0    338.0    300
   =====================================  =======  =======  =======  ===========

The median of the leaf drivers is that of the 914 gates (251.6 ps for the free-register buffers, 258.4 ps for
the memory buffers). The median path keeps within 16 ps of the budget at every part. The latest sinks are 38 ps over it, and the
spread comes from the tree and not from the leaf drivers: one third-level buffer is reached 31 ps after the
median, and the latest cluster buffer 41 ps after it, where the placement estimate had 11 ps. The leaf drivers
and their clusters take 26.5 ps at the median and 36.5 ps on the latest path. The trunk takes 6 ps more than budgeted. Against
run 23 the insertion delay fell by 18.1 ps and the skew by 48.1 ps.

4. Views and against run 23
---------------------------

``scripts/read_views.sh`` read run 25's views after the sign-off run, and every step passed::

    PASS  LEF read with the technology LEF
    PASS  GDS read in KLayout
    PASS  Liberty SS under a one-instance top
    PASS  Netlist and SPEF SS with the functional constraints
    PASS  Comparison of the model with the block

(five more lines, the other corners, also PASS). The constraints' mean core_clk arrival at SS is 269.9 ps and the
Liberty view's clock-tree paths span 224.9 to 311.4 ps, as given in the integration notes.

The placed block with its clock tree is ``runs/25_placement.png`` and the routed block ``runs/25_routing.png``,
both drawn by ``make pictures`` from run 25's build.

The figures of run 25 are compared with run 23's below, at SS on sign-off's parasitics unless marked.

.. table:: Table 3. Figures of runs 23 and 25

   =======================================  ==============  ==============
   Figure                                   Run 23          Run 25
   =======================================  ==============  ==============
   Core skew (clock check)                  128.0 ps        79.9 ps
   Core insertion delay (clock check)       356.1 ps        338.0 ps
   Mean core arrival                        --              290.9 ps
   Setup slack, func                        +0.07 ps        +0.44 ps
   Hold slack (FF)                          +2.5 ps         +4.1 ps
   Port skew (sign-off)                     49.6 ps         38.7 ps
   Clock slew at TT                         49.4 ps         36.2 ps
   Worst signal slew                        318.6 ps        335.6 ps (FF)
   Placed cells                             58,125          59,105
   Standard cell area                       8,980.0 um2     9,069.5 um2
   Routed wire                              443,160 um      454,404 um
   Power (workload)                         75.56 mW        74.51 mW
   Clock power                              7.17 mW         6.10 mW
   IR drop                                  1.81%           1.81%
   SLVT share                               2.46%           3.12%
   Router violations after the ECO round    1               0
   =======================================  ==============  ==============

The new structure wins 48.1 ps of skew over the tree of run 23 and 18.1 ps of insertion delay, and its ECO
round starts from -9.2 ps of setup on the routed block against -36.8 ps. The cost is 980 more placed cells,
mostly gate copies, free-register leaf buffers and hold buffers, and 2.5% more wire.

5. Open and not checked
-----------------------

- Electrical fails on 19 slew pins of net16128 at FF, and the rule check on one upper clock net with 0.15 um
  of M5. Both are listed in ``signoff/pending`` and need another ECO round or routing change, so the block is not
  signed off.
- The skew passes by 0.1 ps. The spread comes from the tree above the cluster buffers (section 3), not from the
  leaf drivers.
- Release 1.1 was not made, since the release run needs the figures that this run recorded.
- The clock levels of section 3 come from a probe outside make.
- The clock check's new list of the earliest sinks was not run on a bad input of its own.

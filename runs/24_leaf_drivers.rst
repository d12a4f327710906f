24 Leaf drivers for every sink
==============================

1. Cause
--------

Run 23 missed the core skew limit by 48.0 ps and the insertion delay limit by 6.1 ps. Three causes were read on
its final database. The earliest sink, the first stage of the core reset synchronizer at 228.1 ps, hung on a
fifth-level net of the tree, a cluster buffer and a clock gate above the latest sink. A gated register was
reached through a leaf buffer and its gate, and a free register through the leaf buffer alone, so the two kinds
arrived about one gate delay apart. Below the trunk the latest path passed five tree levels, a leaf buffer of
57.1 ps with 14 loads and a gate of 42.7 ps.

The clock check's new list of the earliest 50 sinks, run on run 23's final database with its sign-off SPEF,
shows the cause of the spread. The first sink, at 228.1 ps, lies eight cells from the port on the fifth-level
net clknet_5_6. The other 49, from 239.2 ps, are free registers nine cells from the port on six leaf nets of
the tree (20 of them on clknet_leaf_9). A gated register lies ten cells from the port.

2. Structure
------------

The clock script now makes every register and memory clock pin hang below exactly one leaf driver that it places
itself. Gated registers keep their gate, cloned per cluster. Free registers are cut into clusters in the same way
and each cluster gets a buffer that matches the gate of the same strength. Each memory gets a buffer beside its
pins. The tree builder sees only a stand-in flop at each leaf driver, and after the tree each driver takes its
stand-in's place. A driver that the builder hung on a branch net moves to the nearest net of the last level.
The clock check now lists the earliest 50 sinks with their net and the number of cells from the port.

The Liberty views at SS gave the pairs below, at 40 ps of input slew, which is why each free cluster gets the
buffer of its gate's strength.

.. table:: Table 1. Delay of gates and matched buffers at SS (ps, 10 and 20 fF)

   =====================  =======  =======
   Cell                   10 fF    20 fF
   =====================  =======  =======
   ICGx2_ASAP7_75t_SL     37.0     58.6
   BUFx2_ASAP7_75t_SL     41.5     63.0
   ICGx3_ASAP7_75t_SL     32.6     47.2
   BUFx3_ASAP7_75t_SL     33.6     48.0
   ICGx4_ASAP7_75t_SL     31.3     42.5
   BUFx4f_ASAP7_75t_SL    29.6     40.5
   =====================  =======  =======

3. Tree-stage trials
--------------------

The sizes of the leaf clusters and of the builder's clusters were chosen from six trials of the tree step alone,
each from run 23's placed database at 4 threads outside make, judged by ``scripts/check_clock.tcl`` on the
placement estimate. The same check gives 132.1 ps of spread and 422.1 ps of insertion delay on run 23's own tree,
against 128.0 and 356.1 ps on its sign-off parasitics, so the estimate reads high by about 65 ps on the insertion
delay, mostly on the trunk.

.. table:: Table 2. Tree-stage trials, SS, placement estimate

   =====  ===============  ===============  ============  ========  ==========
   Trial  Leaf clusters    Builder          Leaf drivers  Spread    Insertion
   =====  ===============  ===============  ============  ========  ==========
   23     20 in 24 um      20 in 24 um      --            132.1 ps  422.1 ps
   A      20 in 24 um      20 in 24 um      1,153         74.0 ps   371.3 ps
   B      20 in 24 um      30 in 40 um      1,153         102.1 ps  387.7 ps
   C      20 in 24 um      15 in 24 um      1,153         76.0 ps   373.6 ps
   D      16 in 20 um      20 in 24 um      1,374         84.4 ps   382.0 ps
   E      16 in 20 um      15 in 20 um      1,374         55.4 ps   353.8 ps
   F      20 in 24 um      20 in 24 um      1,153         74.0 ps   371.3 ps
   =====  ===============  ===============  ============  ========  ==========

Trial A had no move of early drivers, and one free leaf buffer hung four buffers below the root. The first
version of the move counted the builder's dummy loads as tree buffers and moved 554 drivers in trials C to E,
which were run again; the table gives the second runs. Trial F is trial A with the move, and trial E was taken.
Trial B's builder made one level fewer, but its cluster buffers drove up to 30 stand-ins over 40 um and were up to
100 ps apart.

4. Clock stage and global route
-------------------------------

Run 24 is ``make groute`` of this structure from run 23's placed database, whose stages through placement are
unchanged. The clock stage gave the arrivals below at each depth, on the placement estimate.

.. table:: Table 3. core_clk arrivals at the input of each depth, SS, placement estimate (ps)

   =====  ==============================  =======  =======  =======  =======
   Depth  Cells                           Count    Least    Median   Latest
   =====  ==============================  =======  =======  =======  =======
   3      Root buffer                     1        131.6    131.6    131.6
   4      First tree level                2        160.6    161.0    161.0
   5      Second tree level               4        190.8    196.8    196.9
   6      Third tree level                16       222.3    230.2    234.0
   7      Cluster buffers                 120      253.8    268.7    280.7
   8      Leaf drivers                    1,264    279.3    303.2    318.6
   9      Register and memory clock pins  10,333   298.4    330.9    353.8
   =====  ==============================  =======  =======  =======  =======

The leaf drivers are 914 clock gates, 336 free-register buffers (one a copy made where a leaf net came out
20.0 um wide) and 14 memory buffers. The tree builder hung two
of them on branch nets, a gate copy of lane 0's lookup gate and the free-register buffer at the south-west
corner, which holds the core reset synchronizer; both moved to the last level, 7.4 and 35.7 um away. Depths 0 to
2 are the trunk. The tree builder's dummy loads (nine at depth 7 and 76 at depth 8) are left out.

The check gives the same spread and insertion delay on the clock stage's database as on trial E, 55.4 and
353.8 ps, so the repairs after the tree moved no clock cell. The earliest 50 sinks all lie nine cells below the
port, the first of them at 298.4 ps on a leaf net of lane 1's job gate.

The clock stage and global route compare with run 23's as below. Global routing needed 14 extra iterations
against 10, and ended without overflow in 1,199 s against 859 s.

.. table:: Table 4. Clock stage and global route, run 23 against run 24

   ====================================================  ==============  ==============
   Figure                                                Run 23          Run 24
   ====================================================  ==============  ==============
   Clock-stage setup, placement estimate                 +1.3 ps         +3.6 ps
   Global-route setup before repair                      -148.2 ps       -175.4 ps
   Global-route setup and hold after repair              -17.5, -6.5 ps  -1.7, -2.4 ps
   Global-route wire                                     560,119 um      578,364 um
   Standard cells after global routing                   63,110          64,107
   Hold buffers after the clock stage                    810             1,104
   Hold buffers after global routing                     1,296           1,810
   of them on scan inputs                                320             203
   on data inputs                                        462             482
   on memory inputs                                      32              202
   on other pins                                         482             923
   Signal slew violations, clock stage                   305             464
   ====================================================  ==============  ==============

The memory inputs need more hold buffers because each memory clock now arrives with the registers, where it
was hung from the net above a leaf buffer, about one buffer delay earlier. The extra slew violations of the clock
stage are the enables of the gate copies, which number 914 against 706 and lengthen each enable net. The repair
at global routing leaves 15 against 26. On these figures the structure was taken to detailed routing in the
release run (run 25).

5. ECO round
------------

The build folder of run 24 was then taken on by ``nice make views``. Its ECO round stopped in repair_design::

    eco: gen_rank\[0\].u_rank_ram.write_data\[32\] buffers 1 loads over the slew limit at (91.5, 62.5)
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'eco_slew20871/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net gen_rank\[0\].u_rank_ram.write_data\[32\]

The round's own slew step had put a buffer at the rank memory's data pin, the net's only load, and held it
against change before repair_design ran, so repair_design could not buffer the wire in front of it. The
buffers are now held only after repair_design, before the hold and setup repairs that would take them out
(commit 36ea3e4). With that change the round passed repair_design and its repairs on the same database.

6. Not checked
--------------

The trials were judged on the placement estimate only. The wider trunk rule was not tried, for the reason given
in the specification, section 6.5.

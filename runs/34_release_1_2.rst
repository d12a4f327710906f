34 Release 1.2
==============

1. Runs
-------

Release 1.2 keeps release 1.1's RTL, constraints and layout and changes what chip integration receives: the
timing models, a scan view, the itemized parasitics, the unit picture, the path excerpts, the sign-off record
and the notes.

Run 33 is a sign-off run with ``--record`` on run 29's build folder (release 1.1), started before any of this
release's changes, so that ``runs/signoff.csv`` holds the release layout's figures in place of run 25's. It gave
SIGNOFF PASS with 28 checks passing and the record written (setup +1.18 ps, hold +4.1 ps, wire 454,220 um).

Run 34 is the release run: a clean clone of commit 37e5260 built by ``make signoff SIGNOFF_ARGS=--release`` at
8 threads in an empty build folder with the locked limits beside it, followed by ``scripts/read_views.sh`` on its
views. CI of the same commit (``.ci/run`` with an empty HOME, on a clone) passed its five steps in 750 s beside
the first stages of run 34.

Run 34 took 2 hours 31 minutes to the end of its own checks and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    PASS  clock
    PASS  cells
    PASS  floorplan
    0 of 6 own checks failed

Every one of the 94 figures of its sign-off report equals run 29's, apart from the RTL simulation's run time
(1.447 s against 1.66 s). The clock check read the same lines as run 29's::

    PASS  core_clk skew                        80.0 ps (at most 80)
    PASS  core_clk insertion delay             338.0 ps (at most 350)
    PASS  clock layers above the leaf level    59 nets, 3150.0 um on M6 and M7, 4777 pin-access shapes (168.1 um) within 1.0 um of a pin

``scripts/read_views.sh`` then read run 34's views from the same clone, and every one of its twelve steps passed::

    PASS  Comparison of the model with the block
    PASS  Drivers without parasitics and cells without timing
    PASS  Scan chains of the netlist against the scan view
    PASS  Scan view check failing on two swapped flops

2. Layout against release 1.1
-----------------------------

Run 34's stages repeat run 29's. Its synthesized netlist, its routed and ECO databases, its final database,
DEF and netlist, and the views' netlist, LEF and SDC are equal to run 29's byte for byte (``cmp``). Its extracted
SPEF files differ only in their ``*DATE`` line. Its GDS equals run 29's record by record with the dates of the
BGNLIB and BGNSTR records left out, compared by a short Python reading of the GDS records, which found a
difference in a copy of run 29's GDS with one bit changed. The layout of release 1.2 is therefore release 1.1's.

The stage times of run 34 are listed below, with CI beside its first stages.

.. table:: Table 1. Stage times of run 34

   ==========================  ========
   Step                        Time (s)
   ==========================  ========
   synth (with the unit map)   79
   floorplan                   56
   gpl (with shift check)      361
   place (with shift timing)   345
   cts (with shift timing)     273
   groute                      535
   route, clock pass           406
   route, second clock pass    482
   route, other nets           1,740
   eco (with extractions)      2,020
   reroute (with extraction)   1,166
   swap                        348
   final and gds               25
   views                       391
   ==========================  ========

3. Timing models
----------------

``write_timing_model`` sets the derates aside while it writes a model (OpenSTA's MakeTimingModel moves them out
of the constraints and back), so the models of release 1.1 carried no derate. A model written with the derates
loaded was equal line for line to one written with every derate at 1.0. Under a one-instance top they were up to
61.5 ps optimistic in setup and 41.3 ps in hold at SS against the block's own timing of its netlist and
parasitics (run 29's view reading).

The views stage now takes the delays in a session with the constraints' port drivers and loads, scales them by
the derates of ``constraints/func.sdc`` (5% on cells and nets, 10% on the memories) and writes them as SDF
(``flow/lib/delays.tcl``, ``flow/lib/sdf_derate.py``). The model session annotates them and writes a late model
from the late delays and an early model from the early ones (``flow/lib/liberty.tcl``). Four things had to be
found on the way, each by reading a path in both sessions:

- The SDF writer puts the port driver's delay into the wire from each input port (13.6 ps on host_clk at SS), and
  the top adds its own driver again. Those wires are left to the model session, which has no drivers.
- The model writer adds each output's load through its driver's own table. An annotated driver delay already
  holds the load, so it was counted twice, and the output readings moved by tens of ps. The output drivers are
  left to the timer.
- A model cell has one clock-to-output arc a pin, which the writer takes from the late delays, so hold at the
  outputs was optimistic by the difference of late and early delay. The early model is the late one with its
  output pins taken from a model written on the early delays, and the top reads it as the minimum library.
- The clock-to-output arcs then left out the output drivers' derates and the wire's share of the port load.
  ``flow/lib/liberty_finish.py`` moves each clock-to-output table so that at the 10 fF port load, with the pin's
  own capacitance that the top adds, it gives the block's own late or early delay (``delays.tcl`` reports them
  from the clock port's first load), and keeps the table's slope.

The block's port budgets count from the register nearest the mean clock arrival, at its late arrival in setup
checks and its early arrival in hold checks, for inputs and outputs alike. The view reading clocks the outside
registers of its one-instance top at those arrivals, read from the block's session at the same corner, so that
both sessions count from one point. Before, the top took the middle of the model's clock-tree paths, 30 ps
before the block's reference for host_clk at SS.

The view reading of run 34 passed all twelve steps. Each port group's worst slack through the models is within
2.0 ps of the block's own at every corner::

    Corner SS (some rows)  setup model    own    diff   hold model      own    diff
      host           in        769.6    768.4    +1.2         63.2     62.9    +0.3
      host           out       795.8    793.8    +2.0        103.9    104.5    -0.6
      counter_events in        184.4    183.3    +1.1         47.7     46.9    +0.8
      counter_events out       388.1    387.8    +0.3        119.0    118.1    +0.9
      acks           in        122.8    121.7    +1.1         60.5     59.9    +0.6
      transmit       out       479.9    479.6    +0.3         93.0     92.1    +0.9
      scan_core      out       358.5    358.2    +0.3        102.6    101.6    +1.0
    PASS  the model is nowhere optimistic by more than 5.0 ps

At TT and FF the largest differences are +2.0 ps of setup and +0.8 ps of hold. With release 1.1's models in
place of the new ones and the same reading, the comparison fails in 71 readings, by up to 78.8 ps of setup and
34.8 ps of hold at SS on the core scan outputs::

    FAIL  the model is optimistic by more than 5.0 ps in 71 readings: SS host in setup +19.3 ps, ...

4. Parasitics, scan view and paths
----------------------------------

The block session now lists every driver that the SPEF leaves without parasitics, with its kind, and every
instance without a Liberty view. On run 34's views the 128 drivers without parasitics all have no load: 93 outputs
of the clock tree's dummy load cells, 24 memory read bits that nothing reads and 11 unread input bits. The 92,286
instances without a Liberty view are unconnected fill (39,065), decap (47,710) and tap (5,511) cells. The 22
black boxes of the earlier readings were the first instances of 22 cell masters, which the timer names once
each. With the parasitics of one loaded net taken out of the SPEF, the step fails::

    SS driver _68642_/Y has loads and no parasitics
    FAIL  3 drivers or cells are of no named kind

``make views`` writes ``scatter_engine.scan`` from the final database, and the reading traces the chains in the
netlist on its own and checks them, and the chain table of the integration notes, against it::

    SCAN VIEW PASS 16 of 16 chains match, 11597 flops on chains, 0 faults
    SWAP TEST PASS the check exits 1 and names chain 8 positions 367 and 369

``scripts/report_paths.tcl`` read run 34's final database with its sign-off parasitics in one session for each
of func and shift at SS and FF, and its reports equal those read on run 29's build. Its worst slacks equal
sign-off's, +1.18 ps of setup at SS and +4.11 ps of hold at FF, apart from one shift-mode path at FF (section 7).
The excerpts are in ``runs/34_paths.txt``. The worst setup path runs from the header queue's read-class select,
which fans out to about 160 loads through two buffers and 84.7 ps of wire at a 256 ps slew into an eight-level
select tree. The worst hold path ends at a counter memory, whose 50 ps hold time comes from its typical view
without a derate, and whose clock arrives 32 ps after the launching register's. The counter's add-and-forward
loop is limited by the adder's carry chain and has 209.8 ps or more of setup slack in every bank. The port groups'
setup is set by the budgets, and the ack inputs have the least slack (+121.7 ps).

5. Picture
----------

Synthesis saves the design ahead of ABC, and a step of the synthesis stage maps every synthesized cell to its RTL
unit (``flow/lib/unit_map.tcl`` and ``unit_map.py``). Gates that ABC kept take their unit from their own name,
their ``src`` file or a generic gate that computes the same function over 4,096 random patterns. Gates that ABC
made take the majority unit of the generic gates between the same kept nets. The netlist is unchanged, byte for
byte. Cells added after synthesis take the unit of the first mapped cell that they drive. The picture of run 34's
clock-stage database, ``runs/34_placement.png``, has no cell without a unit, and the lane crossbar's 1,526 cells
lie between the list scheduler and the lanes::

    picture.py: 57474 cells, unit from the map 50720, traced downstream 5189, upstream 23, none 0
    picture.py: lane crossbar            1526
    picture.py: placed instances        62999

The routed block's picture equals run 28's, ``runs/28_routing.png``.

6. Against release 1.1
----------------------

The figures are compared below at SS on sign-off's parasitics unless marked.

.. table:: Table 2. Figures of releases 1.1 and 1.2

   =======================================  ==============  ==============
   Figure                                   Run 29 (1.1)    Run 34 (1.2)
   =======================================  ==============  ==============
   Core skew (clock check)                  80.0 ps         80.0 ps
   Core insertion delay (clock check)       338.0 ps        338.0 ps
   Setup slack, func                        +1.18 ps        +1.18 ps
   Hold slack (FF)                          +4.1 ps         +4.1 ps
   Routed wire                              454,220 um      454,220 um
   Power (workload)                         74.51 mW        74.51 mW
   Model against block, setup (worst)       +61.5 ps        +2.0 ps
   Model against block, hold (worst)        +41.3 ps        +1.0 ps
   Drivers without parasitics, itemized     no (128)        yes (128)
   Scan view                                none            16 chains
   Cells without a unit in the picture      5,282           0
   Sign-off                                 PASS            PASS
   =======================================  ==============  ==============

7. Not done
-----------

- The models' residue of up to 2.0 ps was not traced path by path. The models are read against the block's own
  timing on the views' OpenRCX parasitics, as the top would, and not against sign-off's extraction.
- The early model's input arcs are the late model's. Its hold arcs were measured, its setup arcs are not used.
- The models are written and read with OpenSTA only.
- About 600 cells of the picture may carry a neighbouring unit, and the crossbar's count is a lower bound.
- The path excerpts' session differs from sign-off by 5.3 ps on one shift-mode path at FF, because sign-off reads
  its own copy of the clock gate's Liberty.
- The skew meets 80 ps with no margin at 0.1 ps, as in release 1.1.
- Clock power was not measured.

32 View reading of run 15
=========================

1. Run
------

``scripts/read_views.sh`` read the hand-off views that ``make signoff`` wrote from run 15's final database (SHA-256
beginning d84b2bee, the second sign-off run of ``runs/15_eco_round.rst``), with ``constraints/func.sdc``. The views
of the first run (SHA-256 beginning a7adac16) were read as well and gave the same figures in every line below. It read the abstract with the kit's technology LEF in OpenROAD,
the GDS in KLayout, each Liberty in an OpenSTA session of its own under a one-instance top, and the netlist with its
SPEF, the kit's Liberty and the memories' typical view at SS, TT and FF with the functional constraints. Every step
passed. Run 15 is not signed off (``runs/15_eco_round.rst``), so these are not release views.

2. Results
----------

The abstract and the GDS agree on the outline and the pins, as these lines of ``read_views.rpt`` show::

   size      185.652 x 155.520 um
   signal pins 562
     east     M4       260
     north    M5        68
     south    M5        35
     west     M4       199
   reserved  M6: 607 of 2430 tracks reserved, 0 of them obstructed, 0 other tracks open
   reserved  M7: 725 of 2901 tracks reserved, 0 of them obstructed, 0 other tracks open
   empty cells 3: fakeram7_128x64, fakeram_256x128, fakeregfile_128x64
   PASS  GDS box matches the LEF size 185.652 x 155.520 um

The supply pins are 18 VDD and 18 VSS straps on M9. The GDS holds 42 layers, one of which (235/0) is not in the
kit's layer properties. Each model has the 562 signal pins. The clock-tree arrivals that the models carry, and the
mean arrivals that the block's constraints take, are listed below in ps.

======  ===========================  ===========================  ==============  ==============
Corner  core_clk in the model        host_clk in the model        core_clk mean   host_clk mean
======  ===========================  ===========================  ==============  ==============
SS      207.7 to 353.7               62.8 to 116.4                282.1           122.1
TT      166.3 to 283.4               50.6 to 91.5                 223.1           92.5
FF      145.3 to 247.6               44.5 to 78.9                 193.1           77.5
======  ===========================  ===========================  ==============  ==============

The worst slack per port group at SS is given below (ps). "Model" is the Liberty under the top with propagated
clocks and no derate, "block" is the netlist with its SPEF and the block's constraints with their 5% derates.

==================  ===============  ===============  ===============  ===============
Group at SS         Setup, model     Setup, block     Hold, model      Hold, block
==================  ===============  ===============  ===============  ===============
host in             840.4            779.2            58.2             67.6
host out            784.0            798.4            126.0            90.8
counter events in   207.6            153.7            100.4            62.5
acks in             154.8            94.9             100.9            66.8
transmit in         349.2            298.2            127.4            85.6
transmit out        444.5            438.0            129.9            116.3
scan, core, in      546.5            491.2            113.8            71.9
scan, host, out     1143.3           1158.4           174.6            135.4
==================  ===============  ===============  ===============  ===============

The model reads up to 61.2 ps more setup slack (host inputs) and up to 41.9 ps more hold slack (core scan inputs)
than the block at SS, and at FF up to 32.2 ps and 34.8 ps, because it carries no derate. Where the model reads less
(host outputs, host scan), the difference is at most 15.1 ps. Every port group meets its budget in both readings at
every corner, and the block's own worst port slacks are 94.9 ps of setup (acks in, SS) and 20.5 ps of hold (core
scan inputs, FF).

3. Not read
-----------

The views' own SDC was not read, since the block's sessions read ``constraints/func.sdc``. The resets and the
supply pins were not timed, and shift mode was not read, because the models are written in func mode only. Every
netlist session left 185 drivers without parasitics, which were not itemized, and took 22 fill and decap instances
as black boxes. Each model session warned of 4 inputs without an input delay and 46 unconstrained endpoints under
the one-instance top, which were not itemized either. The block's figures use the views' OpenRCX parasitics, not
sign-off's. Timing through the memories rests on their typical-only view and is an estimate.

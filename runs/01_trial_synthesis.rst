01 Trial synthesis
==================

1. Run
------

The whole RTL of design.json was synthesized at full size with LANES = 4
(``make synth``, Yosys 0.69 with read_slang, flattened). Flops were mapped to
DFFHQNx1 only, with DFFHQx4 and the other flops without a scan twin in
dont_use. ABC mapped for delay against the core period with LVT and RVT
Liberty at SS, and the carry chains went through a Kogge-Stone tree instead of
the kit's full-adder map.

The cell report (``build/scatter_engine/synth/cells.rpt``) gave these figures.

========================================  ==========
Figure                                    Value
========================================  ==========
cells                                     43,086
cells without buffers and ties            39,145
buffers                                   3,939
ties                                      2
flops                                     8,423
clock gates (ICGx1 from the RTL)          79
macros                                    12
LVT / RVT / SLVT cells                    13,281 / 29,793 / 0
standard cell area                        5,714.1 um2
========================================  ==========

2. Missing memories
-------------------

Only 12 of the 14 macros came out of synthesis::

    2  550.376   fakeregfile_128x64

``queue_bank`` reads ``read_data[63:0]`` of its ``queue_ram`` and folds
``read_data[127:64]`` into an unused XOR, so the optimizer removed both
``u_macro_high`` register files as cells with no load. The flow now sets the
keep attribute on every instance of the three memory masters before the
generic synthesis, because the floorplan, the power grid and the specification
count four queue register files. The second synthesis kept all 14 macros
(43,240 cells, 5,736.9 um2). The RTL still has to read the high half or state
why the register files hold only zeros there.

3. Core size
------------

The core follows from the trial cell area and the macro area (LEF outlines,
6,821.8 um2) at the specification's 52% utilization including macros:
(5,714.1 + 6,821.8) / 0.52 = 24,107 um2. The queue register files stand in one
column of four at the east edge (4 x 33.6 um = 134.4 um), which sets the
height at 141.48 um (524 rows). The width follows as 170.424 um (3,156 sites),
an aspect ratio of 1.20, against the plan's first estimate of about 170 x 145
um.

==============================  ==================
Item                            Value
==============================  ==================
core                            170.424 x 141.480 um
die (2.16 um margin)            174.744 x 145.800 um
core area                       24,111.6 um2
utilization at trial synthesis  52.0 %
==============================  ==================

Scan twins (SDFHx1 for DFFHQNx1) and one tie cell for each scan input and
each memory mask bit come on top of this at the floorplan stage. They are
counted in the placement records.

4. Not checked
--------------

Timing was not looked at in synthesis. ABC's delay target is the core period
without wire delay, so the placed runs judge it.

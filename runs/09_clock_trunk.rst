09 Clock trunk, tree settings and global routing
================================================

1. Run
------

The clock stage was rewritten around the designed trunk (``flow/scatter_engine/clock.tcl``) and tried on the
placed database of run 08 (commit 0c243dd RTL, 46,788 cells). Each tree setting was built in a scratch session at
three threads, and the arrivals at SS were read on placement parasitics with the clock nets' wire RC set to M6
and M7. The setting chosen was then taken through the whole clock stage and the new global-route stage at eight
threads. Nothing of this run is a result of the block, since the RTL changed afterwards.

2. Tree settings
----------------

The trunk stops lie on the line from the core_clk pin at (6.2, 0.2) um to the centroid of the 8,588 register clock
pins at (79.0, 73.3) um, 145.9 um apart. The settings tried and the arrivals that they gave are listed below.
"Memories on leaves" hangs each memory clock pin on the nearest leaf net, and "memory buffers" gives each memory a
buffer of its own driven from the net above that leaf.

=======  ======  =================================  ==================  ================  ==========  ========
Setting  Stops   Tree buffers, options              Memories            Registers (ps)    Memories    Buffers
=======  ======  =================================  ==================  ================  ==========  ========
trial    3       BUFx4, x8, x12f                    on leaves           315.0 to 383.4    361 to 421  --
a        3       BUFx8, x12f, clusters of 30        on leaves           313.3 to 406.2    370 to 467  991
b        3       BUFx4, x8, x12f, buffers 60 um     on leaves           331.9 to 404.1    385 to 440  1,706
c        2       BUFx12f, x16f                      memory buffers      288.5 to 357.1    327 to 356  1,030
d        2       BUFx4, x8, x12f                    memory buffers      302.9 to 359.5    336 to 365  1,720
e        2       BUFx16f, x24                       memory buffers      307.3 to 371.7    348 to 374  1,019
f        2       BUFx12f, x16f, clusters of 40      memory buffers      287.9 to 379.9    326 to 369  895
=======  ======  =================================  ==================  ================  ==========  ========

Every buffer is SLVT. The trunk's root reads 86.6 ps with three stops and 75.2 ps with two. A memory clock pin loads
25 fF, so on a leaf net it arrived up to 60 ps after that leaf's registers. Setting c was kept: 68.6 ps of spread and
357.1 ps of insertion on this estimate. The latest sinks are core_clk registers of the host interface at the west
edge, which the tree reaches back from the centroid.

The tree builder skips the trunk's nets (``CTS-0041 Net "clock_trunk_net_0" has 1 sinks. Skipping...``) and builds
below the root, with the 69 clock gates on the root as a tree of their own and a tree below each gate.

3. Clock stage and global routing
---------------------------------

The whole clock stage with setting c took 467 s. Setup repair left +0.0 ps and hold repair inserted 5,291 buffers
for 4,701 endpoints in func mode and 22 more in shift mode, with a hold margin of 10 ps, all on placement
parasitics.

Global routing found no overflow in 2 minutes 7 seconds. Of the 338 core_clk nets above the leaves, every guide
below M6 is a via stack at one of the net's own pins. The readings at SS and FF on global-route parasitics are given
below.

==============================================  =================  =================
Reading                                         Before repair      After repair
==============================================  =================  =================
func setup WNS / TNS (ps)                       -98.1 / -4,081.7   -27.9 / -228.1
hold WNS (ps)                                   -53.6              -11.1
hold buffers added                              --                 2,316 and 1
overflow                                        0                  0
==============================================  =================  =================

The worst setup endpoints before repair were the enables of the lanes' job clock gates (``gen_lane[3].u_lane.
u_job_gate.u_cell/ENA``, -98.1 ps). A gate's clock pin sits at the top of its branch, about 200 ps before its
registers' clock pins, so its enable path loses that much of the cycle. After repair the worst hold endpoint is
``resend_delay[8]`` (-11.1 ps). About 100 pins missed the 320 ps slew limit by up to 128 ps, because the stage did
not repair slew after routing. The stage now runs ``repair_design`` ahead of the timing repair and a last setup
pass after the hold repair.

4. Detailed routing and the ECO round
-------------------------------------

The detailed router finished this database at six threads in 50 minutes 21 seconds with no violation left
(``DRT-0199 Number of violations = 0``) and no antenna violation (the kit's cells carry no antenna data). On the
extracted wires (OpenRCX with the platform's rules) the block read -19.3 ps of setup (TNS -35.1 ps) and -4.6 ps of
hold in func mode, and +728.8 ps of setup and -4.6 ps of hold in shift mode.

The first ECO round extracted and repaired in one session. It inserted 207 hold buffers and swapped 3 cells, and its
detailed route then stopped on 2,631 broken nets (``checkConnectivity break, net tx0_valid``), because extraction
drops the router's patches from the wires. Extraction now runs in a session of its own. The second round, from that
SPEF, inserted 212 cells and stopped in the router's second pass with ``DRT-1231 Pin u_list_scheduler.gen_skid[0].
entry_address[3]$_DFF_P_/SE does not have access point``, a pin on a net that the round had not touched. That is
open, and the trial was stopped there.

5. Not checked
--------------

The tree settings were compared on the placement estimate with M6 and M7 wire RC for every clock net, and only
setting c was read on extracted parasitics. ``scripts/check_clock.tcl`` on the global-route database, which
estimates with the platform's clock wire RC of 51 ohm/um, read 102.4 ps of skew and 458.8 ps of insertion delay. On
the routed database with the extracted SPEF it read 110.7 ps of skew and 396.3 ps of insertion delay (registers
285.6 to 391.3 ps, memories 336.3 to 396.3 ps), so the placement estimate of the settings was about 40 ps short.

16 Release 1.0
==============

1. Run
------

Release 1.0 is commit 0cc4389. The commit was cloned into an empty folder
and built with one command, with FLOW_HOME set and no build folder::

    make signoff SIGNOFF_ARGS=--release

make ran every stage from synthesis to the hand-off views at 8 threads, then
one whole ``signoff run signoff/scatter_engine.toml --release`` and
``scripts/own_checks.sh``. It took 14,169 s (3 h 56 min) from start to the
last own check. Two trial runs of 6 threads shared the 15 cores for most of
that time, so the stage times below are longer than on an idle machine. CI
passed on the same commit in 1,517 s.

.. table:: Stage times of run 16

   =========================  ========
   Step                       Time (s)
   =========================  ========
   synth                      170
   floorplan                  119
   gpl (with shift check)     717
   place (with shift timing)  759
   cts (with shift timing)    570
   groute                     1,075
   route                      4,343
   eco (with extractions)     3,761
   swap                       546
   final and gds              49
   views (LEF, Liberty x 3)   382
   signoff run                about 1,230
   own checks                 about 470
   =========================  ========

2. Outcome
----------

Every report that the stages wrote, from the floorplan to the swap stage, is
equal byte for byte to run 15's, and so are the final DEF, the netlist, the
LEF, the three Liberty views and the SDC. The GDS and the SPEF differ only
in their date fields. Run 16 therefore repeats run 15 exactly, the views
read in run 32 are the release's views, and every figure of run 15 stands
for the release. The figures recorded in ``runs/signoff.csv`` were met again
(record 17 of 17).

The sign-off command gave::

    SIGNOFF FAIL scatter_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With ``--release`` an item under a pending row fails instead of staying
open. Clocks and electrical failed on exactly their pending items::

    fail slew/func/SS: 11 pins over; worst gen_lane[0].u_lane.u_lookup_gate.u_cell_leaf_14/ENA 0.4252 ns (at most 0.32)
    fail slew/func/TT: 106.8 ps (at most 60), gen_lane[1].u_lane.destination_address[8]$_DFF_P_/CLK; 3 of 11624 pins over

The lock check had nothing to compare in a folder without the locked
limits, and passes in CI in the project's checkout. Setup (+1.3 ps), hold
(+2.1 ps at FF), port budgets, IR drop (1.81%), DRC (no marker outside the
stock rules in 61 of 304 windows), LVS, equivalence, the rtl proof, the
gate-level simulations, coverage and mutants passed. The own checks gave::

    PASS  scan_flush
    PASS  reset_check
    MISS  clock layers above the leaf level    58 nets, 3191.0 um on M6 and M7, ...; 0 unrouted, 9 with shapes elsewhere
    MISS  core_clk skew                        145.2 ps (at most 80)
    MISS  core_clk insertion delay             382.4 ps (at most 350)
    PASS  cells
    PASS  floorplan

3. Open at release
------------------

The release is not signed off. Signal slew (11 pins at SS), clock slew at TT
(3 pins), core skew (145.2 ps), insertion delay (382.4 ps) and the clock
layers (9 of 58 nets) stay in ``signoff/pending`` of the release commit with
their causes. Skew and insertion delay have missed with three clock
structures (runs 09, 11 and 14). The causes of the two slew items were found
after the release, and run 17 records the changes and their figures.

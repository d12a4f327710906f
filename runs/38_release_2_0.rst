38 Release 2.0
==============

1. Runs
-------

Release 2.0 changes the function of release 1.2. A nack whose descriptor is reserved posts a NACK_RESERVED host
event instead of a header, the counter-event and ack ports take one word a cycle for counters that change bank by
bank, and a fenced descriptor drains at up to two headers a cycle without holding later descriptors. The RTL
changes are in ``rtl/list_scheduler.sv``, ``rtl/counter_bank.sv``, ``rtl/header_queue.sv`` and one connection of
``rtl/scatter_engine.sv``, and the block is laid out again by the whole flow. The ECO on release 1.2's layout
(runs 35 to 37, ``runs/35_release_2_0_eco.rst``) was not carried on. The runs are listed in Table 1, all at 8
threads.

.. table:: Table 1. Runs of release 2.0

   =====  ===========================================================================================
   Run    What ran
   =====  ===========================================================================================
   38     A copy of commit 931be25 (the NACK_RESERVED change alone) built by ``make views`` in an
          empty build folder, then ``signoff run`` and ``scripts/own_checks.sh`` on it
   39     A clean clone of commit 4446f0b (with both repairs) built by ``make signoff
          SIGNOFF_ARGS=--record`` in an empty build folder. Commits afcc16f and b2c9aaf were brought
          into the clone before its reroute stage, which stopped three times on DRT-1231 and was
          stopped in its third attempt
   40     Run 39's build folder up to the ECO round, taken on by make at commit 58d0a0b from the
          reroute stage through ``make signoff SIGNOFF_ARGS=--record``
   41     Run 40's build folder taken on by make at commit cb439a5 from the swap stage through
          ``make signoff SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``
   42     The release run: a clean clone of commit 84c5a25, which holds run 41's record, with run 41's
          build folder, by ``make signoff SIGNOFF_ARGS=--release``. No stage's inputs had changed, so
          make rebuilt nothing and ran the sign-off and the own checks
   =====  ===========================================================================================

Run 38 gave SIGNOFF PASS (29 checks, its figures within the record's 2% of release 1.2's), but the rule check
failed on two clock nets above the leaves with wire below M6, 2.61 um of M3 on ``clknet_leaf_57_clock_trunk_net_1``
up to 2.58 um from its pins and 5.36 um of M3 to M5 on ``clknet_4_14_0_clock_trunk_net_1``. The first came from the
routing stage's signal route and the second from the ECO round, since the second clock pass had left none. Run 39
read the same kind of stray after its routing stage, 1.51 um of M5 on ``clknet_leaf_62_clock_trunk_net_1`` up to
1.18 um from its pins.

2. Reroute stage
----------------

The reroute stage now finds every upper clock net with a wire box below M6 that reaches more than 1.0 um beyond
its nearest pin, the rule check's own measure, and routes it again with its guides lifted to M6 and M7. A first
form also closed M3 to M5 within 1.0 um of the stray wire. On run 38's ECO database, with 13 such boxes, the route
still had 608 violations after eleven iterations and was stopped. Where those violations lay was not read, and the
boxes also covered the M5 supply stripes and the M2 to M5 via stacks. The obstructions were dropped.

Run 39's reroute stage, which routed incrementally as before, stopped on DRT-1231 after 789 s at the D pin of
``u_host_interface.u_command_fifo.gen_entry[3].word[126]``, 100 um from every net and box of the stage. With a retry
that unroutes the named pin's net, the stage stopped twice more, at the same pin and at the D pin of
``gen_lane[2].u_lane.current_offset[23]``, 8 to 13 minutes into each attempt. The stage now routes every signal net
again on its guides with the clock nets kept, and keeps the retry. Run 40's reroute took 1,302 s with no stop::

    reroute: 57607 more signal nets routed again
    reroute: attempt 1, [INFO DRT-0199]   Number of violations = 0.
    reroute: 0 of 1 clock nets routed again still below M6 away from their pins

3. Core clock skew
------------------

Run 40 gave SIGNOFF PASS with 28 checks, but its clock check read 85.7 ps of skew against 80 ps, with the sinks
from 262.0 ps (a counter bank's ``write_back_word[0]``) to 347.7 ps (lanes 2 and 3). The ECO round's own
extraction gave 85.2 ps, so the spread comes from the tree and the placement, not from the reroute. Run 38's tree
had given 59.7 ps and 317.1 ps. The leaf drivers are SLVT buffers and clock gates, so the swap stage now slows the
leaf driver of every sink more than 75 ps ahead of the latest one to the next flavour, before its slew and timing
swaps, which then mend what that costs::

    swap: core clock round 1, sinks 262.0 to 347.7 ps, 46 leaf drivers ahead by more than 75.0 ps, 46 swapped
    swap: core clock round 2, sinks 265.7 to 347.7 ps, 18 leaf drivers ahead by more than 75.0 ps, 18 swapped
    swap: core clock round 3, sinks 271.5 to 347.7 ps, 1 leaf drivers ahead by more than 75.0 ps, 0 swapped
    swap: func max round 1, 1 failing endpoints, 1 cells swapped
    swap: 67 cells swapped in all

The one driver left was already at the slowest flavour. Run 41's clock check on sign-off's parasitics read::

    PASS  core_clk skew                        76.2 ps (at most 80)
    PASS  core_clk insertion delay             347.7 ps (at most 350)

The insertion delay has 2.3 ps of margin and the skew 3.8 ps. The tree was not rebuilt, and why run 39's lanes
are clocked 30 ps later than run 38's was not read.

4. Sign-off
-----------

Run 41 gave SIGNOFF PASS with 28 checks and every own check passing, and wrote the record::

    PASS  slack        36 of 36 items passed, 203 s
    PASS  drc          3 of 3 items passed, 484 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scatter_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    PASS  clock
    PASS  cells
    PASS  floorplan
    0 of 6 own checks failed

Run 42, the release run, rebuilt no stage and gave the same figures as run 41 with the record judged, and every
own check passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan_flush
    PASS  reset_check
    PASS  rules
    PASS  clock
    PASS  cells
    PASS  floorplan
    0 of 6 own checks failed

``scripts/read_views.sh`` read run 41's views, which run 42 kept, and passed all twelve steps, the first run having
failed the scan step on the integration notes' chain table of release 1.2 until the table was written from the new
scan view. ``scripts/report_paths.tcl`` read run 42's final database with its sign-off parasitics, and its worst
slacks equal sign-off's apart from one shift-mode path at FF, as in release 1.2 (``runs/42_paths.txt``). The worst
setup path runs from the header queue's read-class select through 36 loads of a buffer into a bank's head entry
(+2.99 ps), and the worst hold is +4.09 ps at FF. CI (``.ci/run`` with an empty HOME, on a clone of 84c5a25) ran
beside run 42.

The stage times of runs 39 to 41 are listed in Table 2.

.. table:: Table 2. Stage times (s)

   ==========================  ==========  ====
   Step                        Time (s)    Run
   ==========================  ==========  ====
   synth (with the unit map)   124         39
   floorplan                   74          39
   gpl (with shift check)      508         39
   place (with shift timing)   386         39
   cts (with shift timing)     288         39
   groute                      390         39
   route, clock pass           346         39
   route, second clock pass    365         39
   route, other nets           1,365       39
   eco (with extractions)      1,807       39
   reroute (with extraction)   1,457       40
   swap                        371         41
   final and gds               24          41
   views                       345         41
   sign-off                    about 540   41
   own checks                  about 180   41
   ==========================  ==========  ====

5. Against release 1.2
----------------------

The figures are compared below at SS on sign-off's parasitics unless marked.

.. table:: Table 3. Figures of releases 1.2 and 2.0

   =======================================  ==============  ==============
   Figure                                   Run 34 (1.2)    Run 41 (2.0)
   =======================================  ==============  ==============
   Setup slack, func                        +1.18 ps        +3.0 ps
   Hold slack (FF)                          +4.1 ps         +4.1 ps
   Core skew (clock check)                  80.0 ps         76.2 ps
   Core insertion delay (clock check)       338.0 ps        347.7 ps
   Port skew, core_clk                      38.2 ps         40.5 ps
   Clock slew (TT)                          36.0 ps         34.5 ps
   Worst signal slew                        317.3 ps        306.1 ps (FF)
   Static IR drop, VDD                      1.81%           1.81% (11.4 mV)
   Power (workload)                         74.51 mW        74.61 mW
   Routed wire                              454,220 um      455,008 um
   Synthesized cells                        55,203          54,882
   Registers                                11,624          11,653
   Placed instances (floorplan check)       59,109          60,241
   Flops on the scan chains                 11,597          11,626
   SLVT share                               3.12%           3.16%
   First-header latency                     15 cycles       14 cycles
   Sign-off                                 PASS            PASS
   =======================================  ==============  ==============

The register count rises by 29: the header queue gains 33 flops for one fence epoch per fenced descriptor (its
class and, per bank, the place of its lead), and the counter banks lose their four slot-phase flops. The NACK_RESERVED
change adds no register. The pins are placed again by the flow, and 478 of the 598 pin shapes moved along their
edges, by up to 52.0 um (host events) against release 1.2's global placement, as the integration notes give by port
group.

6. Function checks
------------------

Sign-off's bench, coverage and mutant checks of run 41 pass with 16 of 16 runs, 99.8% of lines and branches and
mutants at 90% and 85%. The six survivors are release 1.2's queue_bank.sv:200, async_fifo.sv:231,
lane_crossbar.sv:65, expansion_lane.sv:479 and counter_unit.sv:61, and counter_bank.sv:231, new with the schedule
by demand (``advance`` stuck at 1 in ``ram_write``, which writes the held dirty word during a fire-queue stall).
``model/proofs/counter_bank_write`` proves the last one equivalent by k-induction at depth 4 in 886 s, with scan
off and the sweep after each reset as the counter unit drives it, and its cover reaches the frozen write. A mutant
whose frozen write goes to the neighbouring row fails its row invariant at step 9. list_scheduler.sv:331 of
release 1.2 is no longer among the survivors. ``scripts/bench_lanes.sh 3`` passes the fence rate and fence runs
with LANES = 3, and ``make model`` passes every run and finds every counterexample.

7. Not done
-----------

- Run 42 reused run 41's build folder, whose stages come from runs 39 to 41 at three commits with the same stage
  inputs as commit 84c5a25. No clean clone of the release commit was built from an empty build folder.
- The stray clock wires come back whenever a signal route moves a clock net. The reroute stage lifts them by
  guides alone and judges the result, and a net that strays again is only reported.
- The violations of the obstruction form of the clock fix, and the cause of the DRT-1231 stops in incremental
  routes, were not read.
- The skew is met with 3.8 ps and the insertion delay with 2.3 ps. The late lanes of this tree were not traced.
- The timing models were compared with release 1.2's only through the view reading's bounds.

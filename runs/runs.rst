Runs
====

The table lists every run of the block that decided something, newest last.
Slack is at SS with 5% derates and the clock uncertainties, on ideal clocks
except in run 06, func mode unless marked, in ps. "place" is the
placement-parasitics estimate and "route" the global-route estimate on the
placed database. Hold is before any hold repair. Area is standard cells
including taps, ties and repair buffers, without the 6,821.8 um2 of macros.

=====  ==========  ==============  ===========  ==============  ========  ========  =====  ==========  ====================
Run    Stage       WNS place       TNS place    WNS route       Hold      Overflow  DRC    Area (um2)  Record
=====  ==========  ==============  ===========  ==============  ========  ========  =====  ==========  ====================
01     synth       --              --           --              --        --        --     5,714.1     01_trial_synthesis
02     place       +1.7            0            -318.2          -8.8      0         --     7,113.2     02_first_placement
02     place       shift -2,438.9  -23,627      --              -8.8      --        --     --          02_first_placement
03     floorplan   --              --           --              --        --        --     --          03_flow_checks
04     place       +30.1           0            -62.6           -8.8      0         --     7,167.4     04_placement
04     place       shift +807.2    0            --              -8.8      --        --     --          04_placement
05     place       +21.4           0            -29.6           -8.8      0         --     6,985.2     05_placement
05     place       shift +800.8    0            --              -8.8      --        --     --          05_placement
06     cts         -2.9            -5.4         --              -56.8     --        --     7,587.3     06_later_stage_trial
07     synth       --              --           --              --        --        --     --          07_lane_count
08     place       +25.3           0            +0.6            -11.1     0         --     6,583.1     08_stitched_placement
08     place       shift +804.9    0            --              -11.1     --        --     --          08_stitched_placement
09     groute      +0.0            0            -27.9           -11.1     0         --     --          09_clock_trunk
09     route       --              --           -19.3 (ext.)    -4.6      --        0      --          09_clock_trunk
11     route       +0.7 (cts)      0            -51.7           -1.4      0         0      7,849.3     11_first_full_pass
11     sign-off    --              --           -10.2 (ext.)    -15.9     --        0      7,849.3     11_first_full_pass
12     eco         --              --           -1.6 (ext.)     +5.0      --        0      --          12_eco_round
13     synth       --              --           --              --        --        --     7,434.5     13_header_synthesis
14     place       +21.3           0            --              --        0         --     8,623       14_clock_structure
14     cts         +6.3            0            --              0.0       --        --     8,993       14_clock_structure
14     groute      --              --           -11.3           -9.0      0         --     9,100       14_clock_structure
14     route       --              --           -21.3 (ext.)    -7.7      --        0      --          14_clock_structure
14     sign-off    --              --           -21.3 (ext.)    -6.1      --        4      8,939.4     14_clock_structure
15     place       +21.3           0            -14.2           --        0         --     8,623.2     15_eco_round
15     cts         +6.8            0            --              0.0       --        --     9,005.4     15_eco_round
15     groute      --              --           -48.3           -0.9      0         --     9,091.7     15_eco_round
15     route       --              --           -24.0 (ext.)    -11.5     --        0      --          15_eco_round
15     eco         --              --           -1.2 (ext.)     -3.2      --        0      --          15_eco_round
15     swap        --              --           +1.3 (ext.)     +2.1      --        --     --          15_eco_round
15     sign-off    --              --           +1.3 (ext.)     +2.1      --        0      8,963.2     15_eco_round
16     sign-off    --              --           +1.3 (ext.)     +2.1      --        0      8,963.2     16_release_1_0
17     cts         +1.3            0            --              0.0       --        --     9,033.3     17_leaf_clusters
17     groute      --              --           -1.0            -7.2      0         --     9,144.2     17_leaf_clusters
17     route       --              --           -26.4 (ext.)    -10.3     --        1      --          17_leaf_clusters
17     eco         --              --           +5.3 (ext.)     +0.6      --        0      --          17_leaf_clusters
17     sign-off    --              --           +5.3 (ext.)     +0.6      --        0      9,022.4     17_leaf_clusters
18     cts         +1.3            0            --              0.0       --        --     9,033.5     17_leaf_clusters
18     groute      --              --           -17.5           -6.5      0         --     9,101.1     17_leaf_clusters
19     groute      --              --           -17.5           -6.5      0         --     9,101.1     19_clean_checkout
19     route       --              --           -38.8 (ext.)    -9.5      --        0      --          19_clean_checkout
19     eco         --              --           -36.9 (ext.)    +1.6      --        0      --          19_clean_checkout
19     swap        --              --           +1.2 (ext.)     +1.6      --        --     --          19_clean_checkout
19     sign-off    --              --           +1.2 (ext.)     +1.6      --        0      8,979.3     19_clean_checkout
20     route       --              --           --              --        --        --     --          19_clean_checkout
21     route       --              --           --              --        --        0      --          19_clean_checkout
22     groute      --              --           -17.5           -6.5      0         --     9,101.1     22_clean_checkout
22     route       --              --           -36.8 (ext.)    -9.6      --        0      --          22_clean_checkout
22     eco         --              --           -78.2 (ext.)    +2.5      --        1      --          22_clean_checkout
22     swap        --              --           +0.3 (ext.)     +2.5      --        --     --          22_clean_checkout
22     sign-off    --              --           +0.3 (ext.)     +2.5      --        1      8,980.0     22_clean_checkout
22     reroute     --              --           -80.7 (ext.)    +2.5      --        0      --          22_clean_checkout
22     swap        --              --           +0.1 (ext.)     +2.5      --        --     --          22_clean_checkout
22     sign-off    --              --           +0.07 (ext.)    +2.5      --        0      8,980.0     22_clean_checkout
23     groute      --              --           -17.5           -6.5      0         --     9,101.1     23_clean_checkout
23     eco         --              --           -78.2 (ext.)    +2.5      --        1      --          23_clean_checkout
23     reroute     --              --           -80.7 (ext.)    +2.5      --        0      --          23_clean_checkout
23     sign-off    --              --           +0.07 (ext.)    +2.5      --        0      8,980.0     23_clean_checkout
24     cts         +3.6            0            --              0.0       --        --     9,080.8     24_leaf_drivers
24     groute      --              --           -1.7            -2.4      0         --     9,192.6     24_leaf_drivers
25     groute      --              --           -1.7            -2.4      0         --     9,192.6     25_clean_checkout
25     route       --              --           -9.2 (ext.)     -2.8      --        0      --          25_clean_checkout
25     swap        --              --           +0.4 (ext.)     +4.1      --        --     --          25_clean_checkout
25     sign-off    --              --           +0.44 (ext.)    +4.1      --        0      9,069.5     25_clean_checkout
26     reroute     --              --           -20.5 (ext.)    +4.1      --        0      --          26_slew_and_clock_pins
26     swap        --              --           +0.7 (ext.)     +4.1      --        --     --          26_slew_and_clock_pins
26     sign-off    --              --           +0.7 (ext.)     +4.1      --        0      9,069.7     26_slew_and_clock_pins
27     route       --              --           --              --        --        0      --          26_slew_and_clock_pins
28     groute      --              --           -1.7            -2.4      0         --     9,192.6     28_release_1_1
28     route       --              --           -9.2 (ext.)     -2.8      --        0      --          28_release_1_1
28     reroute     --              --           -18.0 (ext.)    +4.1      --        0      --          28_release_1_1
28     swap        --              --           +1.2 (ext.)     +4.1      --        --     --          28_release_1_1
28     sign-off    --              --           +1.18 (ext.)    +4.1      --        0      9,070.0     28_release_1_1
29     sign-off    --              --           +1.18 (ext.)    +4.1      --        0      9,070.0     28_release_1_1
33     sign-off    --              --           +1.18 (ext.)    +4.1      --        0      9,070.0     34_release_1_2
34     sign-off    --              --           +1.18 (ext.)    +4.1      --        0      9,070.0     34_release_1_2
35     views       --              --           +1.18 (ext.)    +4.1      --        0      9,070.0     35_release_2_0_eco
36     eco route   --              --           -1,474 (ext.)   +4.2      --        1,360  --          35_release_2_0_eco
36     eco repair  --              --           -337.9 (ext.)   +4.1      --        0      --          35_release_2_0_eco
37     eco route   --              --           --              --        --        1,310  --          35_release_2_0_eco
38     place       +26.4           0            -11.0           --        0         --     --          38_release_2_0
38     sign-off    --              --           +3.4 (ext.)     +2.8      --        0      9,032.6     38_release_2_0
39     place       +23.2           0            -29.6           --        0         --     --          38_release_2_0
39     eco         --              --           -5.5 (ext.)     +3.9      --        0      --          38_release_2_0
40     sign-off    --              --           +3.0 (ext.)     +4.1      --        0      9,072.2     38_release_2_0
41     sign-off    --              --           +3.0 (ext.)     +4.1      --        0      9,072.2     38_release_2_0
42     sign-off    --              --           +3.0 (ext.)     +4.1      --        0      9,072.2     38_release_2_0
43     sign-off    --              --           +3.0 (ext.)     +4.1      --        0      9,072.2     43_clean_build
44     route       --              --           --              --        --        0      --          43_clean_build
45     route       --              --           --              --        --        0      --          43_clean_build
46     sign-off    --              --           +0.4 (ext.)     +3.5      --        0      9,051.8     43_clean_build
=====  ==========  ==============  ===========  ==============  ========  ========  =====  ==========  ====================

Run 06 took run 04's placement through the thin clock-tree stage with
propagated clocks, and its global route was stopped. From run 09 on, clocks
are propagated through the built tree, "route" is the global-route estimate
or, marked "ext.", extracted parasitics, and hold is after repair at SS and
FF. Run 09 is a trial on run 08's netlist. Run 11 is the first routed and
streamed block of the frozen RTL, judged by a whole sign-off run; its DRC
count is the router's and sign-off's (no marker outside the stock rules).
Run 13 is the synthesis of the RTL frozen at commit 2eac5c9, and run 14 its
first pass through every stage with the clock gates as leaf drivers; its
route hold is the worse of the two modes.
Run 15 is the same RTL with legal clock pins and split leaf nets, taken
through the ECO round and the swap stage by ``make signoff``; its sign-off
row is the second of its two sign-off runs.
Run 16 is the release run, a clean checkout of commit 0cc4389 built by
``make signoff``; every stage's reports equal run 15's. Run 17 is a trial of
commit 704d844 from run 15's placement with the stage scripts outside make
(4 and 6 threads); its sign-off row is sign-off's slack on its own
parasitics, and its route DRC is the router's count before the ECO round.
Run 18 adds the move of leaf buffers across a memory, from the same
placement at 8 threads outside make, to global routing only.
Run 19 is a clean checkout of commit 4cce7ec built by ``make signoff``; its
stages through global routing equal run 18's. Run 20, a clean checkout of
commit 6388b24, was stopped in its routing stage, which ran 30 times slower
than run 19's. Run 21 is ``make route`` of commit 17c0714 from the global
routing database of commit 4cce7ec, which equals run 19's; its DRC is
the router's count.
Run 22 is a clean checkout of commit c902fe3 built by ``make signoff``,
whose first sign-off row has one router violation, followed in the same
build folder by ``make signoff`` of commit b87b6c8, which added the
reroute stage and rebuilt the stages from it on (rows from "reroute").
Run 23 is a clean checkout of commit 894fba0 built by ``make signoff``,
the first that holds the reroute stage from an empty build folder; every
report and view equals run 22's.
Run 24 is ``make groute`` of the clock structure with one leaf driver per
sink (commit a84461d) from run 23's placed database, judged before detailed
routing; its clock-stage slack is after the stage's repairs.
Run 25 is a clean checkout of commit a84461d built by ``make signoff``, with
the ECO and reroute fixes of commits 36ea3e4 and a45924c brought in before
the stages that had stopped; its sign-off row recorded ``runs/signoff.csv``.
Run 26 is run 25's build folder taken again by make from the reroute stage
with the slew step of commit d1bdcdc, through sign-off. Run 27 is the second
clock pass and the routing stage of that commit from run 25's clock
database, run outside make at 6 threads and read by the rule check only.
Run 28 is a clean clone of commit f1e4d58 built by ``make signoff
SIGNOFF_ARGS=--release``; its reroute stage stopped with DRT-1231, and make
went on from that stage after a move to commit c3a4a4a, which fixed it.
Its reroute row is before the swap stage.
Run 29 is a clean clone of commit c3a4a4a built by ``make signoff
SIGNOFF_ARGS=--release``, release 1.1; its reports equal run 28's.
Run 33 is a sign-off run with ``--record`` on run 29's build folder, which
wrote ``runs/signoff.csv``. Run 34 is a clean clone of commit 37e5260 built
by ``make signoff SIGNOFF_ARGS=--release``, release 1.2, with the same
layout as run 29.
Run 35 is a clean clone of commit b029dc9 built by ``make views`` in an
empty build folder, release 1.2's stages with the same results as run 34,
as the start of the release 2.0 ECO (its row repeats run 34's sign-off
figures). Run 36 is the first pass of the release 2.0 ECO stages on that
start, through the incremental route and the repair; its DRC is the
router's count, its slack the extracted one (hold at FF after repair). Run
37 is ``make repair_2_0`` of commit 50d13a8 with the proved change, which
stopped in the route step.
Run 38 is a copy of commit 931be25, the NACK_RESERVED change alone, built
by ``make views`` in an empty build folder and judged by a sign-off run and
the own checks outside make. Run 39 is a clean clone of commit 4446f0b, with
the counter port and fence repairs too, by ``make signoff
SIGNOFF_ARGS=--record`` in an empty build folder; its reroute stage stopped.
Run 40 is run 39's build folder up to the ECO round taken on by make from
the reroute stage at commit 58d0a0b, and run 41 that folder taken on from
the swap stage at commit cb439a5, which recorded ``runs/signoff.csv``. Run
42 is the release run of release 2.0, a clean clone of commit 84c5a25 with
run 41's build folder, in which make rebuilt no stage.
Run 43 is a clean clone of commit 5601bad, with the stage inputs of release
2.0, built by ``make signoff SIGNOFF_ARGS=--release`` in an empty build
folder; its databases equal runs 39 to 41's. Runs 44 and 45 are the clock
pass alone on run 41's global route database by
``scripts/clock_guides_trial.tcl``, with the global router's guides and with
guides on the pin tree of four detoured nets; their DRC is the router's.
Run 46 is run 43's build folder through the global route taken on by
``make signoff`` with ``runs/46_clock_guides.patch`` applied.

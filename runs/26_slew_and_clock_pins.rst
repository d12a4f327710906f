26 Slew split after the ECO round and the second clock pass
===========================================================

1. Causes
---------

Run 25 failed sign-off on 19 loads of net16128 at FF and the rule check on one upper clock net. Both were read on
run 25's databases with probes outside make.

net16128 has 108 loads over 29 x 15 um, driven by a BUFx24 from the placement stage. On the wires that the ECO
round extracted before its repair, its far loads saw 259 ps. The round then routes every signal net again, and on
its own extraction afterwards the same loads saw 337 ps, although the net's wire capacitance fell from 25.7 fF to
24.8 fF. The driver's output slew stayed at 24 to 45 ps, so the new route reaches the far loads on a longer
resistive path. A slew check made before the round's routing cannot see this.

clknet_4_15_0_clock_trunk_net_1 took 0.15 um of M5 between two M6 tracks at (154.5, 132.6) um, 4.43 um from its
own pins. The clock pass closes M2 to M5 except round the pins of every upper clock net, and this jog lies 0.25 um
from the long output pin of the leaf buffer clkbuf_leaf_45, which the net drives, so it sat in that pin's window.

2. Fixes (commit d1bdcdc)
-------------------------

- The reroute stage reads the ECO round's extraction. Each signal net with loads over the slew limit gets a
  buffer at the centroid of those loads, which then drives them alone, and both nets are routed again with every
  other wire kept.
- A second clock pass (``route_clock_pins.tcl``) finds upper clock nets with wire below M6 more than 1.0 um from
  their own pins. Each loses its wires and is routed again with M2 to M5 closed except round its own pins and
  round the other clock nets' existing wires below M6. A first try that closed only round the net's own pins
  overlapped the other nets' pin access and gave 809 router violations, so it was stopped.

3. Results
----------

Run 26 took run 25's build folder through make from the reroute stage at 8 threads, then sign-off and the own
checks. Run 27 ran the second clock pass and the routing stage of the same commit on run 25's clock database,
outside make at 6 threads, and the rule check read its routed database. The figures are compared below.

.. table:: Runs 25, 26 and 27

   =============================  ===============  =====================  ==================
   Figure                         Run 25           Run 26                 Run 27
   =============================  ===============  =====================  ==================
   Slew buffers, reroute stage    --               2, one on net16128     --
   Setup before swaps (SS)        -20.5 ps         -20.5 ps               --
   Setup after swaps (SS)         +0.44 ps         +0.7 ps                --
   Hold (FF)                      +4.1 ps          +4.1 ps                --
   Slew pins over 320 ps          19               0 (electrical 13/13)   --
   Sign-off                       FAIL             SIGNOFF PASS, 29       not run
   Core skew, insertion (SS)      79.9, 338.0 ps   79.9, 338.0 ps         not run
   Upper clock nets off M6/M7     1 of 59          1 of 59 (old route)    0 of 59
   Reroute stage time             246 s            1,602 s                --
   Second clock pass time         --               --                     1,585 s
   =============================  ===============  =====================  ==================

The sign-off line of run 26 reads ``SIGNOFF PASS scatter_engine: 29 passed``; record passes (wire 454,285 um, power
74.51 mW, 59,107 placed cells). The own checks pass apart from the rule check, because run 26 keeps run 25's clock
route. Run 27's rule check reads ``PASS clock layers above the leaf level 59 nets, 3150.0 um on M6 and M7`` on the
routed database, before the ECO round, which holds these nets. In run 27 the other 70 clock nets kept the same
count of wire points below M6, and their routes were not compared beyond that.

4. Not done
-----------

The clean-checkout release build of commit d1bdcdc (``make signoff SIGNOFF_ARGS=--release``) was started and
reached the ECO round (second clock pass 958 s, routing 3,325 s) when this record was written. Release 1.1 has not
been made, and no single build holds both fixes through sign-off. Skew after the second clock pass was not
measured. The second clock pass routes the whole block's pin access again and takes 16 to 26 minutes for one net.

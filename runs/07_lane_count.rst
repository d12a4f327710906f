07 Lane count
=============

1. Run
------

The whole RTL was synthesized twice with the flow's synthesis script, once
at LANES = 4 (the stage ``make synth``) and once at LANES = 3, from a scratch
copy of ``flow/lib/synth.tcl`` whose only change passes ``-G LANES=3`` to
read_slang. Both runs used the RTL of commit b58d10b.

2. Result
---------

The two cell reports are compared below.

========================================  ============  ============
Figure                                    LANES = 4     LANES = 3
========================================  ============  ============
cells                                     42,969        43,071
cells without buffers and ties            39,196        39,356
flops                                     8,574         8,574
clock gates                               79            79
macros                                    14            14
========================================  ============  ============

The two counts differ by less than ABC's run-to-run spread, because four
expansion lanes stand in both settings: with LANES = 3 the fourth lane
serves resend jobs only, since the fourth rank replica must still be read.
LANES = 4 placed to 55,487 instances in run 05, and LANES = 3 would place to
the same count within a few hundred, so neither comes nearer 50,000. LANES
stays at 4, the planned value, which also lets resend jobs use any idle
lane.

3. Not checked
--------------

LANES = 3 was not placed, and the testbench runs only the top's default,
LANES = 4.

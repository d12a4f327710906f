12 ECO round on the routed block
================================

1. Run
------

``make views`` of commit 62ab3b3 took run 11's routed database through the ECO stage, the final stage, the GDS and
the views, with the stages before it reused by their content stamps. The ECO round read the routed database's
OpenRCX parasitics, put a buffer back behind ack_valid, core_rst_n, host_cmd_tvalid and host_rst_n, upsized all 83
clock gates to ICGx3, repaired slew with cells of the same footprint and then hold and setup, legalized, and
routed the nets of 584 new or changed cells again (1,241 nets). The stage took 2,290 s, and the detailed router
ended with no violation (1,785 after its first pass, 191 after its second).

Sign-off was run on the result with ``--only parasitics,slack,clocks,electrical,routing``, and
``scripts/check_clock.tcl`` with the ECO stage's OpenRCX SPEF. The other checks were not run on this database.

2. Results
----------

The readings before and after the round are listed below.

==============================================  =====================  =====================
Reading                                         Run 11 (routed)        Run 12 (ECO)
==============================================  =====================  =====================
setup slack at SS, sign-off (ps)                -10.2 (10 endpoints)   -1.6 (1 endpoint)
hold slack, sign-off (ps)                       -15.9                  met in both modes
pins over the 320 ps slew limit                 17                     10 (worst 390.3 ps)
input ports without a buffer                    4                      0
clock slew at TT, sign-off                      173.7 ps, 211 pins                174.4 ps, 207 pins
router violations                               0                      0
core_clk skew, own check (ps)                   189.7 (sign-off SPEF)  142.1 (OpenRCX SPEF)
core_clk insertion delay, own check (ps)        546.6 (sign-off SPEF)  481.4 (OpenRCX SPEF)
==============================================  =====================  =====================

The setup miss left is in the header queue (``u_header_queue.bank_read_class[3]`` to bank 1's
``head_entry[3][4]``). The worst slew pin is still below lane 2's job clock gate (``wire23015/A``), a repair buffer
on the gate's output net, which the round's same-footprint repair could not size up. Upsizing the clock gates left
the clock slew at TT where it was: the worst pin, ``gen_lane[0].u_lane.destination_address[2]``, reads 174.4 ps,
so the slow edges come from the leaf nets below the gates, not from the gates, and that cause has still to be
found.

3. Not checked
--------------

The two clock figures come from different extractions and are not comparable. No whole sign-off run, own rules
check or scan flush has been run on this database yet.

10 Mutants
==========

1. Run
------

``signoff run signoff/scatter_engine.toml --only mutants`` was run on the
RTL of the first whole-RTL commit with the testbench of that commit (4 min
14 s). It passed both bars: 26 of 30 drawn over all modules and 17 of 20
drawn in control logic were caught. Seven survivors were answered with new
tests (mixed lists at 2 headers per cycle, a stalled port, nacks racing list
reads, the shortest core reset with every lane busy, every counter armed
through a core reset, ARM streams cut by a host reset). Two further full
rounds left the same seven survivors and no new ones.

2. Survivors
------------

The survivors and the reason each still survives are listed below. None of
them changes a result that the specification fixes.

====  ==========================================================  =========================================================================
No.   Mutant                                                      Reason
====  ==========================================================  =========================================================================
1     queue_bank.sv:199, link write condition stuck at 0          needs the class-link and free-list writes on one entry in one cycle,
                                                                  which cannot occur from reset (never seen in 20 M random cycles)
18    async_fifo.sv:226, ``!read_peer_reset`` stuck at 1          one more committed command word runs as a host reset arrives; the
                                                                  specification gives no reset-to-decoder latency, and the result is
                                                                  still an in-order prefix
25    lane_crossbar.sv:61, one bit of slot 1's lane choice        a job waits one cycle when lane 3 is the only free lane; nothing is
                                                                  lost and the rate stays at 2.000
32    header_queue.sv:109, ``last_pick[1]`` stuck at 0            lane arbitration order changes; the specification leaves it free
97    expansion_lane.sv:392, reset of ``lookup_valid`` lost       clears itself on the second reset cycle; resets are at least 8 ns
99    counter_unit.sv:60, ``sweep_row[3]`` inverted               the sweep visits all 128 rows in another order and ends on cycle 128
106   list_scheduler.sv:318, reset value of ``resend_turn``       resend and list reads alternate from the other side; order is free
====  ==========================================================  =========================================================================

3. Not checked
--------------

No formal proof was run for survivors 1, 97 and 99. Their reasons rest on
the RTL and on stand-alone random runs. Gate-level simulation was not run.

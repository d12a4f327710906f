03 Flow checks on bad inputs
============================

1. Run
------

The checks that stop the floorplan and global placement stages
(``flow/lib/checks.tcl``) were run once each on a damaged copy of run 04's
floorplan database, in a scratch session that changed one thing at a time and
called the check. The database itself was not written back.

Each damage and the check's first lines are listed below.

==========================================  ================================================================
Damage                                      Check output
==========================================  ================================================================
rank RAM 0 turned to R90                    ``gen_rank\[0\].u_rank_ram.u_macro has orientation R90``
rank RAM 0 moved 10 um north                ``gen_rank\[0\].u_rank_ram.u_macro overlaps gen_rank\[1\]...``
rank RAM 0 moved 24 nm north                ``gen_rank\[0\].u_rank_ram.u_macro has 138 pins off the M4 tracks``
odd list RAM moved 20.16 um west            ``u_list_ram_even.u_macro has u_list_ram_odd.u_macro within 10.0 um of its pins``
VDD pin of one flop disconnected            ``command_data\[0\]$_DFF_P_/VDD is unconnected``
clock pin of one flop disconnected          ``Warning: There is 1 unclocked register/latch pin.``
false path from a port that does not exist  ``[WARNING STA-0366] port 'no_such_port' not found.``
==========================================  ================================================================

Every damage stopped the check with an error, and the undamaged database
passed ``check_macros``. The unconstrained-endpoint case was also seen in
shift mode while run 02 was brought up, where 2,860 endpoints behind the clock gates stopped
``constraints_shift`` before the flow held the scan flops' SE pins instead of
the port.

2. Not checked
--------------

The manufacturing-grid test of ``check_macros`` cannot fail on this kit: the
database unit and the manufacturing grid are both 1 nm. The grid test of
``check_supplies`` (``check_power_grid``) was seen to fail while run 02 was brought up, on tie
cells that ``repair_tie_fanout`` had put off the rails, which is why the ties
are now inserted after it.

08 Placement with stitched chains
=================================

1. Run
------

The chains are now stitched in the global placement stage, after the first
pass and before the pins are placed, by ``flow/lib/scan_stitch.tcl``, so the
scan pins follow the chain ends and the 8,551 scan-input ties of run 05 are
gone. ``make place`` reran global placement (444 s) and placement (401 s) on
the synthesis and floorplan of run 05.

2. Results
----------

The readings of the placed database are listed below, with run 05 for
comparison. Timing is at SS with 5% derates, the 10% memory derate, the
clock uncertainties and ideal clocks.

==============================================  ===========  ===========
Reading                                         Run 05       Run 08
==============================================  ===========  ===========
func WNS, placement parasitics (ps)             +21.4        +25.3
func WNS, global-route parasitics (ps)          -29.6        +0.6
func TNS, global-route parasitics (ps)          -183         0
shift WNS, placement parasitics (ps)            +800.8       +804.9
hold, ideal clocks (ps)                         -8.8         -11.1
overflow (tracks)                               0            0
placed standard cells                           55,487       46,788
standard cell area (um2)                        6,985.2      6,583.1
utilization with macros                         57.3 %       55.6 %
SLVT share of cells                             0.2 %        0.3 %
static drop VDD / VSS at SS                     2.04 / 1.34  2.05 / 1.35 %
==============================================  ===========  ===========

``scripts/check_floorplan.tcl`` with chains required passes: 16 of 16
chains stitched, 14 on core_clk and 2 on host_clk, 8,551 of 8,551 scan flops
on chains, 522 to 621 flops a chain, starting utilization 52.1%.

3. Worst path
-------------

On global-route parasitics the worst path is now the counter loop that the
architecture fixes at one cycle (``runs/08_paths.txt``), from a counter RAM's
read data through the forward mux and the 24-bit add to the forward
register::

    239.8  239.8 v u_counter_unit.gen_bank[3].u_bank.u_ram.u_macro/rd_out[0] (fakeram7_128x64)
    1090.4 ^ u_counter_unit.gen_bank[3].u_bank.sum_forward[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.6   slack (MET)

The header queue path of run 05 no longer leads.

4. Not checked
--------------

Clock tree, hold repair, routing and the flush simulation on this netlist
were not run. Drop figures rest on default switching activity and the
memories' stated power, and memory timing on their typical view, so all
figures are estimates.

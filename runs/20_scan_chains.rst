20 Scan chains
==============

1. Chains
---------

The block has 16 scan chains, 14 on core_clk (chains 0 to 13) and 2 on
host_clk (chains 14 and 15), stitched by ``flow/lib/scan_stitch.tcl`` on the
placed database. Every flop that the floorplan stage swapped to SDFHx1 is on
a chain. The synchronizer first stages stay plain flops and are on none.

Each clock's scan flops are cut by x into strips of equal count, one strip a
chain, west to east in port order. A strip is walked as a serpentine of an
even number of columns, so each chain starts and ends at the south side of its
strip, where the scan pins are. Chains within one clock differ in length by at
most one flop.

SDFHx1 has only QN, so every link inverts. A chain of odd length ends on
INVx2 and one of even length on BUFx2 (instance ``scan_chain_N_out``), which
drives ``scan_out[N]``. A bit taken from ``scan_in[N]`` therefore leaves
``scan_out[N]`` uninverted after as many shift clocks as the chain has flops.
The bit held in the k-th flop of a chain is the shifted bit inverted when k is
even. The scan inputs were tie nets and the RTL's scan outputs were a tie
behind a buffer. The stitch removes them, so each scan output has one driver.

Every clock gate is an ICG, which passes the rising edge, and every scan flop
is rising-edge, so no chain needs a lockup latch and none was inserted.
Chains do cross from one clock gate's branch to another (the gate-change
column below), which is a hold question for the clock tree, see section 5.

The chains of the placed copy (section 2) are listed below, from
``scan_chains.rpt``. Link wire is the Manhattan distance between consecutive
flops, without the port links.

=====  ========  ======  ========  ============  =========  ============
Chain  Clock     Flops   End cell  Gate changes  Wire (um)  Longest (um)
=====  ========  ======  ========  ============  =========  ============
0      core_clk  517     INVx2     215           1,649.5    101.7
1      core_clk  517     INVx2     309           759.0      89.4
2      core_clk  517     INVx2     244           759.5      6.4
3      core_clk  517     INVx2     252           757.8      8.6
4      core_clk  517     INVx2     283           771.4      6.2
5      core_clk  517     INVx2     333           701.2      6.4
6      core_clk  517     INVx2     345           1,140.8    89.2
7      core_clk  517     INVx2     271           892.1      87.9
8      core_clk  517     INVx2     38            960.3      8.5
9      core_clk  516     BUFx2     158           922.8      7.2
10     core_clk  516     BUFx2     243           725.9      4.3
11     core_clk  516     BUFx2     198           1,228.0    95.0
12     core_clk  516     BUFx2     8             902.1      6.2
13     core_clk  516     BUFx2     27            753.2      10.9
14     host_clk  621     INVx2     456           653.4      7.3
15     host_clk  621     INVx2     590           607.1      9.8
=====  ========  ======  ========  ============  =========  ============

Of the 8,459 links, 8,362 are shorter than 5 um and 11 are longer than 50 um.
The long ones are vertical jumps of 87 to 96 um inside a column that has no
flops from about y = 29 um to y = 116 um.

2. Stitch of the placed database
--------------------------------

A copy of the place stage's database (8,475 scan flops) was stitched in a
scratch OpenROAD session (``openroad -no_init -no_splash -threads 4``, with
FLOW_BLOCK, FLOW_OUT and FLOW_THREADS=4 set), which ran::

    source flow/lib/common.tcl
    source flow/lib/checks.tcl
    read_stage_db build/scan/placed.odb {SS}
    source $::env(FLOW_BLOCK)/rules.tcl
    source flow/lib/scan_stitch.tcl
    detailed_placement
    check_placement -verbose
    check_supplies
    write_db $out/stitched.odb
    write_verilog $out/stitched.v

It took 21 s and logged::

    scan_stitch: 16 chains, 8475 flops, 8475 ties removed
    check_supplies: every supply pin connected

The database before and after the stitch is compared below. Timing was read
with ``flow/lib/timing.tcl`` at SS on placement parasitics and ideal clocks,
with no repair after the stitch.

==================================  ==========  ==========
Figure                              Placed      Stitched
==================================  ==========  ==========
instances                           58,121      49,630
tie cells                           9,071       580
standard cell area (um2)            7,113.2     6,741.6
utilization (floorplan check)       57.8%       56.3%
func WNS / TNS (ps)                 +1.5 / 0    -38.4 / -947.4
shift WNS (ps)                      +856.7      +847.4
hold WNS, both modes (ps)           -8.8        -8.8
==================================  ==========  ==========

The functional loss comes from the long links of section 1. The worst path
starts at ``u_counter_unit.gen_bank[2].u_bank.address_from_write``, whose QN
net now also carries an 87 um scan link to a lane (19.0 fF). The flow must
therefore stitch before its timing repair, which then buffers such links off
the functional nets. In shift mode at FF on ideal clocks (``report_checks
-path_delay min`` to the 8,475 SI pins) the worst scan input hold was -0.4 ps,
from ``scan_in[2]`` to its first flop.

The block's floorplan check (``scripts/check_floorplan.tcl`` with
FLOORPLAN_CHAINS=required) passed every scan item on the stitched copy::

    PASS  scan chains                          16 of 16 stitched
    PASS  scan chain clocks                    14 on core_clk, 2 on host_clk (chains 0 to 13 on core_clk, the rest on host_clk)
    PASS  scan flops on chains                 8475 of 8475
    PASS  first stages off chains              none chained
    PASS  latches only as lockups              0 latches

Its one miss, utilization at 56.3% against 52% +/- 3, stands on the placed
database as well (57.8%).

3. Scan flush
-------------

``scripts/scan_flush.sh`` simulates the netlist in Icarus with the kit's cell
models, which it repeats for LVT and SLVT with 20 ps on flop outputs, and the
project's macro models. Both clocks run at 10 ns and scan_enable is 1. Each
chain is fed 0011 repeated, offset by the chain number, with a run of five ones
at cycle 9, for its length plus 64 cycles. The testbench then finds the shift
count at which the output follows the input, uninverted or inverted, and
requires it to equal the chain length of ``scan_chains.rpt``, with no unknown
bit once the chain is full. The script also requires the report's lengths to
add up to the netlist's scan flops.

The runs are listed below. The trial tree netlist came from a plain
``clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
-sink_clustering_enable`` on the stitched copy (1,239 clock buffers), to
shift through a buffered tree with the clock gates in it.

================================================  ======================  ======  ======
Command                                           Netlist                 Result  Time
================================================  ======================  ======  ======
``scripts/scan_flush.sh``                         stitched                16/16   141 s
``scripts/scan_flush.sh build/scan/cts_trial.v``  stitched, trial tree    16/16   146 s
``tests/scan/cut_link.sh``                        stitched, one link cut  15/16   147 s
================================================  ======================  ======  ======

The flush of the stitched netlist ended with::

    chain 14  host_clk  length   621  PASS
    chain 15  host_clk  length   621  PASS
    SCAN FLUSH PASS 16 of 16 chains, 8475 flops shifted in 685 cycles

``tests/scan/cut_link.sh`` leaves the scan input of the 1000th scan flop in
file order open (``gen_lane[2].u_lane.current_base[5]``), runs the flush and
exits 0 only if exactly one chain misses. The flush exited 1, and the script
0, with::

    chain  5  core_clk  length   517  MISS pattern not seen, 169 unknown bits
    SCAN FLUSH MISS 15 of 16 chains, 7958 flops shifted in 685 cycles

4. Reset check
--------------

``scripts/reset_check.sh`` simulates the RTL of design.json with the macro
models and the kit's ICG model in Icarus 13. Every input is known, every
register starts at X (the testbench requires all six control outputs to be
unknown before the first edge), and both resets are held for 16 core cycles.
After the release, host_cmd_tready, host_event_tvalid, counter_event_ready,
ack_ready, tx0_valid and tx1_valid are read at every falling edge of both
clocks for 400 core cycles. The readies must rise inside that window, which
shows that it covers the 128-cycle counter sweep. The run took under a
second::

    host_cmd_tready      host_clk  high from core cycle  136  PASS
    host_event_tvalid    host_clk  high from core cycle    -  PASS
    counter_event_ready  core_clk  high from core cycle  131  PASS
    ack_ready            core_clk  high from core cycle  131  PASS
    tx0_valid            core_clk  high from core cycle    -  PASS
    tx1_valid            core_clk  high from core cycle    -  PASS
    RESET CHECK PASS 6 of 6 control outputs known for 400 core cycles after release, all 6 unknown at start

``tests/reset/drop_reset.sh`` copies ``rtl/counter_unit.sv`` to
``build/scan/reset_bad`` without the reset of the counter event skid
register's count (``event_count <= 2'd0;``), runs the check on it and exits 0
only if the check misses. The check exited 1::

    counter_event_ready  core_clk  high from core cycle    -  MISS 427 unknown samples from core cycle 131

The count stays unknown through the sweep, and the ready turns unknown when
the sweep ends, so a window shorter than the sweep would have passed it.

5. Shift hold with a clock tree
-------------------------------

On the trial tree of section 3, shift-mode hold was read with the tree
propagated (``::clock_tree_built`` set before ``read_checked_sdc shift``), at
SS and FF on placement parasitics, from each SI pin's ``slack_min``. The
misses sit at the changes from one clock gate's branch to another, because
the plain tree clocks the gated branches later than the free ones.

=====================================  =======  ===========
Links                                  Count    Hold misses
=====================================  =======  ===========
within one clock gate's branch         4,489    89
across a clock gate change             3,970    2,081
from a scan input port                 16       16
=====================================  =======  ===========

The worst was -170.9 ps at SS and -102.6 ps at FF, into
``u_header_queue.gen_bank[0].u_bank.link[45]``. This tree is not the
block's designed trunk, so the figures only show where shift hold will need
repair: after the tree, in shift mode, with the scan flops' SE pins held at 1.
A lockup latch at every gate change would cost about 4,000 latches, so none
is planned.

6. Stitch in global placement
-----------------------------

The stitch was also sourced in a scratch copy of ``flow/lib/gpl.tcl`` between
``global_placement -skip_io`` and ``place_pins``, on the current floorplan
database (8,477 scan flops). It stitched 11 core chains of 517 and 3
of 516, and two host chains of 621. The pins then followed the chain ends,
and the wire from the scan pins to their chains came to 834 um, against
2,583 um on the stitched placed copy, whose pins had been placed before the
stitch. Chains 11 to 13 keep 44 to 59 um a pin, because the scan pins are held
to x = 12.2 to 87.4 um, and the host chains 63 to 93 um. After the timing-driven placement the functional slack before any
repair read -119.3 ps (TNS -114,695 ps), against -88.7 ps (TNS -104,733 ps)
for the stage's own run on the same floorplan.

7. Not checked
--------------

- No final netlist exists yet, so the flush ran on the stitched copy and on a
  trial tree, not on the routed block.
- Shift hold was not repaired, and the designed clock trunk was not built.
  Section 5 rests on a plain tree with placement parasitics.
- The flush is a zero-delay simulation. It shows connectivity, order, length
  and polarity, not timing.
- The reset check holds every input idle (valids at 0, the transmit and host
  event readies at 1). Resets in mid-traffic are left to the testbench.
- Fault coverage and pattern generation were not run.
- Equivalence and crossings of the stitched netlist were not run.

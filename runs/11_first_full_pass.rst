11 First full pass and sign-off run
===================================

1. Run
------

The RTL of commit 5b71fa5 (frozen) was taken from synthesis to detailed routing by ``make views`` in a clean
checkout of commit b8027f3 at eight threads, with the stage folder under /var/cache. Synthesis and placement had been
built by ``make place`` at commit 5b71fa5 from the same inputs, and the content stamps reused them; global placement
was built again and came out the same. The ECO stage then failed three
times (section 4), so the final stage of commit 3e455f4 was run by hand on the routed database, and the GDS was
streamed from it. ``signoff run signoff/scatter_engine.toml -D stages=... --record`` with the configuration of
commit 62ab3b3 judged that database, GDS and the synthesized netlist, and ``scripts/own_checks.sh`` ran the
project's own checks on it, with sign-off's SS SPEF for the clock check.

The stages took the times below.

==============  ==========  ==================================================================
Stage           Time        Result
==============  ==========  ==================================================================
synth           165 s       43,607 cells, 8,753 flops, 83 clock gates
floorplan       96 s        52.5% starting utilization
gpl             477 s       16 chains stitched
place           496 s       func +25.3 ps on placement parasitics
cts             604 s       8,349 and 24 hold buffers (func, shift), setup +0.7 ps, hold +10.0 ps
groute          1,688 s     no overflow; -51.7 ps setup, -1.4 ps hold on global routes after repair
route           2,909 s     0 violations, 369,028 um of wire
final, gds      47 s        fill of all three flavours, GDS with the platform's layer map
==============  ==========  ==================================================================

2. Sign-off
-----------

The whole run took 27 minutes and ended in SIGNOFF FAIL. Its checks are listed below.

==============================  ======================================================================
Result                          Checks
==============================  ======================================================================
PASS (24)                       lock, design, bench, coverage, mutants, gatesim, size, equiv,
                                structure, crossings, placement, macros, grid, routing, power, ir,
                                drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
FAIL (4)                        rtl, slack, clocks, electrical
N/A (6)                         frozen, antenna, rebuilt, levels, faults, record (first recording)
==============================  ======================================================================

The main figures of the run (``runs/signoff.csv``) are listed below.

==============================================  ==========================
Figure                                          Value
==============================================  ==========================
setup slack, func SS / TT / FF (ps)             -10.2 / +205.1 / +282.1
setup slack, shift SS (ps)                      +720.6
hold slack, SS / TT / FF (ps)                   -15.9 / +2.0 / -7.5
core_clk mean arrival at SS (ps)                381.1
clock skew, clock slew at TT (ps)               178.2, 173.7
port skew (ps)                                  38.2
placed cells, cell area (um2)                   56,597, 7,849.3
utilization with macros                         61.4 %
wire length (um), router violations             368,412, 0
DRC markers outside the stock rules             0 (30,146 in 17 stock rules)
power, workload at 860 MHz (mW)                 73.7 (59.6 of it the memories' stated power)
static drop (mV, %)                             12.8, 2.04 %
mutants, control mutants                        90 %, 85 %
lines, branches covered                         99.8 %, 99.8 %
==============================================  ==========================

The misses read::

    FAIL  rtl          4 of 6 items passed
            fail registers: 1618 of 9244 registers' next states differ from the RTL: u_host_interface.u_command_fifo.publish_gray[0], ...
            fail macros: only in the final netlist: u_header_queue.gen_bank[0].u_bank.u_ram.u_macro_high (fakeregfile_128x64), ...
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.010181 ns (at least 0), gen_lane[0].u_lane.job_active$_SDFFE_PN0P_/QN to gen_lane[3].u_lane.current_tag[2]$_DFF_P_/D; 10 of 18598 endpoints miss
            fail hold/func/SS: -0.015861 ns (at least 0), gen_lane[3].u_lane.current_size[1]$_DFF_P_/QN to gen_lane[2].u_lane.current_size[7]$_DFF_P_/SI; 16 of 18575 endpoints miss
            fail hold/func/FF: -0.007528 ns (at least 0), command_valid$_SDFFE_PP0P_/QN to command_data[94]$_DFF_P_/SI; 3 of 18575 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 173.72 ps (at most 60), gen_lane[0].u_lane.destination_address[2]$_DFF_P_/CLK; 211 of 8753 pins over
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 17 pins over; worst clkbuf_0_gen_lane[2].u_lane.job_clk/A 0.3869 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: ack_valid, core_rst_n, host_cmd_tvalid, host_rst_n

The shift-mode items read as the func ones. Every miss stands in ``signoff/pending`` with its figure. The
rtl check's register miss is not understood yet: gatesim passes on the synthesized and the final netlist, and
equiv proves them equal, so the comparison of the synthesized netlist with the RTL is where it starts. The setup,
hold, slew and port-buffer misses are those that the ECO round of commit 62ab3b3 is written to repair.

3. Own checks
-------------

``scripts/own_checks.sh`` gave the results below.

==================  ======  =====================================================================================
Check               Result  Figure
==================  ======  =====================================================================================
scan_flush          PASS    16 of 16 chains, 8,730 flops shifted in 707 cycles, on the final netlist
reset_check         PASS    6 of 6 control outputs known after both resets, on the RTL
rules               MISS    104 of 263 core_clk nets above the leaves have wires on M3 to M5 up to 48 um from a
                            pin; reserved tracks and padding pass
clock               MISS    core_clk skew 189.7 ps, insertion delay 546.6 ps (registers 356.9 to 546.6 ps,
                            memories 378.0 to 440.3 ps)
cells               PASS    SLVT 2.86% of 56,597 cells; utilization 61.4% (57.4% at the floorplan)
floorplan           PASS    starting utilization 52.5%, aspect ratio 1.20, 14 macros, pin sides, 16 chains
==================  ======  =====================================================================================

The latest clock sinks sit behind the lanes' job clock gates. The gate of lane 2 is an ICGx1 whose output net runs
on M6 and M7 to the root of its tree and arrives with 373 ps of slew at SS, and its registers read up to 546.6 ps.
The earliest sinks are in the header queue's bank 1. On the trial of run 09, whose gates were no better, the clock
check read 110.7 ps and 396.3 ps with OpenRCX parasitics. The two figures come from different extractions, and
that difference was not examined.

The clock nets that leave M6 and M7 do so in the detailed router: the global router's guides for them lie on M6 and
M7 apart from the via stacks at their pins, and the router took segments of up to 48 um on M3 to M5 inside those
guides' columns. The trunk's own net ``clock_trunk_net_1`` is one of them.

4. ECO round
------------

The ECO stage failed three times on the routed database. The first script extracted and reported in one session,
and its report stopped at ``UTL-0102`` because the constraint check's output stream was nested in the report's. On
the trial database of run 09 the same script had broken 2,631 nets, because extraction drops the router's patches.
With extraction in sessions of its own (commit 0e11118) the round inserted 365 and 1 hold buffers, swapped 11 cells
for setup, routed clean in 18 minutes, and then stopped at ``DPL-0033``: hold19351 overlapped _42005_, since the new
buffers had been legalized with every other cell locked. Commit 3e455f4 legalized all cells again after a legality
check inside ``catch``. That round routed clean as well, but the stage still failed, because the caught check had
written an error line into the log. Commit 62ab3b3 legalizes twice without that check and adds the repairs that this
sign-off run asked for: a buffer behind each input port that setup repair left bare, ICGx3 for every clock gate that
drives a tree or more than four registers, and slew repair with cells of the same footprint. That round was still
running when this record was written.

5. Not run or not checked
-------------------------

- The ECO round and the stages after it have not produced a database through make, so the GDS judged here was made
  by hand from the routed database.
- The hand-off views (abstract LEF, Liberty per corner, SPEF, SDC) were not written from this database by make.
- The runs of DR-5, DR-11 and DR-12 on this block are recorded in ``doc/design_review.rst`` from the same run.

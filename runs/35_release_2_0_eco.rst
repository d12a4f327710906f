35 Release 2.0, start and first ECO pass
========================================

Release 2.0 changes the function of release 1.2 by an ECO on its routed layout: a nack whose descriptor is
reserved sends no header and posts a NACK_RESERVED event (interface specification, sections 6.4 and 7). The
change is carried by ``eco/nack_reserved.patch``, which make applies to a copy of the released files, and the ECO
stages of the Makefile bring the patched synthesis into release 1.2's final database. This record covers the
rebuilt start (run 35) and the first pass of the ECO stages on it (run 36). Release 2.0 is not made yet.

1. Start: release 1.2 rebuilt
-----------------------------

Run 35 is a clean clone of commit b029dc9, whose release 1.2 stage inputs equal commit 37e5260's by content, built
by ``make views`` at 8 threads in an empty build folder with the locked limits beside it. Every database, netlist
and view that was compared equals run 34's byte for byte (md5 of the synthesized netlist, the routed, ECO,
reroute, swap and final databases, the final DEF and netlist, and the LEF). The stages took 2 hours 2 minutes
beside other work, which slowed global placement (502 s against 361 s) and global routing (685 s against 535 s).

2. The derived change
---------------------

The change step (``flow/lib/eco_netlist.tcl``, ``flow/lib/eco_change.py``) simulates the start database's
netlist, with ``scan_enable`` at 0, and the patched synthesized netlist with the same 8,192 random values on
every register output, macro output and input port, and compares their 14,411 compare points (register data
inputs, clock gate enables, macro inputs and output ports). A point whose values differ gets the patched
netlist's logic, built from database nets wherever one already carries the needed function or its complement.
On run 35's start database it gave::

    Compare points      14411
    Changed points      237
    Cells added         354
    Nets added          354
    Nets reused         342
    Inverters on reused 59
    Pins moved          210
    Cells removed       234

The changed points are the skid head and count, the LIST_DONE pointers, the event data's type bit 0 and the event
arbiter's state in the host interface, and the job-take logic of the crossbar with every lane's job register
enables and their clock gate copies. The patched crossbar masks ``job_valid`` by the reserved flag, so its
hand-off logic to the four lanes is new, and synthesis built it afresh. The released synthesized netlist in place
of the patched one gives 0 changed points (negative control). The proof of the changed points by Yosys
(``flow/lib/eco_prove.tcl``) left 33 of them unproven in this first pass, which was applied and routed below.

The derivation step of commit 3b226f3 cuts both views at registers, macros and clock gates, proves every changed
point, and adds each counterexample to the patterns and derives again. Run on the same start with the patched
synthesis of ``make synth_2_0``, it ended in 395 s::

    Cells added         362
    Nets reused         337
    Inverters on reused 60
    Pins moved          210
    Cells removed       256
    Patterns            8197
    eco_change.py: round 6: all 237 changed points proved

Five counterexamples were needed, so five reuses of the first pass were wrong on rare values, and the first
pass's applied database below does not carry the proved change. The 237 changed points are 73 registers (in each
lane ``job_active``, ``job_empty``, ``job_first``, ``job_last`` and ``multiplying``; the scheduler's skid head and
count and ``done_taken``; the host interface's event data, turn and valid and the command FIFO's read pointer;
the counter unit's fire queue count and read pointer and ``fire_done``; the command decoder's state) and 164 copies
of 10 clock gates (each lane's job and offset gates, the command FIFO's read gate and the event gate). Why the
command FIFO, the decoder and the fire queue change was not traced. Their functions may differ only in states
that cannot be reached, where the two syntheses need not agree, and the change follows the patched synthesis
there too. A whole-block check with Yosys (``flow/lib/eco_equiv.tcl``, registers paired by name) proved 49,282 of
49,283 pairs and left the next state of ``u_counter_unit.notify_done`` undecided, so it ends with an error. Other
bad inputs were tried on the step: a patched netlist with one NAND2 made an AND2 gives 723 changed points, and a
renamed or an added register stops it with the register named. Sign-off's equivalence check has not been run on
any ECO database yet.

3. Apply, route and repair
--------------------------

The apply step (``flow/lib/eco_apply.tcl``) added the 354 cells and nets, moved 210 pins, removed the 234 dead
cells, cleared 492 fill and decap cells and placed the new cells in the cleared sites near their connections,
with every start cell locked. The route step (``flow/lib/eco_route.tcl``) destroyed and routed the 778 changed
nets and, by the long-pin rule, 483 nets that join an SE bar within 20 um. The router stopped twice with
DRT-1231 on pins of untouched flops (``gen_lane[0].u_lane.header_build[120]`` D and
``u_list_scheduler.done_entry[54]`` SI), whose nets were then added, and the third attempt ended with 1,360
violations::

    495 violation type: Recheck
    287 violation type: Lef58EolKeepOut
    249 violation type: Metal Spacing
    245 violation type: Short
     64 violation type: Lef58SpacingEndOfLine
     19 violation type: Lef58CutSpacingTable
      1 violation type: Cut Short

On the extracted wires of that database, setup at SS is -1,474.1 ps (TNS -277,307.8 ps) and hold +4.2 ps. The
worst path runs from ``gen_lane[3].u_lane.job_empty`` through 15 new cells of minimum size into
``gen_lane[1].u_lane.job_last``. One new INVx1 drives 32 loads with 912 ps of slew. The patched synthesis was
mapped without the placement-stage sizing and buffering that the released logic had, so the new cones come
unsized and, through the crossbar, span all four lanes. The repair step (``flow/lib/eco_repair.tcl``) stopped in
its first try with RSZ-3006 at a new net whose load is a dont_touch register pin. With start cells left free to
the repair and any cell of another width given its master back, a second try placed 192 new cells and swapped
578 cells to another flavour of the same width. Its own route of what it changed, in a session of its own,
ended with 0 router violations. Setup at SS was then -337.9 ps and hold at FF +4.1 ps, with 0 cells moved. The
remaining miss lies in the lanes' job and clock gate enable logic, where new x1 drivers sit on nets that release
1.2 had buffered. The final step, run on it for its figures alone, counted 424 cells added, 234 removed, 578
resized, 0 moved and 949 nets rerouted, and the marker step found 33 router checker markers that the start does
not have in the same area. Some of these lie on the checker's tile edges, where the start shows false markers
too, so how many are real was not settled.

The same stages closed a test change of one new AND2 ahead of ``u_list_scheduler.skid_count[2]``: -34.1 ps of
setup after the route, +0.9 ps after the repair with two flavour swaps, hold +4.1 ps, 0 router violations, 0
added markers, 0 cells moved and 57 nets rerouted, in about 40 minutes. Bad change files (a wrong ``from`` net, an
unknown master or pin, an extra key, the removal of a cell that still drives a load) stop the apply step with the
fault named, and a marker added to a checker report fails the marker step.

Run 37 is ``make repair_2_0`` of commit 50d13a8 in the development build (release 1.2's build of run 29, equal to
run 34), with the proved change. Its apply step took 103 s. Its route step stopped twice with DRT-1231 on the same
two flops as run 36 (``gen_lane[0].u_lane.header_build[120]`` D and ``u_list_scheduler.done_entry[54]`` SI), and its
third attempt in the same session ended with 1,310 violations, so the step failed after 2,139 s::

    Error: eco_route.tcl, 32 route_changed_nets: the router left 1310 violations, see build/scatter_engine_2_0/route/drc_route.rpt
    route/route: failed after 2139 s

The proved change has therefore not been repaired, and its timing was not read.

Sign-off's frozen check, run alone on the routed database (``--only frozen``), passed pins and outline and failed
placement on the 234 removed cells alone. The cleared fill is not counted.

4. Open
-------

- Routing: the incremental route stops with DRT-1231 on untouched flops next to new cells, and a retry in the
  same session did not converge (1,360 violations), while a route in a fresh session did. The route step now
  fails when the router leaves a violation.
- Timing: -337.9 ps of setup after repair on the first pass, in the lanes' job and clock gate enable logic.
- The routed database of this pass carries the first, unproved change. The proved change (362 cells added, 256
  removed) has not been applied.
- The removed dead cells need an ``except`` entry with its reason in the ECO's sign-off configuration, or must be
  kept.
- Not run: the final, views and sign-off stages of release 2.0, the own checks on it, and the view reading.

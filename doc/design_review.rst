..
   =====================================================================
   design_review.rst    Findings of the scatter engine design review
   =====================================================================

##############################
Scatter Engine Design Review
##############################

The plan of the scatter engine was reviewed before design work by reviewers outside its authorship, who were given
only the requirements and the plan. They worked concrete cases through it, recomputed its budgets, and reported only
the faults that they could show with a failing case. Every fix listed here is part of the specification.


=============
1  Findings
=============

The findings are listed in Table 1. DR-1 to DR-12 carry the severity that the reviewers gave each. DR-13 to DR-18
come from a second review of the plan, each was checked against the RTL, and their Fix column says where the RTL
already held. DR-19 to DR-26 come from the review of the 128-bit header, in which every bit carries a field and the
payload table gives each destination its part of the source buffer. The testbench runs are those of the specification, section 9. The models are the protocol models of
the specification, section 8, and the trial placement records are kept in runs/.

.. table:: Table 1. Design review findings

   ======  ==============================================  =======  ============================================  ==================================
   ID      Failing case                                    Sev.     Fix                                           Covered by
   ======  ==============================================  =======  ============================================  ==================================
   DR-1    A rank packet of nine beats fills the           High     Commands are limited to eight beats, so a     +test=commands
           eight-entry command FIFO, which commits only             rank packet carries at most fourteen words.
           on the last beat. host_cmd_tready stays low              A longer command is dropped up to its last
           and the command never completes. Committing              beat and posts DISCARD. The committed
           several entries at once also moved the Gray              pointer advances one entry per host cycle.
           pointer by more than one step.

   DR-2    A core reset with two beats of a five-beat      High     An in-packet flag, cleared only by            +test=core_reset, +test=host_reset
           command in the FIFO makes the remaining three            host_rst_n, drops the rest of a cut command.
           beats a new command after the sweep. A host              The decoder is reset with the core side of
           reset while the decoder executes a command               the FIFO. What a cut command has written is
           makes it take the next beat 0 as data.                   specified.

   DR-3    A counter armed at 3 of 4 gets +1 in two        High     The whole word, armed bit included, is        Counter-bank model,
           consecutive cycles. The second update is                 forwarded. Arms and sets pass the pipeline    +test=counters, +test=protocol
           forwarded with armed still set and fires                 as updates of 0 and fire when the threshold
           again. An arm written straight into the RAM is           is already met. The value saturates.
           lost under a write-back in flight, an arm at
           the threshold never fires, and a sum can wrap
           below the threshold.

   DR-4    An update taken at edge t reads at t+1 and      High     The bank port alternates read and write       Counter-bank model, +test=counters
           writes back at t+3. A different counter of the           slots, and a counter held in the sum or
           bank taken at t+2 reads at t+3 on the same               write-back register is forwarded instead of
           single port, and the same counter taken at t+2           read.
           reads a stale word.

   DR-5    A ready that depends on the same cycle's        High     Each north port has a two-entry skid          Port timing in the trial placement
           counter number is a path from north port to              register with ready from a flip-flop. The     record, first-header figure of
           north port of 580 + 580 + 35 = 1195 ps against           latency budget gains one edge, and the first  +test=workload
           a period of 1162.8 ps.                                   header is valid after edge 13 against the
                                                                    bound of 20.

   DR-6    A stride of eight on lane 0 is followed one     High     The crossbar holds a fenced descriptor until  Message model, +test=fences,
           cycle later by a fenced descriptor on lane 1.            every lane has written the last header of     +test=protocol
           The fenced header enters the queue after two             the jobs before it, resend jobs included.
           of the stride's headers and leaves ahead of              Every header of a fenced descriptor waits in
           the other six.                                           the queue, as the message model showed that
                                                                    marking only the first is not enough.

   DR-7    A single-class collective used one bank and     Medium   Both ports carry every class. Consecutive     +test=workload, at least 1.98
           one port. A k = 1 list was read at one                   list addresses alternate between the list     headers per cycle
           descriptor a cycle, and a long stride ran in             RAMs. Strides of more than eight
           one lane. Each gave one header a cycle.                  destinations are split between two lanes.

   DR-8    With port 0 stalled, the clock gate of queue    Medium   Every clock gate's enable is ORed with its    +test=core_reset with a port
           bank 0 is closed. A core reset gives its head,           domain's synchronized reset, which lasts at   stalled and its bank full,
           tail and free-list registers no edge, and 128            least two cycles.                             four-state reset simulation
           stale headers leave after the sweep.

   DR-9    LIST_DONE arrives about 20 cycles after the     Medium   No hardware guard, because only the           +test=resend
           fire, and the host reuses the list's                     completion counter knows when every header
           addresses. A nack that arrives a network round           has been answered. The host must not rewrite
           trip later resends from the new descriptor.              a list until its completion counter has
                                                                    fired, reported by an arm with notify.

   DR-10   Five or six lanes share four single-port rank   Medium   LANES is 3 or 4. With 3, the fourth lane and  Trial placement record (synthesis
           replicas, so two lanes on one replica get half           replica serve resends.                        count and LANES setting)
           a lookup a cycle each.

   DR-11   A 24-bit adder in RVT is about 575 ps at SS.    Medium   The adder is LVT or SLVT, and each bank's     Counter-loop timing at SS in the
           With the RAM's 240 ps and the forward, the               RAM and sum register are placed together      trial placement record
           counter loop takes about 910 ps of 1128 ps,              with low skew.
           too little margin for wire and OCV.

   DR-12   With both list RAMs facing east, the 267 pins   Low      The list RAMs face each other across the      Congestion map and layout picture
           of the west one face the blocked M1 to M4 of             scheduler. Bus layers are taken from the      of the trial placement record
           the other. A 128-bit bus across an 84 um pin             trial congestion map.
           edge cannot be kept under 60 um.

   DR-13   Counter A is read for a +1, a second +1         High     A dirty word waits in write-back, forwarded,  Counter-bank model,
           follows by forward, and counter B of the same            until an edge without a read. Another         +test=counters, +test=protocol
           bank is read two cycles after A. The forwarded           counter is taken only into an empty request
           A = 2 reaches write-back in a read slot, B               register and read only behind an empty
           replaces it, and the RAM keeps A = 1.                    address stage, so two reads never fall on
                                                                    consecutive edges and B cannot displace the
                                                                    word.

   DR-14   A split stride steps by twice the stride,       High     Each half steps by twice the stride reduced   +test=expansion
           which can exceed N. With N = 10, start 8,                mod N, and the odd half starts at (start +
           stride 7 and nine destinations, the even                 stride) mod N, so one conditional subtract
           lane's second rank is 12 instead of 2.                   keeps every rank in the group. The RTL
                                                                    already held.

   DR-15   Bank 1 holds ten class 1 headers. A fenced      High     Every header of a fenced descriptor is        +test=fences
           class 0 descriptor with two destinations                 marked and waits at the head of its class in
           writes its second header into bank 1, where it           either bank, as in DR-6. The RTL already
           heads class 0 and leaves ahead of headers that           held.
           the fence should send first.

   DR-16   A core reset reaches the host side late. Beats  High     The FIFO sides exchange their resets and      +test=core_reset, +test=host_reset
           taken meanwhile are lost, and after a core               leave reset only after seeing the other side
           reset of two cycles the decoder finds five old           enter and leave it, which the RTL already
           entries and executes them.                               did. The command port now closes in the
                                                                    host cycle in which the core's reset
                                                                    arrives, a cycle before the host side is
                                                                    reset, instead of through a second
                                                                    synchronizer, and a host reset closes it a
                                                                    cycle before it takes effect. Beats taken
                                                                    before it closes are lost with the FIFO.

   DR-17   host_rst_n alone must reset the command         High     The decoder and the FIFOs' read and write     +test=host_reset
           decoder through the crossed reset, but a gate            control have no clock gate, and the gate of
           that ORs in only the core's reset stays                  each FIFO's read register takes that side's
           closed. The decoder keeps its beat state and             combined reset. The RTL already held.
           writes the next beat 0 into the rank table.

   DR-18   With host_event_tready low, a core reset alone  Medium   The host event port has a port register and   +test=core_reset
           resets the event FIFO's host side, and                   a skid register on host_clk that only
           host_event_tvalid falls before the transfer.             host_rst_n resets, so an offered event stays
                                                                    until it is taken.

   DR-19   A fenced split stride writes its header of      High     The queue stores the fence epoch in place of  +test=fences, +test=expansion
           index 5 into a bank, and the queue puts the              the class field, and each bank puts the
           fence epoch into header bits 63:62, which now            class back from the class list that it
           hold index bits 1:0. The header leaves with              reads. No header bit is overwritten.
           index 6 and an offset for index 5.

   DR-20   A host that only runs barriers never writes     Medium   The interface specification states that the   every run, each writing the table
           the payload table, so its headers carry                  table is unknown after power-up and must be   before use
           unknown part lengths and offsets, and the                written before a list names an entry, and
           packet engine reads up to 2 MiB from an                  that a barrier names an entry of part length
           arbitrary place.                                         0.

   DR-21   A host writes tag 0x1234 as before. The         Low      The descriptor's tag is stated as 12 bits,    model tests of the descriptor
           descriptor now names payload entry 4 and tag             and the payload entry is a field of its own   layout
           0x123.                                                   in the descriptor and the header.

   DR-22   A core reset is ORed into every clock gate's    Medium   The payload table's gates take no reset, so   +test=core_reset, +test=host_reset
           enable, so the payload table's gates would               a reset leaves the table as it was.
           load the decoder's word into an entry on every
           reset.

   DR-23   The resend offset, offset + index x part        Medium   A resend job computes index x part length by  +test=resend, routed timing
           length, is a table read, a 9 x 21 multiply and           shift and add on the lane's offset adder,
           a 36-bit add: about 1,080 ps at SS, over the             one index bit per cycle. Expansion steps the
           cycle.                                                   offset by one add per destination.

   DR-24   Without runs that write, wrap and cut payload   Medium   The testbench writes every entry, wraps the   +test=commands, +test=expansion,
           entries, split strides with offsets or resends           entry number, cuts a PAYLOAD_WRITE by each    +test=resend, +test=core_reset,
           by index, the new fields are unchecked.                  reset, and checks every header bit against    +test=host_reset, stress runs
                                                                    the model or its own prediction.

   DR-25   A split stride is handed to two lanes, and a    Medium   Both halves are handed in the same cycle,     +test=commands (a write against a
           PAYLOAD_WRITE between the two hand-offs gives            and the entry is read in that cycle, so       hand-off)
           the halves different entries, so two                     every header of a descriptor has the same
           destinations get overlapping bytes.                      version.

   DR-26   The specification did not say whether a         Low      A receiver acks or nacks each header once,    reference model, +test=resend
           receiver acks once per header, where the send            and the packet engine adds the send region's
           region's base comes from, or what a nack of an           base. An index that is no destination's
           index outside the descriptor gives.                      still gives the offset of the formula.
   ======  ==============================================  =======  ============================================  ==================================


================================
2  Runs on the Routed Block
================================

DR-5, DR-11 and DR-12 are covered by timing on the routed block. Their readings on the first routed and streamed
block (run 11, before its ECO round) are given in Table 2, at SS with sign-off's extracted parasitics and the
functional constraints.

.. table:: Table 2. Routed-block readings

   ======  ==================================================================  ==================================
   Case    Paths read                                                          Worst setup slack
   ======  ==================================================================  ==================================
   DR-5    counter_event_ready and ack_ready, from their registers to the      +401.7 ps and +425.1 ps
           pins
   DR-5    counter event and ack inputs to their skid registers                +36.2 ps (ack_entry[35])
   DR-11   counter loop, into the 232 sum_forward registers                    +17.7 ps (bank 2, from
                                                                               address_from_sum)
   DR-12   list RAM read data to the lanes, through the crossbar               -5.4 ps (lane 2 job_last)
   DR-12   lanes and scheduler into the list RAM inputs                        +124.9 ps
   ======  ==================================================================  ==================================

The ready outputs and the counter loop meet their budgets on the routed block. The list RAM read path misses by
5.4 ps and is among the setup misses of that run, which the ECO round repairs. The placement picture of run 11
shows the list RAMs facing each other across the scheduler as planned.


=====================================
3  Findings on the Implemented Block
=====================================

The block at commit e9dafbe, the first routed and streamed block, was read against the requirements. The eight
findings are listed in Table 3 with the fix that followed and the run or test that covers it. The block at commit
c72040e was read again for its clock, and its three findings are C-1 to C-3. Release 1.1 (commit c3a4a4a) was read
as chip integration reads a hand-off, and its seven findings, H-1 to H-7, close the table. Runs are those of
runs/, and the figures of open items are kept in signoff/pending.

.. table:: Table 3. Findings on the implemented block

   ======  ==============================================  =======  ============================================  ==================================
   ID      Failing case                                    Sev.     Fix                                           Covered by
   ======  ==============================================  =======  ============================================  ==================================
   R-1     Header bits 127:62 were zero, so the upper      High     Every header bit carries a field: payload     DR-19 to DR-26, run 13, every
           register file of each queue bank stored only             entry, destination index, part length and     testbench run, sign-off's rtl
           zeros and was kept by an attribute, 132                  source offset from a payload table that the   check (macros) from run 14
           transmit outputs were constant, and the                  host writes. RTL frozen again at 2eac5c9.
           packet engine could not tell which part of
           the source buffer a destination gets.

   R-2     Every clock gate was a sink of the root tree    High     Each clock gate is cloned per cluster of at   Runs 14, 17, 19 and 22 (clock slew
           with a tree of its own below it. Run 11 read             most 20 registers and hangs on a leaf net,    met from run 19). Skew and
           189.7 ps of skew, 546.6 ps of insertion delay            balanced through a stand-in flop. Leaf        insertion delay still miss after
           and 174.4 ps of clock slew at TT on 207 pins.            clusters keep off the memories, and a leaf    three structures (best 105.7 ps,
                                                                    buffer moves to its registers across a        run 14, and 356.1 ps, run 22)
                                                                    memory.

   R-3     The clock stage of run 11 inserted 8,349 hold   Medium   Follows R-2. The hold repair margin at        Run 14 (665 hold buffers after the
           buffers in the functional mode alone, most of            placement and the clock stage is 0 ps, the    clock stage, 194 on scan inputs)
           them on scan links between flops of                      ECO round keeps 5 ps for its own
           different gates.                                         parasitics, and the chains are stitched
                                                                    again along the leaf nets after the tree.

   R-4     104 of 263 upper core_clk nets of run 11        High     The upper clock nets are routed first on      scripts/check_rules.tcl on every
           carried M3 to M5 wires up to 48 um long.                 guides held to M6 and M7, with M2 to M5       routed block (run 22, finished
                                                                    closed outside a 0.4 um window round their    block: 0 of 60 off M6 and M7)
                                                                    pins. The ECO round holds their cells in
                                                                    place and routes their nets no more.

   R-5     Sign-off's rtl check failed on 1,618            High     Synthesis no longer merges registers, so      Sign-off's rtl check, passing from
           registers, among them the command FIFO's                 each register keeps its RTL name and          run 14
           publish_gray[0], and 48 RTL registers had no             partner.
           partner in the netlist.

   R-6     Run 11's final stage and GDS were made by hand  Medium   Every stage, the ECO round and a swap stage   Runs 15 and 16 (release 1.0, a
           and make signoff had not run end to end. The             included, runs from make. Input port buffers  clean checkout)
           port buffers were added in the ECO round.                are placed at global placement.

   R-7     The layout picture showed macro outlines on a   Low      make pictures draws the placed block with     runs/15_placement.png,
           grey wash.                                               cells coloured by unit and the clock tree,    runs/15_routing.png
                                                                    and the routed block. Cells that lost their
                                                                    unit's name in flat synthesis take their
                                                                    neighbours' colour.

   R-8     Four scripts wrote out the platform's           Low      flow/lib/platform.sh reads it under           Every stage, CI
           install path.                                            FLOW_HOME, in one place.

   C-1     The earliest core_clk sink of run 23, the core  High     The gates, the free registers' new leaf       Run 24 (every leaf driver five
           reset synchronizer's first stage at 228.1 ps,            buffers and the memory buffers are the        buffers below the root, two
           hung on a fifth-level net, a leaf buffer and a           builder's only sinks, and a leaf driver hung  moved); run 25 (earliest 50
           gate above the latest sink at 356.1 ps.                  on a branch net moves to the nearest net of   sinks nine cells from the port);
                                                                    the last level. The clock check lists the     run 29 (release 1.1, the same)
                                                                    earliest 50 sinks with net and depth.

   C-2     A gated register was reached through a leaf     High     Every register is reached through exactly     Run 24; run 25 (skew 79.9 ps at
           buffer and its gate, a free one through the              one leaf driver: its gate, or a BUFx2, BUFx3  SS on sign-off's parasitics,
           leaf buffer alone, a median 46.1 ps earlier              or BUFx4f matched to the gate of the same     against 128.0 ps on run 23);
           (run 14), over half of the 80 ps skew limit.             strength, placed at its cluster by the clock  run 29 (80.0 ps, release 1.1)
                                                                    script.

   C-3     Below a trunk of 108.6 ps the latest path had   Medium   Clusters of 16 registers in 20 um and         Run 25 (insertion delay 338.0
           five tree levels (144 ps), a leaf buffer of              builder clusters of 15 in 20 um give three    ps, arrivals by level against
           57.1 ps and a gate of 42.7 ps (run 23), 356.1            levels below the root. The budget is          the budget in its record); run 29
           ps in all against 350 ps.                                derived again (specification, Table 13). A    (338.0 ps, release 1.1)
                                                                    trunk rule was judged worth about 8 ps and
                                                                    not applied.

   H-1     The integration notes named release 1.0 as the  Medium   The notes were written again from the         Run 34 (release 1.2) and its view
           release, said the block was not signed off,              release build and its view reading, and were  reading
           and gave run 15's views, chain count, track              read through for any earlier release
           counts, clock layers and IR drop.                        described as current.

   H-2     The Liberty models under a one-instance top     High     The models are written from derated delays    Run 34's view reading (every group
           read up to 61.5 ps more setup slack and 41.3             annotated as SDF, as a late model for setup   within 2.0 ps); fails on release
           ps more hold slack at SS than the block's own            and an early one for hold, with the           1.1's models (up to 78.8 ps)
           timing, because write_timing_model sets the              clock-to-output arcs set to the block's own
           derates aside.                                           delays. The reading fails over 5 ps of
                                                                    optimism.

   H-3     185 drivers without parasitics and the fill     Low      The block session lists each by kind:         Run 34's view reading; fails on a
           and decap cells taken as black boxes were not            drivers with no load (128) and unconnected    SPEF with one loaded net removed
           itemized.                                                fill, decap and tap cells (92,286). The
                                                                    reading fails on any other.

   H-4     The scan chains were given only in a stage      Medium   make views writes scatter_engine.scan, and    Run 34's view reading (16 of 16
           report, not in a view.                                   the reading checks it and the notes' chain    chains); fails on a copy with two
                                                                    table against the netlist.                    flops swapped

   H-5     The latest committed path excerpts were run     Low      scripts/report_paths.tcl reports the worst    runs/34_paths.txt (worst slacks
           08's, and the release record gave the worst              paths on a final database with sign-off's     equal sign-off's)
           slacks without their paths.                              parasitics, and scripts/path_excerpts.py
                                                                    cuts them.

   H-6     The placement picture showed no lane crossbar   Low      Synthesis keeps the design ahead of ABC, and  Run 34 (netlist equal to release
           cell and 5,282 cells without a unit, and                 every cell is mapped to its RTL unit by src   1.1's, picture with no cell
           coloured unnamed logic by its neighbours.                attributes and simulation signatures. The     without a unit)
                                                                    netlist is unchanged.

   H-7     runs/signoff.csv held run 25's figures while    Low      The record holds the release layout's         Run 33 (record), run 34 (release
           the README gave run 29's, and the README named           figures, and the README lists each release    run compared with it)
           tags that the branch does not carry.                     with its commit, run and verdict.
   ======  ==============================================  =======  ============================================  ==================================


=====================================
4  Findings on the Release 2.0 Change
=====================================

Release 2.0 changes the function of release 1.2: a nack whose descriptor is reserved sends no header and posts a
NACK_RESERVED event (interface specification, sections 6.4 and 7). The change was planned as an ECO on release
1.2's routed layout and reviewed before its RTL patch. It is laid out by the whole flow instead, together with the
repairs of the counter ports and the fence drain rate. E-1 to E-4 were found in the release 1.2 project before the design of the
change, and E-5 to E-11 by a reviewer who had no part in the change and worked it through cycle by cycle, partly in
a scheduler-only simulation of the proposal. The findings are listed in Table 4.

.. table:: Table 4. Findings on the release 2.0 change

   ======  ==============================================  =======  ============================================  ==================================
   ID      Failing case                                    Sev.     Fix                                           Covered by
   ======  ==============================================  =======  ============================================  ==================================
   E-1     A new event field beyond bits [1:0] and         High     The event uses type 0 and bits [21:4], which  Equivalence, crossings and the
           [21:4] needs a register in each of twelve                every stage already registers, so no          scan flush of release 2.0;
           stages under their clock gates on two clocks.            register is added. The index is not           +test=nack_reserved with the event
           One hung on the wrong gate copy or domain                reported.                                     in each FIFO entry
           loads at the wrong time or makes an untimed
           shift path.

   E-2     Editing rtl/ in place changes the synthesis     High     Withdrawn with the ECO. The change is in      None needed
           stamp, so a clean clone places and routes a              rtl/, and the whole flow lays it out. The
           new netlist, the frozen start is no longer               patch and the ECO stages run at commit
           release 1.2's layout, and release 1.2 no                 8ba7b9d.
           longer builds.

   E-3     The message model has no descriptor kind, no    Medium   The model gains a nacked descriptor that a    make model
           event path and no host hold-off, so it passes            host rewrite makes reserved or not, and a
           an RTL that drops the new event while the                one-entry event queue drained by a host that
           event FIFO is full.                                      may hold off, with properties for no header,
                                                                    one event, no lost event and no deadlock.

   E-4     An incremental route of a new scan flop's SE    Medium   No flop is added. The ECO was withdrawn       None needed
           pin, the 1.02 um M2 bar, stopped release                 after runs 36 and 37 met DRT-1231 at D and
           1.1's build with DRT-1231.                               SI pins of untouched flops, and the whole
                                                                    flow routes the block.

   E-5     With the resend word held a cycle in the skid   Medium   Kept, because the other place for the kind    Specification, section 2.8;
           buffer, the list read after it finds no room,            decode is the RAM-output path to the lanes    interface specification,
           so each nack that falls due costs a running              (9 to 20 ps of setup slack). The cost is      section 9
           list four descriptor slots instead of two                written in the specifications. The workload
           (1.94 instead of 1.98 headers a cycle at one             has no nacks and is not affected.
           nack per 100 headers).

   E-6     Release 1.2 built event_data[0] from the        Low      Synthesis carries one net from the            Sign-off's rtl and equiv checks
           arbiter's grants alone, so type 0 needs a new            scheduler into the host interface's
           net from the scheduler into the host band.               event_data[0] cone.

   E-7     The cost given for type 4 said five stages on   Low      Corrected: twelve registers under the         Specification, section 2.3
           host_clk and new clock gates. Three stages are           stages' gates, three on host_clk, and a
           on host_clk and each joins its stage's gate.             change to both clocks' chains.

   E-8     A NACK_RESERVED for address 0 and rank 0 is an  Low      Written in the interface specification and    Interface specification, section
           all-zero beat, which a host that takes a zero            the integration notes. No spare registered    7; integration notes
           word for an empty ring entry would miss.                 bit is left for a non-zero type.

   E-9     A nack for an address never written can now     Low      The specification leaves both outcomes open:  Interface specification, section
           give an event instead of a header, since the             a header or a NACK_RESERVED.                  6.4
           kind bits of an unwritten word are unknown.

   E-10    The kind decode loads the skid registers that   Low      The decode has its own per-entry term and     Sign-off's slack check
           start a 2.5 ps path into the lanes, lengthens            multiplexer. The flow repairs the paths.
           the event valid into the event clock gate's
           enable, and adds a ready path into the skid
           head and count.

   E-11    The protocol checking document said nothing of  Low      The message model and the protocol checking   make model, protocol checking
           resends that end without a header or of event            document cover the new rule (E-3).            document
           back-pressure on the scheduler.
   ======  ==============================================  =======  ============================================  ==================================

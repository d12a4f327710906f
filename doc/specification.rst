..
   =====================================================================
   specification.rst    Scatter engine design specification
   =====================================================================

############################
Scatter Engine Specification
############################

The triggered-operation scatter engine (``scatter_engine``) runs the rounds of MPI collectives inside a 400 Gb/s
HPC fabric NIC without the host. It is implemented flat, as one level, on the ASAP7 kit at 860 MHz, with about
50,000 placed instances and fourteen SRAM macros. Ports, registers, bit layouts and the outcome of every conflict
are given in the interface specification (``interface.rst``).


=============
1  Function
=============

The host loads lists of scatter descriptors into two list RAMs and arms each list on one of 512 counters. Counter
events from the NIC's receive path and acks from the network add to counters. A counter that reaches its threshold
while armed fires its list. The list scheduler reads the fired list two descriptors a cycle and hands them through
the list-to-lane crossbar to the expansion lanes. Each lane turns a descriptor into one destination rank per cycle,
from an explicit list, a stride, or the k-way dissemination pattern with k up to 3, maps the rank to a node ID in
its own replica of the rank table, and builds a 128-bit header. Headers wait in a shared multi-queue by destination
class, behind ordering fences, and leave on two transmit ports.

Acks carry a count and add it to the completion counter named in the header, which can fire the next round's list.
A nack names a sent header, which is sent again after a programmed delay. A finished list, a fired counter with its
notify bit, and a discarded command each post a host event. The dissemination pattern is that of "Hardware
Acceleration of Barrier Communication for Large Scale Parallel Computer", section II.A, with the distance of each
round computed by the host, as in section III of that paper.

The main figures of the block are given in Table 1.

.. table:: Table 1. Main figures

   ==========================  ==============================================
   Item                        Value
   ==========================  ==============================================
   Core clock                  860 MHz (1.1628 ns)
   Host clock                  500 MHz (2.0 ns), asynchronous
   Counters                    512, 24-bit value and threshold
   Descriptors                 512 of 128 bits, in two list RAMs
   Rank table                  512 node IDs of 16 bits, four replicas
   Expansion lanes             LANES = 4, or 3 after trial synthesis
   Destination classes         4
   Header queue                2 banks of 128 headers
   Header rate                 2 per cycle, 1.72 G headers/s
   First-header latency        14 cycles planned, 20 at most
   Macros                      14
   Standard cells              about 50,000
   Core                        about 170 x 145 um
   ==========================  ==============================================


========================
2  Units and Pipeline
========================

2.1  Units
----------

The RTL units are listed in Table 2, one module to a file. SRAMs, clock gates and synchronizers are used only
through their wrappers.

.. table:: Table 2. Units

   ======================  ===================================================================
   Unit                    Function
   ======================  ===================================================================
   host_interface          Host-clock side, command FIFO (130 bits x 8), event FIFO
                           (64 bits x 8), reset crossing
   command_decoder         Executes committed commands, writes list RAMs, rank replicas, the
                           payload table and the resend delay, passes arms and sets to the
                           counter unit
   counter_unit            Port skid registers, arbitration of events, acks and host updates,
                           four counter_bank pipelines, fire queue (16), clear sweep
   list_scheduler          Runs fired lists at two descriptors a cycle, re-reads descriptors
                           for resends, posts LIST_DONE
   payload_table           Payload entries (16 x 57 bits) in flip-flops, one read port for
                           each job slot, read as the job is handed to a lane
   lane_crossbar           Hands descriptors and resend jobs with their payload entries to
                           idle lanes, splits long strides, holds fenced descriptors
   expansion_lane (x 4)    Destination generator, index and source offset (one 36-bit add per
                           destination), shift-and-add multiply of a resend's offset, rank
                           lookup, header build
   header_queue            Lane-to-bank arbiter, two queue_bank multi-queues, fences,
                           transmit registers
   resend_unit             Nack FIFO (16) with due times, holding descriptor address, rank and
                           index
   Wrappers                list_ram, counter_ram, rank_ram, queue_ram, clock_gate,
                           synchronizer, async_fifo
   ======================  ===================================================================

The top-level parameter ``LANES`` is planned at 4 and is set to 3 or 4 from the trial synthesis. Four lane
instances are always present, each beside its own rank replica. With ``LANES`` = 4 every lane expands descriptors
and resend jobs go to any idle lane. With ``LANES`` = 3, lanes 0 to 2 expand descriptors and lane 3 takes only
resend jobs. Five or six lanes are not used, because four single-port replicas give one lookup per lane per cycle
for at most four lanes.

2.2  Counter unit
-----------------

Counters are held in four banks, with bank = counter[1:0] and row = counter[8:2]. A counter word holds the value
(24 bits, saturating), the threshold (24 bits), the list head (9 bits), armed and notify, in 59 of the RAM's 64
bits. Each bank is a single-port RAM with a read, add and write-back pipeline. A bank takes the same counter every
cycle and different counters every second cycle, in whichever cycle they arrive. Another counter is taken only into
an empty request register, and the same counter also into a full one. The add takes its operand from the RAM's
registered output, or from the sum or the write-back register while an earlier update of the same counter has not
been written back. The whole word, armed bit included, is forwarded, and this loop closes in one cycle (section 5.2).

The RAM port is scheduled by demand. An update in the request register is read at the next edge if the address stage
is empty. An update taken back to back on the same counter is not read, because it takes its word from the sum
register. Every other edge is free for the write-back. A word in the write-back register stays there, marked dirty,
until an edge without a read writes it, and is forwarded to any update of the same counter until then. Two reads
never fall on consecutive edges, and the sum of another counter reaches the write-back register at least two edges
after the word that it replaces, so one of those edges writes the word and no update is lost.

Arms and sets from the host enter the same pipeline as updates that add 0. An arm on a counter already at its
threshold therefore fires at once, and no update in flight is overwritten. A fire clears the armed bit in the word
that is written back and forwarded, and pushes (list head, counter) into the fire queue. A full fire queue stalls
the banks. The counter-event and ack ports each have a two-entry skid register at the pin, whose ready comes from a
flip-flop (section 5.1). After a core reset, a sweep writes every row of the four banks in 128 cycles.

2.3  List scheduler and crossbar
--------------------------------

Descriptor addresses are 9 bits. Bit 0 selects the list RAM (even or odd) and bits [8:1] the row. A list occupies
consecutive addresses, so its descriptors alternate between the RAMs and one list is read at two descriptors a
cycle. The scheduler runs lists in fire order, and takes resend jobs from the resend unit, for which it reads the
named descriptor again. Host writes wait for list reads.

The scheduler offers two jobs a cycle, and slot 0 is older than slot 1. The crossbar takes slot 1 only together
with or after slot 0, and hands each job to an idle lane. A stride of more than eight destinations is split between
two lanes, one taking the even and the other the odd steps, each with a step of twice the stride, reduced mod N.
The odd half starts at (start + stride) mod N. Every rank and step that a lane adds is therefore below N. A
fenced descriptor is held in the crossbar until every lane has written the last header of every job handed before
it, resend jobs included.

Every word read from the list RAMs is written into the scheduler's four-entry skid buffer. A list word can also be
offered straight from the RAM output, while a resend word is offered from the skid buffer only, one cycle after its
read. Its kind is therefore decoded from a register, away from the RAM-output paths to the lanes, which are among
the block's tightest paths. A resend whose descriptor is reserved is not offered to the crossbar. It stays
at the skid head, where it withholds both job slots, and is offered as a NACK_RESERVED event on the scheduler's
event port, which LIST_DONE events also use. A waiting LIST_DONE goes first. The resend cannot wait for ever behind
LIST_DONE events, because no list end is taken while it holds the skid head. Once the event is taken, the entry is
retired as a taken job would be. The host interface's arbiter takes NOTIFY, LIST_DONE and DISCARD events.

The event uses type 0 and bits [21:4], which the other events already carry through all twelve stages of the event
path (the event data register and the eight event FIFO words on ``core_clk``, and the FIFO's read register, the
port's skid register and the port register on ``host_clk``), so NACK_RESERVED adds no register. A type of 4 would
need bit 2 in each stage, twelve more registers, and the nack's 9-bit index would need 108, so the index is not
reported. Type 0 makes a NACK_RESERVED for address 0 and rank 0 an all-zero beat, which a host must not take for an
empty entry.

2.4  Expansion lanes
--------------------

A lane generates one destination rank per cycle. Every rank field is below N, so each next rank needs one add and
one conditional subtract. The lane reads rank-table entry (base + rank) mod 512 from its replica, at word address
bits [8:2] and entry bits [1:0], and builds the header. A rank-table write takes all four replicas in its cycle,
and a lookup in that cycle waits one cycle.

2.5  Header queue
-----------------

Both ports carry every class. Each port has its own queue bank of 128 entries, built from two two-port RAMs side by
side, in which the four classes share the entries through linked lists and a free list held in flip-flops. The
lane-to-bank arbiter writes up to two headers a cycle, one into each bank, and port b drains bank b by round robin
over the classes that are not held by a fence. Order within a class holds within a bank, and across banks it is free
except at fences.

A fenced descriptor reaches a lane only when every lane is idle, so every header handed before it is already in the
queue (section 2.3). Each of its headers, not only the first, is marked as fenced. Marking only the first header
would let a later header of the same descriptor, written into the other bank, leave ahead of earlier headers. A
resent header joins its class queue at the tail and is never marked.

The queue orders fenced headers by fence epoch. The first fenced header written after a cycle in which all lanes
were idle opens a new epoch, and every other header joins the newest one, so all headers of one fenced descriptor
share an epoch, from both halves of a split stride. A header written in the same cycle as an opening header joins
the epoch before it. A fenced header waits at the head of its class until its epoch is the oldest with headers in
the block, that is until every header that entered either bank before the first header of its descriptor has left.
It does not wait for headers of its own descriptor, and headers of later descriptors are not held, so a fenced
descriptor drains at up to two headers a cycle. Four epochs are kept in a ring, and an opening header waits at the
arbiter while all four are in use, so at most three fenced descriptors wait in the queue at a time. While all
four epochs are in use, the next fenced descriptor waits at the arbiter with its lanes busy, so later descriptors
can wait for lanes until the oldest epoch drains.

Each epoch counts its headers in the block and keeps the class of its descriptor. For each bank it also keeps the
number of headers ahead of its lead, the first of its fenced headers written into that bank, in that class queue,
so the hold on a class head comes from registers. Fenced headers behind the lead wait behind it, and a fenced
header written once its epoch is the oldest is not held. A class that takes a lead is held for the next cycle
whatever its place, which delays a fenced descriptor by at most one cycle in each bank.

Each port has a transmit register with a skid register behind it. The bank decides its read from registered
state, and a header read in a cycle in which the port stalls moves from the RAM output into the skid register, so
each port still sends one header a cycle (section 5.1).

2.6  Host interface, decoder and resend unit
--------------------------------------------

The command and event FIFOs cross between the clock domains with Gray-coded pointers. The command FIFO commits a
command only with its last beat, and then advances its committed pointer by one entry per host cycle. A command of
more than eight beats is never stored. The host side drops its beats up to the last one and stores a single entry
that stands for it, from which the decoder posts the DISCARD event. The decoder executes one command at a time, in
order. The resend unit holds up to 16 nacks, each with a due time computed when the nack enters its FIFO from the
resend delay then in force. A nack that waits at the ack port while the FIFO is full takes the delay in force when
it enters. Nacks leave the FIFO in the order in which they entered it, each once due, so a nack can wait past its
due time behind an earlier one with a later due time.

2.7  First-header latency
-------------------------

The first-header latency is budgeted in Table 3, in clock edges after the edge at which the event is taken into the
port register. The budget has the header valid on the port after edge 13. The sustained workload reports 14
cycles from the event's transfer to the header's, and an event that waits one cycle behind an update of another
counter of its bank takes 15. The bound is 20, so at least 5 cycles are left for wire stages found at placement.

.. table:: Table 3. First-header latency

   ====  ============================================================
   Edge  Register loaded
   ====  ============================================================
   0     Event port register
   1     Skid output, bank request
   2     Counter RAM read
   3     Sum register
   4     Fire decision and write-back
   5     Fire queue
   6     List RAM read
   7     Lane input register and payload entry, through the crossbar
   8     First destination rank, index and source offset
   9     Rank RAM read
   10    Header register
   11    Queue RAM write
   12    Queue RAM read
   13    Transmit register, valid on the port
   ====  ============================================================

2.8  Throughput
---------------

Every stage of the header path passes at least two headers a cycle, as shown in Table 4.

.. table:: Table 4. Rate of each stage

   ======================  ============================  ====================================
   Stage                   Rate per core cycle           Set by
   ======================  ============================  ====================================
   List RAM read           2 descriptors                 One read from each list RAM
   Crossbar                2 jobs                        Two job slots
   Expansion lanes         4 headers (3 with LANES = 3)  One destination per lane
   Lane-to-bank arbiter    2 headers                     One write into each bank
   Queue banks             2 headers                     One write and one read per bank
   Transmit ports          2 headers                     One header per port
   ======================  ============================  ====================================

A k = 1 descriptor gives one header, so for such lists the two list reads set the rate at two headers a cycle. No
two lists share a read cycle, so a stream of lists of an odd number L of k = 1 descriptors gives 2L / (L + 1)
headers a cycle, 1.9375 for L = 31. Every list also posts a LIST_DONE event, and every fire with notify a NOTIFY
event, and the host event port posts at most one event per host cycle. Once the event FIFO has filled, lists
therefore start at most once per host cycle (0.58 times per core cycle at 860 and 500 MHz), and at most once in two
host cycles when every fire also posts a NOTIFY event. A long stream of lists of one or two k = 1 descriptors
fired without notify then gives 0.58 or 1.16 headers a cycle.
Larger descriptors keep a lane busy for several cycles, and the lanes then deliver up to ``LANES`` headers a cycle,
of which the queue takes two. A single class still reaches both ports, because either bank takes any class, and a
single long stride reaches two a cycle because it is split between two lanes. Two headers a cycle at 860 MHz are
1.72 G headers/s. The sustained workload is one list of 512 k = 1 descriptors of one class, fired sixteen times. It
must show at least 1.98 headers per cycle, which leaves 1% for the start and the end of the run.

A resend read takes a list read cycle, and the resend word waits one cycle in the skid buffer (section 2.3). The
next list read then finds the skid buffer too full and is skipped, so each nack that falls due while a list runs
costs the list up to four descriptor slots. At one nack for every 100 headers the rate falls by about 2%. With
``LANES`` = 3 resend jobs take lane 3 one at a time, for up to ten cycles each (one, and one more for each index
bit up to the highest one set), and a running list waits while a resend job waits for it, so nacks that fall due
closer together than that cost the list up to ten cycles each. The workload has no nacks and is not affected.


=============
3  Memories
=============

The fourteen macros are the kit's, each behind a wrapper, as listed in Table 5.

.. table:: Table 5. Memories

   ===========  ======================  =====  =============  ==========  ================================
   Wrapper      Kit macro               Count  Size (um)      Area (um2)  Use
   ===========  ======================  =====  =============  ==========  ================================
   list_ram     fakeram_256x128         2      16.72 x 84.00  1,404.5     Descriptors, even and odd
                                                                          addresses
   counter_ram  fakeram7_128x64         4      16.72 x 21.60  361.2       Counter banks
   rank_ram     fakeram7_128x64         4      16.72 x 21.60  361.2       Rank-table replicas
   queue_ram    fakeregfile_128x64      4      8.36 x 33.60   280.9       Header queue banks, two macros
                                                                          side by side for 128 bits
   Total                                14                    6,821.8
   ===========  ======================  =====  =============  ==========  ================================

The macros' Liberty has a typical view only. Timing through them is derated by 10%, which makes the 218 ps
clock-to-output time 240 ps. Timing, power and IR figures that include the macros are therefore estimates. The
kit's fakeram7_128x64 model is an empty stub and its fakeregfile_128x64 model has the wrong ports, so the project
keeps its own models of all three macros in ``tb/models/``. The write masks of the register files are tied high.

Every header bit is used, so the queue stores a header's fence epoch in place of its class field (bits 26 and 25).
The class is known from the class queue that the entry is read from, and the bank puts it back as the header
leaves. Both register files of each queue bank are therefore written and read.

All signal pins of each macro lie on one edge, on M4, which is the west edge in R0. Only R0 and MY are used, so the
pin edge faces west or east. The macros block M1 to M4, and their supply pins are M4 stripes across the macro.


=============================
4  Clocks, Resets and Modes
=============================

4.1  Clocks
-----------

The core clock is the NIC's 781 MHz datapath clock (400 Gb/s over 512 bits) plus 10% for header insertion, which
gives 859.4 MHz, set at 860 MHz. The clocks are named as their ports in both modes, as given in Table 6.

.. table:: Table 6. Clocks

   ========  =====================  ======================  =================  ================
   Clock     Mode func              Mode shift              Setup uncertainty  Hold uncertainty
   ========  =====================  ======================  =================  ================
   core_clk  1.1628 ns (860 MHz)    10 ns (100 MHz)         35 ps              10 ps
   host_clk  2.0 ns (500 MHz)       10 ns (100 MHz)         60 ps              10 ps
   ========  =====================  ======================  =================  ================

The two clocks are asynchronous. Every path between them passes through a synchronizer or an asynchronous FIFO,
and keeps a maximum-delay bound in the constraints rather than a false path.

4.2  Resets
-----------

Registers are reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Each reset port is
synchronized in its own domain by a two-stage synchronizer. The enable of every clock gate is its functional enable
ORed with the reset of the registers behind it, which lasts at least two cycles, so that registers behind a closed
gate still see the reset. For most gates this is the domain's synchronized reset. The command decoder and the
FIFOs' read and write control, which the other domain's reset also clears, have no gate, and the gate of each
FIFO's read register takes that side's combined reset. The gates of the asynchronous FIFOs' word registers and of
the payload table are the exceptions. Those registers have no reset, and a load during a reset could change a FIFO
word that the other side is still reading, or a payload entry that both resets must keep.

Each asynchronous FIFO is reset as a whole when either domain's reset is asserted. Each side sends its own reset,
stretched by two cycles so that the other clock samples it, and holds its own reset ORed with the other side's. A
side that sees the other's reset stops at once, and it leaves reset only after it has seen the other side enter
and leave reset. Both pointer pairs therefore restart from zero together, also after a reset that ends before the
other side has seen it. Neither side's port is ready until both sides are out of reset. The command decoder is
reset together with the FIFO's core side, and the resend delay by the core reset alone. The host side keeps an
in-packet flag that only ``host_rst_n`` clears, so that after a reset from the core side it drops the rest of a
command that was cut.

Every input port closes before the logic behind it is reset. The host command port closes in the host cycle in
which the core's reset arrives, a cycle before the FIFO's host side is reset, and the synchronized host reset
closes it a cycle before it resets the host side. The counter-event and ack readies fall at the first edge of a
core reset, and their skid registers are reset a cycle later. The host event port has a port register and a skid
register that only ``host_rst_n`` resets, so a core reset alone never withdraws an offered event.

A core reset alone clears the counters, the fire queue, the lanes, the header queue, the resend FIFO, both FIFOs,
the decoder and the resend delay, and keeps the list RAMs, the rank tables, the payload table and the host event
port. The counters are cleared by the 128-cycle sweep, and the event, ack and command ports stay not ready until it
ends. A host reset alone resets both FIFOs, the host event port and the decoder, and keeps everything else, so
traffic on the core ports goes on. The state and the ports after each reset, and what a command cut by a reset has
written, are specified in the interface specification, section 12.

4.3  Modes and scan
-------------------

The block has the two modes of Table 7.

.. table:: Table 7. Modes

   ======  ===========  ==============================================================
   Mode    scan_enable  Clocks
   ======  ===========  ==============================================================
   func    0            core_clk at 860 MHz, host_clk at 500 MHz
   shift   1            Both at 100 MHz
   ======  ===========  ==============================================================

Scan is full. Every flip-flop outside the RAMs and the synchronizers' first stages is on one of 16 chains, each
chain in one clock domain, with 14 chains on core_clk and 2 on host_clk. No chain ends on a synchronizer's first
stage. Clock gates are instantiated through ``clock_gate`` around the kit's ICGx1 cell, with ``scan_enable`` on the
test enable, so every gated register is clocked in shift mode. The scan ports stand in the RTL top, with
``scan_out`` tied low, and the chains are stitched after placement.


===================
5  Timing Budgets
===================

5.1  Ports
----------

The port budgets are given in Table 8. Minimum port delays are 0 ps, every input is driven by BUFx4_ASAP7_75t_R and
every output drives 10 fF. The budgets count from the mean clock arrival at the port registers, so each
interface's registers are kept close to that mean.

.. table:: Table 8. Port budgets

   =========================  ==========  ===============  ===========  ================
   Interface                  Period      Outside (max)    Uncertainty  Left inside
   =========================  ==========  ===============  ===========  ================
   Host commands and events   2000 ps     800 ps           60 ps        1140 ps
   Counter events and acks    1162.8 ps   580 ps           35 ps        547.8 ps
   Transmit ports             1162.8 ps   465 ps           35 ps        662.8 ps
   Scan ports (shift mode)    10000 ps    3000 ps          35 or 60 ps  6940 ps or more
   =========================  ==========  ===============  ===========  ================

Every data and handshake port is registered at the pin. A ready that depended on the same cycle's counter number would run
from one north port to another in the same cycle, leaving 1162.8 - 35 - 580 - 580 = -32.2 ps. The counter-event and
ack ports therefore drive ready from a flip-flop, and a second skid entry takes the word that arrives in the cycle in
which ready falls.

A ready input loads only its port register, a skid flag and a flip-flop. On the transmit side, the bank's read, with
its free list and class queues, is decided from registered state. A header read in a cycle in which the port
stalls moves into the skid register behind the transmit register, and the RAM output, which holds until the next
read, is the stage behind that. Each port therefore still sends one header a cycle and loses or repeats none, and
``tx0_ready`` and ``tx1_ready`` drive a few gates within their 662.8 ps. The host event port is built the same way
on ``host_clk``.

5.2  Counter loop
-----------------

The add of a counter from its registered value, or from a forward of the update before, closes in one cycle. Its
budget at SS is given in Table 9. The delays are planning estimates, and the placed figures are recorded in runs/.

.. table:: Table 9. Counter loop

   ============================================  =========
   Step                                          Delay
   ============================================  =========
   RAM clock to output, 218 ps derated by 10%    240 ps
   Forward select, 3 to 1                        60 ps
   24-bit add, LVT                               420 ps
   Total                                         720 ps
   Available, 1162.8 - 35                        1128 ps
   Left for saturation, setup, wire and OCV      408 ps
   ============================================  =========

In RVT the adder alone is about 575 ps, which would leave about 250 ps. The adder is therefore mapped to LVT or
SLVT, and each bank's RAM and sum register are placed together with low skew between them.

The schedule adds nothing to the loop. The RAM's address, enable and write enable are selected by the request and
address valid flags and the fire-queue stall, and a bank accepts another counter whenever its request register is
empty and the bank is not stalled.


============================
6  Floorplan and Clocking
============================

6.1  Core size
--------------

The core is sized at 52% utilization including the macros, from the synthesis of the frozen RTL (run 13, commit
2eac5c9), as derived in Table 10. The standard cell area is that of the synthesized netlist before scan, clock tree
and repair, and the macro area is that of the macros' LEF outlines.

.. table:: Table 10. Core size

   =================================================  ==================
   Item                                               Value
   =================================================  ==================
   Macros, 14 LEF outlines (Table 5)                  6,821.8 um2
   Standard cells, 55,217 synthesized                 7,434.5 um2
   Total                                              14,256.3 um2
   Core at 52% utilization                            27,416 um2
   Core height, 560 rows of 0.270 um                  151.200 um
   Core width, 3,358 sites of 0.054 um                181.332 um
   Core area                                          27,417.4 um2
   Starting utilization                               52.0%
   Die, with a margin of 2.160 um                     185.652 x 155.520 um
   Aspect ratio (limit 1.4)                           1.20
   =================================================  ==================

The height is the nearest whole number of rows to the area at the previous aspect ratio of 1.20, and the width
follows from the area. The origin is the south-west corner. Scan flops, the clock tree, the padding of clock gates
and pin-dense cells and the hold buffers at the macro pins (section 6.4) come on top of the synthesized area, and
the placed and routed figures are recorded in runs/.

6.2  Regions
------------

The regions follow the data flow from west and north to east, as given in Table 11.

.. table:: Table 11. Regions

   =========  ==================================================  =============================================
   Region     Contents                                            Place
   =========  ==================================================  =============================================
   Host       host_interface, command_decoder                     West band, about 35 um wide
   Lists      Both list RAMs upright, facing each other across    West centre
              the list_scheduler
   Counters   counter_unit, four counter RAMs, resend_unit        North centre, RAMs in two columns of two
                                                                  facing the logic between them
   Lanes      lane_crossbar, lanes, each beside its rank RAM      Centre, lanes stacked south to north
   Queue      header_queue, four queue RAMs in a column,          East band
              transmit registers
   =========  ==================================================  =============================================

The west list RAM is placed in MY and the east one in R0, so that both pin edges face the scheduler between them.
The buses run on M2 to M5 where they can, and the congestion map of the trial placement decides what uses M6 and M7.
The queue RAM column is 134.4 um tall, and one side of it is crossed by the two 128-bit transmit buses. Over the
macros M5 to M7 are free, and the 260 transmit signals need about 22 um of the column's height on M6 with a quarter
of its tracks reserved (260 x 0.064 um / 0.75).

6.3  Pins
---------

The ports are placed by edge as given in Table 12. The counter-event and ack pins sit above the counter unit, with
their skid registers at the pins, and the transmit pins beside the queue banks.

.. table:: Table 12. Pins by edge

   =====  ==================================================================  ====
   Edge   Ports                                                               Pins
   =====  ==================================================================  ====
   West   host_clk, host_rst_n, host_cmd_*, host_event_*                      199
   North  counter_event_*, ack_*                                              68
   East   tx0_*, tx1_*                                                        260
   South  core_clk and core_rst_n at the west corner, scan_enable, scan_in,   35
          scan_out
   =====  ==================================================================  ====

The densest edge is the east one, with 260 pins on 145 um, or one pin per 0.56 um (one M4 track in eleven).

Every pin is drawn on a track at its layer's minimum width of 0.024 um. The deck forbids an M4 or M5 width that is
an even multiple of the minimum (M4.W.3), which the clock and reset pins of run 14, drawn 0.048 um wide, broke.

6.4  Macros and hold channels
-----------------------------

Each macro input needs about 50 ps of hold at every corner. There are about 1,180 such inputs, the
clock pins and the tied write masks apart (276 on the list RAMs, 584 on the counter and rank RAMs, 320 on the
queue RAMs), and each needs one to five hold buffers. A channel of at least 10 um is left along every pin edge. At
five buffers of 0.058 um2 (HB1xp67) each, the worst case is about 340 um2 spread over 475 um of pin edges, or less
than 1.5 um of depth at 52%, so most of the channel is left for the pin escape of up to 3.2 pins per um on the list
RAMs.

6.5  Clock tree
---------------

The core clock enters on the south edge at the west corner, where the NIC's clock spine ends, while most of its
loads sit east. A trunk of large buffers runs on M6 and M7 from the port to a tree root at the centroid of the
core-clock sinks, measured on the placed block, and the tree is built below it. The centroid lies at (93.5, 72.8)
um, 159.9 um from the port in Manhattan distance.

Every register and memory clock pin is reached through exactly one leaf driver, which is its clock gate, or for a
free register or a memory a buffer chosen to match a gate's delay. The tree builder balances the leaf drivers'
inputs, so every sink passes the same number of cells: the two trunk buffers and the one that the tree builder
adds half way along the trunk for its length, the root, three tree levels, a cluster buffer and a leaf driver. The insertion delay is budgeted in Table 13 by these parts at SS with extracted
parasitics. Run 23 reached the root buffer's input at about 90 ps, and a tree level with its wire takes about
30 ps.

.. table:: Table 13. Core clock budget

   ===============================================  ========
   Part                                             Budget
   ===============================================  ========
   Trunk, port to the root buffer's input           95 ps
   Root and three tree levels, to cluster buffers   120 ps
   Cluster buffer and its net, to leaf drivers      40 ps
   Leaf driver and its cluster, to the sink         45 ps
   Insertion delay                                  300 ps
   Insertion limit                                  350 ps
   Skew                                             55 ps
   Skew limit                                       80 ps
   ===============================================  ========

On run 25 at SS with sign-off's parasitics the median sink was reached at 284.0 ps and the latest at 338.0 ps,
with 79.9 ps of skew. The median path keeps within 16 ps of each part of the budget, and the latest sinks lie
behind one late branch of the tree (runs/25_clean_checkout.rst, section 3).

The skew budget is the spread of the leaf drivers' delays over clusters of 1 to 16 registers (about 20 ps), the
spread of the cluster buffers' loads (about 20 ps) and the tree's own imbalance (about 15 ps).

The trunk and the upper levels of the tree need SLVT buffers, and SLVT is held within 25% of all cells. The host
clock enters on the west edge and feeds only the host band.

The clock stage builds the network in the order below.

- The trunk is two SLVT BUFx16f buffers, one in the core beside the port and one at the sink centroid, which is
  the tree root. The wire between them runs on M6 and M7.
- Each memory gets a leaf buffer beside its clock pins, an SLVT BUFx6f for one pin and a BUFx10 for the register
  file's two. A memory clock pin loads about 25 fF.
- Every clock gate becomes a leaf driver. A gate's registers are cut into clusters of at most 16 registers in a
  box of at most 20 um (width plus height) that overlaps no memory, by halving the box across its longer side,
  and the gate is cloned once for each further cluster, on the same enable, and placed at its cluster. Each copy
  is an SLVT ICGx2, ICGx3 or ICGx4 for up to 5, 10 or 16 registers. A cluster of 16 registers loads its gate
  with about 18 fF of pins and wire.
- The free registers are cut into clusters in the same way, and each cluster gets a leaf buffer, an SLVT BUFx2,
  BUFx3 or BUFx4f by the same counts. Each of these buffers is within 5 ps of the gate of the same strength at
  SS and TT from 5 to 40 fF, so a free register arrives with the gated ones.
- While the tree builder runs, each leaf driver's clock input is replaced by a stand-in flop at the driver. The
  builder clusters the stand-ins in groups of at most 15 within 20 um, each under an SLVT BUFx16f, and builds an
  H-tree from BUFx12f and BUFx16f above them, one tree from the root and one from the host_clk port. Afterwards
  each driver takes its stand-in's place.
- A leaf driver that the builder hung on a branch net, above the cluster buffers, is moved to the nearest net of
  the last level. On run 23 the core reset synchronizer's first stage hung on a fifth-level net and was clocked
  128 ps before the latest register.
- A host_clk leaf net that is still wider than a leaf cluster, or reaches across a memory, is cut into clusters
  in the same way, and each cluster but the one nearest the leaf buffer gets a copy of that buffer, driven from
  the same net, so the level count does not change. A leaf buffer with a memory between it and its nearest
  cluster is moved to that cluster.
- A memory is a wall for the leaf wires, since M1 to M4 are blocked over it and M6 is kept for the upper clock
  nets and the reserved tracks. On run 15 one gate copy drove registers on both sides of the rank memory column,
  and the router took 104 um of wire round the memory for a span of about 20 um, which gave 106.8 ps of clock slew
  at TT. This is why no cluster overlaps a memory.
- Every core_clk net above the leaves, including the trunk and the nets that feed only leaf buffers, is marked
  as a clock net. Before detailed routing its guides are held to M6 and M7 apart from one tile at each pin, and
  these nets are routed first and alone, so that no signal net has taken their tracks. During that pass M2 to M5
  are closed by obstructions except within 0.4 um of the nets' pins, because the detailed router takes guides as
  a preference only.

The tree builder's other options stay at their defaults, and the reasons are given in the clock stage script.
A wider wire on the two trunk nets alone was not applied. Each has about 1.1 kohm and 9 fF extracted (run 23),
which gives about 8 ps of wire delay with its load, so halving the resistance would gain at most about 8 ps in
all, against a margin of the order of 50 ps in Table 13.

Until run 23 the gates were leaf drivers but the free registers hung directly on the tree's leaf buffers, so a
gated register arrived one gate delay after a free one, and the tree had five or six levels below the root. Those
structures and their figures are recorded in runs/14_clock_structure.rst and runs/23_clean_checkout.rst.

6.6  Manufacturability rules
----------------------------

The manufacturability rules are applied by one Tcl script in the flow, after the floorplan, from the installed
kit. They only restrict layers, remove tracks and add padding, so the kit's decks still apply. The script:

- builds the M6 and M7 track grids with every fourth track left out, which is reserved for the NIC's datapath
  crossing the block,
- gives core clock nets above the last buffer level the M6 to M7 range of the global router, apart from pin access,
- pads clock gates, and every cell with six or more signal pins, by one site (0.054 um) on each side.

The global router did not keep every such net on M6 and M7, so the routing stage holds their guides to M6 and M7
with a second script (clock_routes.tcl) and routes them first and alone, before any signal net. For that pass
M2 to M5 are closed outside a window of 0.4 um round each of their pins, and opened again before the signal nets
are routed. Two pins less than 0.8 um apart can still be joined below M6, and the check counts such a wire as
pin access, since it lies within 1.0 um of a pin. Because the windows are shared, a net can also jog below M6 in
the window of another net's pin. A second pass therefore routes each net with wire below M6 more than 1.0 um from
its own pins again, with M2 to M5 closed except round its own pins and round the other clock nets' wires. A
separate check reads the routed block and confirms the three rules.


=================
7  Power Grid
=================

The grid uses the layers of Table 14. M6 and M7 carry no straps, so that their unreserved tracks are left for the
clock trunk and the buses.

.. table:: Table 14. Power grid

   ========  ===============================================================
   Layer     Use
   ========  ===============================================================
   M1, M2    Rails along the cell rows
   M5        Straps, crossing the macros to reach their M4 supply pins
   M6, M7    Via stacks from M5 to M8 only, on unreserved tracks
   M8, M9    Mesh, with the supply pins on M9
   ========  ===============================================================

Static IR drop is held to 3% per rail at SS, or 18.9 mV on VDD and on VSS at 0.63 V. The block is one level,
so the whole 3% is its own, measured from its M9 supply pins, and the grid above them is budgeted at integration.
The macros are taken at 2.0 mW per 256x128 and 1.0 mW per 128x64, or 16 mW and 25.4 mA for the fourteen. Cell
power comes from the activity of the sustained workload. IR figures are estimates, because the macro power is a
stated figure and their views are typical only.


======================
8  Protocol Checking
======================

The fences, the nack resend and the completion counters are the block's ordering and replay rules. They are
model-checked in Murphi before their RTL is written, with one model of the messages and one of the counter-bank
pipeline, cycle by cycle. The models, their sizes, what they leave out and what they found are described in
``protocol_checking.rst``. Each counterexample is played by the testbench run ``+test=protocol``, and ``make model``
runs the models outside CI.


=================
9  Verification
=================

A Python reference model in ``model/`` generates the cases in ``tests/cases/``, which the testbench plays and
compares as multisets of headers and host events. The self-checking testbench is written from this specification
and the interface specification by an author other than the RTL's. Its runs are listed in Table 15, and each ends
in BENCH PASS. The sign-off command takes at most twelve runs, so a run can name several tests, which play one
after another in one simulation.

.. table:: Table 15. Testbench runs

   ======================  ========================================================================
   Run                     Content
   ======================  ========================================================================
   +test=workload          Sustained single-class k = 1 workload with every port ready, starting
                           with one uncontended event. Prints the first-header latency and the
                           headers per cycle
   +test=expansion         Explicit lists, split and unsplit strides, and dissemination with k = 1,
                           2 and 3 at wrapping group sizes, against the model's cases. Split strides
                           near N (N - 1 and N - 2, 9 to 16 destinations). Every payload entry,
                           offsets that wrap at 2^36, part lengths of 0 and 2^21 - 1, and split
                           strides of up to 512 destinations
   +test=rounds            Multi-round collectives through completion counters, with NOTIFY and
                           LIST_DONE events, against the model's cases
   +test=fences,           Fences across lanes, a fence with a resend, and a fenced descriptor
   fence_rate              behind headers queued in the other bank with either port held. A
                           fenced stride of 200 destinations alone, drained within 260 cycles of
                           its first header, and followed by strides in two other classes, all
                           within 320 cycles
   +test=resend,           A nack resent after the programmed delay, a nack for a header still
   nack_reserved           queued, and a list rewritten after its NOTIFY with a nack in flight.
                           Nacks with indexes from 0 to 511, and a payload entry rewritten while
                           its nacks wait. Then nacks of reserved descriptors in mid-traffic, with
                           the NACK_RESERVED in each of the eight event FIFO entries and against a
                           full FIFO, nacks of all four kinds into a full resend FIFO, a
                           DESCRIPTOR_WRITE of the named address before the due time, after the
                           read and swept across the read in both directions, against a LIST_DONE,
                           a fenced descriptor behind a reserved resend, and each reset alone with
                           the nack waiting and with its event pending, with an ack and a command
                           in the first cycle after
   +test=commands          8- and 9-beat commands, unknown opcodes, rank packets, payload writes
                           that wrap past entry 15, a control write, back-to-back commands of eight
                           beats. A payload write against descriptors being handed to the lanes
   +test=counters          Back-to-back events across a threshold, an arm after the threshold, an
                           arm racing an event, SET, saturation, an event and an ack on one counter
                           in one cycle. Two or three updates of one counter with another counter
                           of the same bank one to three cycles later, starting at an even and an
                           odd cycle. Bursts of 400 words with valid held on each port and both,
                           to counters that change bank by bank and to banks 0 and 2 in turn, at
                           most 2 stall cycles each, with every value read back
   +test=core_reset        Core reset alone in mid-traffic, in a multi-beat command, and with a port
                           stalled and its bank full, with an access in the first cycle after.
                           Commands offered as the reset arrives and held in the FIFO through it,
                           and a host event held through it with host_event_tready low. A payload
                           write cut by the reset, and the table read after it
   +test=host_reset        Host reset alone in mid-traffic and in a multi-beat command, with an
                           access in the first cycle after. A host reset at each word of a rank
                           packet, and a payload write cut by the reset
   +test=stress +seed=1    Random traffic and random back-pressure on every port
   +test=stress +seed=2    The same with another seed
   +test=protocol          Each counterexample of the protocol models, and the reserved-resend
                           interleavings of the message model
   ======================  ========================================================================

Short scripts of the project cover what sign-off does not: a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the fence rate runs with ``LANES`` = 3
(``scripts/bench_lanes.sh``, which builds the bench on a copy of the top with that setting), and the check of the
manufacturability rules on the routed block. The flow's runs, from the trial placement on, are recorded in runs/.

The RTL was frozen again after the review of the 128-bit header (DR-19 to DR-26 of the design review), at the
change that added the payload table. A later change of the RTL needs a reason from a report, a review or a failing test, and the
coverage bars of the sign-off command are part of every landing's checks from the freeze on.

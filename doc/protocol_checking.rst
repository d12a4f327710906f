=========================
Protocol model checking
=========================

The fences, the nack resend and the completion counters are the ordering and
replay rules of the engine. They are checked in two Murphi models before their
RTL is written. ``model/messages.m`` holds the messages between the counter
unit, the list scheduler, the crossbar, the lanes, the header queue and the
network, and the host event path, for the resend that finds its descriptor
reserved, sends no header and posts a NACK_RESERVED event. ``model/counter_bank.m`` holds one counter bank pipeline cycle by
cycle. Both are built and run by ``make model`` (``model/Makefile``) with
rumur, whose generated C is compiled with ``-O2 -mcx16`` and run at 4 threads.
Idle fields are left undefined in both models, and every read of an undefined
field is an error of the run.

1. Message model
================

1.1 Contents
------------

Each component of the model is a small state machine, and each interface is a
message slot or queue. The components are listed below.

=====================  ==========================================================
Component              Behaviour in the model
=====================  ==========================================================
Counter unit           three counters, updated at once by an event, ack or host
                       ARM, firing when armed at or above threshold
Fire queue             two entries, stalling the counter unit when full
Ack port               one word, acks to the counters and nacks to the resend
                       unit
Resend unit            FIFO of nacks, issued in order after any delay
List scheduler         one fired list at a time, descriptor read again for a
                       resend, and a resend that reads a reserved descriptor
                       held at the skid head, ahead of every later job, until
                       its event is taken
Scheduler event port   LIST_DONE of each list, in list order, and NACK_RESERVED
                       of the held resend, which waits while a LIST_DONE is
                       pending
Event FIFO             one entry, the raising unit waiting while it is full
Host                   rewrites the kind of a nacked descriptor to reserved or
                       back, any number of times while the nack waits, and
                       takes events after any hold-off
Crossbar               descriptors in list order to an idle lane, fenced ones
                       held, and resend jobs to any idle lane, oldest first
Lanes (2)              one job each, one header a step into either bank
Header queue           two banks of two class FIFOs, each port sending the head
                       of any class that no fence holds, where a fenced head
                       waits for every header that was queued when the first
                       header of its descriptor was written
Network                one ack or nack for every sent header, in any order, and
                       possibly a nack for a header that is still queued
=====================  ==========================================================

The scheduler event port, the event FIFO and the host are present only when
``HOST_EVENTS`` is set, which the second size does (section 1.2). Without them
the model has no host event path.

The scenario is fixed and the start state chooses the class of every
descriptor. Counter 0 is armed on list 0 with threshold 1, and one counter
event on counter 0 is waiting at the port. List 0 holds descriptor 0 (two
headers) and descriptor 1 (fenced, two headers), and in the first size also
descriptor 2 (one header, fenced or not, by start state). Every header of list
0 carries completion counter 1. The host arms counter 1 on list 1, with the
header count of list 0 as threshold, at any point of the run, before or after
the acks. List 1 holds descriptor 3 (one header) on counter 2, which is never
armed. With host events, LIST_DONE is raised when the last descriptor of a list
is handed to a lane, and the host can rewrite every descriptor that a waiting
nack names. A header whose resend finds its descriptor reserved is never acked,
so counter 1 then stays below its threshold and list 1 never fires.

1.2 Sizes
---------

The model is run at two sizes, which differ as follows.

==================  ===========  =====  =====  =======  =====  ===========
Run                 Descriptors  Lanes  Banks  Classes  Nacks  Host events
==================  ===========  =====  =====  =======  =====  ===========
messages            4            2      2      2        1      no
messages_two_nacks  3            2      2      2        2      yes
==================  ===========  =====  =====  =======  =====  ===========

A run with four descriptors and two nacks was stopped after 24 minutes with
over 227 million states explored, so the nack count and the third descriptor
of list 0 are split between the two runs. Host events multiply the states by
about three at the second size (4.3 to 12.7 million). A run of the first size
with host events passed once outside ``make model``, with 25,525,152 states in
241.6 s at 3 threads. That is too close to the 300 s limit, so ``make model``
checks host events at the second size only.

1.3 Left out
------------

The model leaves out the following.

- Timing. Every component takes its step at any time, so every relative speed
  is covered, but the resend delay and the latency bound are not checked.
- Stride splitting over two lanes, descriptors with no destination, lanes that
  take a second job while busy, and more than two lanes. The first header of a
  fenced descriptor is therefore the first that its one lane writes, where the
  block takes the first written by either half of a split stride.
- Queue and FIFO capacity. The queues are deeper than the model can fill, so
  back-pressure from a full bank is not covered, nor a resend FIFO that fills
  behind a held reserved resend until ``ack_ready`` falls.
- Host events with the third descriptor of list 0. A fenced descriptor behind
  a held reserved resend is covered by descriptor 1 at the second size.
- NOTIFY and DISCARD events, the host interface's arbiter and the depth of the
  event path, which the one-entry event FIFO stands for. A pending LIST_DONE
  enters the FIFO in the step that frees it. In the block it waits for the
  arbiter, but no other event of the model can enter the FIFO in that time,
  so no order is lost.
- Rewrites of fields other than the kind. A rewrite switches the kind between
  reserved and the kind of the list run, and a write in the cycle of the
  resend read is one of the two orders. A nack that names an address never
  written is not modelled, because its outcome is not specified.
- The skid buffer. A held reserved resend stands ahead of every descriptor
  not yet handed. A descriptor that the block reads into the skid buffer ahead
  of it is covered by the order in which the model hands that descriptor
  before the resend read, because the read may come at any step and the host
  may rewrite at any time.
- Resets, and the host's recovery after a NACK_RESERVED.
- Header contents other than descriptor, rank and class, and event contents
  other than the list or resend that raised them. The payload entry, index,
  part length and source offset are data of the header and change no
  ordering or replay rule: a nack's index only sets the resent header's
  offset, and the payload table follows the same host rule as the lists. The
  models were therefore not changed when the header gained those fields.
- A nack for a header that is still in a lane, and a nack of a resent header
  that is still queued.

1.4 Properties
--------------

The properties below are checked in every reachable state.

============================  ====================================================
Property                      Check
============================  ====================================================
Fence order                   when a header of a fenced descriptor leaves, every
                              header of every job handed to the lanes in an
                              earlier step, resend jobs included, has left
No lost header                in the final state every header of both lists has
                              been acked exactly once, apart from a header whose
                              resend read a reserved descriptor, which is never
                              acked, and list 1 when that header is in list 0
No duplicated header          each header is sent once plus once for each nack of
                              it that read a kind of 0 to 2
Rounds                        each list fires and is expanded exactly once, and
                              list 1 fires only after the last ack of list 0
Reserved resend               no header is sent for a resend whose descriptor was
                              reserved at its read
Resend of kind 0 to 2         in the final state every resend whose descriptor
                              read a kind of 0 to 2 has sent exactly one header
One event per reserved        the host takes exactly one NACK_RESERVED for each
resend                        resend that read a reserved descriptor, and none
                              for any other resend
No lost event                 in every state a retired reserved resend has its
                              event in the event FIFO or taken by the host, and
                              in the final state the FIFO is empty and the host
                              has taken every LIST_DONE and NACK_RESERVED
Event order                   NACK_RESERVED events reach the host in the order of
                              their descriptor reads
Deadlock freedom              every state that is not the final state has a step
                              (rumur ``--deadlock-detection stuck``)
Unexpected messages           a second fire of a list, a resend from a list that
                              never fired, an ack of an acked or unsent header, a
                              job for a busy lane, a counter past its round, a
                              second LIST_DONE of a list, and a queue or FIFO
                              overflow are errors
============================  ====================================================

The host may hold ``host_event_tready`` low for any number of steps. Every
rule of the model moves some message forward and none back, apart from the
host's rewrites while a nack waits. A run in which the resend falls due and the
host takes its events therefore ends either in the final state or in a state
without a step, and deadlock detection excludes the second. Every raised event
is so delivered once the host drains, although no liveness property is part of
the runs.

2. Counter bank model
=====================

2.1 Contents
------------

One rule is one clock edge of one bank. At every edge the arbiter offers any
update (add, ARM, SET or none), and the fire queue takes the pending fire or
not. The model holds the RAM rows, the RAM output register and the four
pipeline registers, and next to them a serial reference that applies
every accepted update in acceptance order. The pipeline stages are listed
below, with t the edge that loads the request register (edge 1 of the latency
table in the specification).

=====  ==========================  ==================================================
Edge   Register                    Content
=====  ==========================  ==================================================
t      request                     granted update, accepted as in section 5.2
t+1    address, RAM output         update and registered forward selects, RAM read
                                   if the address stage was empty
t+2    sum                         word from the RAM output or a forward, after the
                                   saturating add, the SET value or the ARM fields
t+3    write-back                  word with armed cleared if it fires, fire flag,
                                   dirty flag
t+4    RAM, fire queue             write-back word written at the first edge without
                                   a read, fire pushed
=====  ==========================  ==================================================

2.2 Sizes and left out
----------------------

The bank holds two counters (rows). The value and threshold are 2 bits wide and
the value saturates at 2, which stands for 2^24 - 1. Adds are of 1 and 2, SET
values are 0 to 2, ARM thresholds are 1 and 2, and there are two list heads.
The notify bit is left out, because it travels with the list head. The clear
sweep, the other three banks and the arbitration between events, acks and host
updates are left out. The free choice of the offered update at every edge
covers every order that the arbiter can give.

2.3 Properties
--------------

The properties below are checked at every edge.

==========================  ======================================================
Property                    Check
==========================  ======================================================
No lost update              the word that enters the sum register equals the
                            update applied to the serial reference, so each
                            update sees the previous one of its counter
Fire once per arm           the fire flag equals the fire of the serial
                            reference, so a counter fires exactly when an update
                            leaves it armed at or above threshold, and never
                            without
Write-back                  a dirty write-back word is never replaced by another
                            counter, and a pending fire is never lost
Drained bank                with the pipeline empty, every RAM row equals the
                            serial reference
RAM output                  the add never uses a RAM output that was not read for
                            it (an undefined read is an error)
==========================  ======================================================

3. Results
==========

The runs of ``make model`` gave the figures below with rumur 2025.02.02 at 4
threads. Each run must end within 300 s, or the make fails.

==================  ===========  ========  ======
Run                 States       Time (s)  Result
==================  ===========  ========  ======
messages            10,651,768   70.2      pass
messages_two_nacks  12,745,428   98.0      pass
counter_bank        1,107,729    16.6      pass
==================  ===========  ========  ======

The times were taken on a shared machine and vary by about a third from run to
run.

Each rule that the checked models add to the first description of the
architecture is a switch at the top of its model. ``make model`` also sets each
switch false and fails unless the run then gives the counterexample of section
4. The make was also seen to fail on a run stopped by a 5 s limit, on a checked
model with a switch already set false, and without rumur installed. Each check
of the reserved resend was also seen to fail once on a copy of the model with a
matching fault: a reserved resend posted twice, an event for a resend that read
kind 0 to 2, a lost event with the every-state check removed, a resend of kind
0 to 2 that sends no header, a list without LIST_DONE, and a host that never
takes a NACK_RESERVED, which deadlocks.

4. Counterexamples and directed tests
=====================================

Each counterexample below is a case of the testbench run ``+test=protocol``.
The traces are the shortest ones (single thread). In the test descriptions the
rank table is loaded with node ID equal to rank, every descriptor uses group
size 512 and base 0, acks are sent only where stated, and "before" means in an
earlier cycle, on either port. Each repeat of a counter test starts with a SET
of its counters to 0 and new ARMs.

4.1 Fence held in the crossbar (CROSSBAR_HOLDS_FENCE)
-----------------------------------------------------

Without the crossbar hold, descriptor 0 goes to lane 0 and fenced descriptor 1
to lane 1 in the same step. Lane 1 writes the first header of descriptor 1 while
no header of descriptor 0 is in the queue yet, so the queue has nothing to make
it wait for, and it leaves first. This is the fault that the crossbar hold
fixes, kept as a check of the model.

Test. Write list 16 with descriptor 16 (stride, start 0, stride 1, count 8,
class 0) and descriptor 17 (explicit, ranks 100 and 101, fence, last, class 1),
both on completion counter 5. ARM counter 1 with threshold 1 and head 16, then
send one event of 1 on counter 1, with both ports ready. Expected: all ten
headers, and no header of descriptor 17 before the last header of descriptor
16.

4.2 Every header of a fenced descriptor waits (FENCE_EVERY_HEADER)
------------------------------------------------------------------

With only the first header fenced, descriptor 0 writes both its headers into
bank 0 and fenced descriptor 1 writes its first header into bank 0 too, where
it waits. Its second header goes into bank 1, is not fenced, and leaves on port
1 while both headers of descriptor 0 still wait in bank 0. The first header
alone cannot hold headers in the other bank, so every header of a fenced
descriptor must wait.

Test. Write list 32 with descriptor 32 (explicit, ranks 0 to 7, class 0) and
descriptor 33 (explicit, ranks 8 to 15, fence, last, class 0). Hold
``tx0_ready`` at 0 and ``tx1_ready`` at 1, ARM counter 2 with threshold 1 and
head 32, and send one event of 1 on counter 2. Release ``tx0_ready`` 200 cycles
later. Expected: all sixteen headers, and no header of descriptor 33 before the
last header of descriptor 32. The test must also see at least one header of
descriptor 32 on port 0 after the release, or it has not reached the case. The
test is repeated with the ports swapped.

4.3 Fence waits for earlier resend jobs (CROSSBAR_WAITS_FOR_RESENDS)
--------------------------------------------------------------------

With the crossbar waiting only for lanes that hold descriptors, descriptor 0
writes both headers, both leave, and the first is nacked. The resend job goes
to lane 0. Fenced descriptor 1 is handed to lane 1 at once, because lane 0
holds only a resend job. Lane 1 writes its first header before the resent
header enters the queue, and the fenced header leaves first, although the
resend job was handed before it.

Test. The resend lane must stay busy while the fenced descriptor is handed, so
the queue is filled first.

1. Write list 0 with descriptor 0 (explicit, rank 10, class 0, last, counter
   3), list 16 with descriptor 16 (stride, start 0, stride 1, count 256, class
   2, last, counter 4) and list 40 with descriptor 40 (explicit, rank 20,
   fence, last, class 1, counter 5). Set the resend delay to 0. ARM counter 0
   on list 0, counter 1 on list 16 and counter 2 on list 40, each with
   threshold 1.
2. Send an event on counter 0 and receive the header of rank 10 without acking
   it.
3. Hold both ports not ready. Send an event on counter 1 and wait 600 cycles,
   so both queue banks are full.
4. Send a nack for descriptor 0, rank 10. Wait 50 cycles, then send an event on
   counter 2. Wait 50 cycles and make both ports ready.

Expected: 258 headers after the release, the resent header (resend = 1) before
the header of descriptor 40, and the header of descriptor 40 not before the
last header of descriptor 16.

4.4 Forward from the sum register clears armed (FORWARD_CLEARS_ARMED)
---------------------------------------------------------------------

The trace is an add of 1 to an unarmed counter at 0, an ARM with threshold 1
in the next cycle and another add of 1 in the cycle after, all on one counter.
The ARM leaves the counter at 1 and armed, so it fires, but that fire is only
decided at the next edge. The second add takes the sum register's word with
armed still set, and the counter would fire a second time.

Test. ARM counter 6 with threshold 2 and head 48 (notify set), where list 48
holds one explicit descriptor of one rank. Then hold ``counter_event_valid`` at 1
for three cycles with events of 1 on counter 6. Expected: exactly one NOTIFY,
one LIST_DONE and one header. Repeat with an ack of count 1 on counter 6 sent in
the same cycles as the events, which must also give exactly one fire.

4.5 Forward from the write-back register (FORWARD_FROM_WRITE_BACK)
------------------------------------------------------------------

The trace is an add of 1, an idle cycle and an add of 1 on one counter. The
second update reads the RAM before the first has been written back, and so it
reads 0 and the counter ends at 1.

Test. ARM counter 9 with threshold 2 on a one-header list. Send events of 1 on
counter 9 with ``counter_event_valid`` at 1, 0, 1 in three cycles. Expected: one
fire. Repeat with two and three idle cycles between the events, and with an
event on counter 13 (same bank) in the gap.

4.6 Write-back waits for an edge without a read (WRITE_BACK_WAITS_FOR_SLOT)
---------------------------------------------------------------------------

The trace is an add of 1, two idle cycles and an add of 1 on one counter. The
second update is read at the first edge at which the word of the first could
be written, so that word must stay dirty in the write-back register. If it is
dropped instead, the second update misses it and the counter ends at 1.

Test. On unarmed counter 10, send an event of 1, two idle cycles and an event
of 1 on counter 14 (same bank). Wait 20 cycles, then ARM counter 10 with
threshold 1 on a one-header list. Expected: the list fires at the ARM. Repeat
with two and three consecutive events on counter 10 and thresholds 2 and 3.
In the RTL the forward select is formed before that edge and still covers an
update of the same counter, so the test follows the word with another counter,
which leaves the RAM at the old value.

4.7 Reads only behind an idle cycle (READ_ONLY_AFTER_IDLE)
----------------------------------------------------------

The trace is an add of 1 on one counter, an idle cycle and three adds of 1 on
the other counter in consecutive cycles. If every update in the request
register is read, the reads of the second counter take the port at each edge
while the first counter's word waits in the write-back register, and the first
sum of the second counter replaces that word before it is written.

Test. On unarmed counter 11, send an event of 1, one idle cycle and three
events of 1 on counter 15 (same bank) in consecutive cycles. Wait 20 cycles,
then ARM counter 11 with threshold 1 and counter 15 with threshold 3, each on a
one-header list. Expected: two fires. Repeat with two events on counter 11 and
threshold 2.

4.8 A reserved resend sends no header (RESERVED_RESEND_HELD)
------------------------------------------------------------

Without the hold, the resend job of a reserved descriptor goes to a lane. Counter 0 fires list 0 and descriptor 0 writes its first header
into bank 0. The network nacks it while it is still queued, and the host
rewrites descriptor 0 as reserved before the resend falls due. The resend
reads the reserved kind, lane 1 writes a header into bank 1, and port 1 sends
it.

Test. Set the resend delay to 1000. Write list 64 with descriptor 64
(explicit, ranks 30 and 31, class 0, last, completion counter 17) and list 72
with descriptor 72 (explicit, rank 40, last). ARM counter 16 with threshold 1
and head 64, and counter 17 with threshold 2 and head 72. Send one event of 1
on counter 16, receive both headers, ack rank 31 and nack rank 30 of
descriptor 64. Rewrite descriptor 64 with kind 3 100 cycles later. Expected:
exactly one NACK_RESERVED (address 64, rank 30), no header with resend = 1, and
no header of rank 40. The test is repeated with both ports held not ready from
before the event until after the resend is due, so that the nacked header is
still queued, as in the trace. Exactly one header of rank 30 (resend = 0) is
then sent.

4.9 The event waits for room (NACK_EVENT_WAITS)
-----------------------------------------------

With the event dropped while the event FIFO is full, descriptor 0 writes both
its headers and descriptor 1, the last of list 0, is handed to a lane, so its
LIST_DONE enters the FIFO, where the host leaves it. The network nacks the
first header of descriptor 0, the host rewrites the descriptor as reserved, and
the resend reads it. The scheduler offers the NACK_RESERVED while the FIFO is
still full and retires the resend, and the event is lost.

Test. Set the resend delay to 3000. Write list 80 with descriptor 80
(explicit, rank 50, last) and sixteen lists at 96 to 111 of one reserved
descriptor each. ARM counter 18 on list 80 and counters 20 to 35 on lists 96
to 111, each with threshold 1. Send an event on counter 18 and receive the
header of rank 50 without acking it. Hold ``host_event_tready`` at 0 and send
one event on each of counters 20 to 35. Nack rank 50 of descriptor 80 and
rewrite descriptor 80 with kind 3 100 cycles later. Wait 4000 cycles, then
release ``host_event_tready``. Expected: seventeen LIST_DONE and exactly one
NACK_RESERVED (address 80, rank 50), and no header with resend = 1.

5. Decisions
============

5.1 Fences and resends
----------------------

The architecture did not fix the following, and the message model checks each
choice.

- A job is handed before a fenced descriptor if the crossbar handed it in an
  earlier cycle, descriptor or resend. A nack taken, or a resend job handed,
  after the fenced descriptor is not ordered against it, because it may arrive
  after the fenced headers have left.
- The crossbar holds a fenced descriptor (never a resend job) until every
  lane is idle (every header of every job it took is in the queue). Lanes that
  hold resend jobs count (section 4.3).
- Every header of a fenced descriptor, not only the first, waits at the head of
  its class until every header that entered either bank before the first
  header of its descriptor has left (section 4.2). The lane sets
  ``header_fence`` on each of them. The queue gives all headers of the
  descriptor one fence epoch, opened by the first of them written after all
  lanes were idle, and lets a fenced head leave once its epoch is the oldest
  in the block. The headers of a fenced descriptor do not wait for one
  another, so it drains at up to two headers a cycle, and later descriptors
  are not held. While all four epochs are in use, the next fenced descriptor
  waits at the arbiter with its lanes busy, so later descriptors can wait for
  lanes until the oldest epoch drains.
- A resend job is never held by a fence in the crossbar, and its header carries
  no fence. It joins the tail of its class and may wait there behind a fenced
  header, which cannot deadlock.
- A nack for a header that is still queued gives two sends. The count of acks
  stays exact only if one of the two copies is acked, so a testbench that nacks
  a queued header must not also ack the original.
- A header of a fenced descriptor may leave in the same cycle as the last
  earlier header, on the other port.

5.2 Counter bank
----------------

The architecture did not fix the following, and the bank model checks each
choice.

- The RAM port is scheduled by demand. An update in the request register is
  read at the next edge if the address stage is empty, and every other edge
  is free for the write-back. With the read at t+1 the write-back is at t+4
  or later.
- An update enters the request register if the register is empty, or if it
  holds the same counter. A different counter therefore waits one cycle only
  behind an update of another counter of the bank in the cycle before.
- An update taken back to back on the same counter is not read. It takes its
  word from the sum register, and its edge is free for the write-back.
- The forward selects are formed while the update is in the request register
  and are registered, so the add starts from the RAM output, a 3:1 mux and the
  adder. The write-back forward covers a word that is still dirty.
- The word forwarded from the sum register has armed cleared when it fires.
- The write-back register keeps a dirty word until an edge without a read.
  Two reads never fall on consecutive edges, and another counter's sum comes
  at least two edges after the word, so the word is written before it is
  replaced.
- A fire that the fire queue does not take stops the whole bank for that edge
  (stage registers and RAM port), and the arbiter grants nothing to it.
- ARM writes threshold, list head, notify and armed and keeps the value. SET
  writes the value. Both pass as updates that add 0 and fire at once when they
  leave the counter armed at or above threshold.

5.3 Reserved resends
--------------------

The following choices of the reserved resend are fixed, and the message model
checks each one.

- The kind read for the resend decides, and a rewrite before that read turns
  a header into a NACK_RESERVED or back. The kind at the nack, or at the list
  run, does not count.
- A reserved resend is never offered to a lane. It stays at the skid head and
  every job read after it waits, so NACK_RESERVED events follow the order of
  their descriptor reads.
- A pending LIST_DONE goes to the event FIFO before the NACK_RESERVED. The
  resend cannot wait for ever, because no list end is taken while it holds the
  skid head.
- The skid entry is retired only when the event FIFO takes the event. A
  retire on the offer loses the event when the FIFO is full (section 4.9).
- The reserved resend adds no header, so no fence waits for it, and a fenced
  descriptor read after it waits only for its event.
- A header whose resend read a reserved descriptor is never acked. Its
  completion counter stays short and the next round does not fire until the
  host acts on the NACK_RESERVED.

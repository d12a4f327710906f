..
   =====================================================================
   interface.rst    Ports, registers and formats of the scatter engine
   =====================================================================

########################
Scatter Engine Interface
########################

The scatter engine has a host side, clocked by ``host_clk``, and a core side, clocked by ``core_clk``. The two
clocks are asynchronous. The host writes descriptor lists, counter arms, rank-table words, payload entries and the
resend delay through a command stream, and receives events on an event stream. The core side takes counter events
and network acks, and sends one header per destination on two transmit ports.


==========
1  Ports
==========

The ports of ``scatter_engine`` are listed in Table 1. The parameter ``LANES`` (3 or 4) changes no port.

.. table:: Table 1. Ports

   ===================  ====  =====  ========  ==========================================================
   Port                 Dir   Width  Clock     Description
   ===================  ====  =====  ========  ==========================================================
   core_clk             in    1                Core clock, 860 MHz (1.1628 ns)
   core_rst_n           in    1                Core reset, asynchronous assertion, active low
   host_clk             in    1                Host clock, 500 MHz (2.0 ns), asynchronous to core_clk
   host_rst_n           in    1                Host reset, asynchronous assertion, active low
   host_cmd_tdata       in    128    host_clk  Command beat (section 3)
   host_cmd_tvalid      in    1      host_clk
   host_cmd_tlast       in    1      host_clk  Last beat of a command
   host_cmd_tready      out   1      host_clk  Driven from a flip-flop
   host_event_tdata     out   64     host_clk  Host event (section 7)
   host_event_tvalid    out   1      host_clk
   host_event_tready    in    1      host_clk
   counter_event_data   in    32     core_clk  Counter event word (section 6.2)
   counter_event_valid  in    1      core_clk
   counter_event_ready  out   1      core_clk  Driven from a flip-flop
   ack_data             in    32     core_clk  Ack or nack word (section 6.2)
   ack_valid            in    1      core_clk
   ack_ready            out   1      core_clk  Driven from a flip-flop
   tx0_data             out   128    core_clk  Header on transmit port 0 (section 5)
   tx0_valid            out   1      core_clk
   tx0_ready            in    1      core_clk
   tx1_data             out   128    core_clk  Header on transmit port 1
   tx1_valid            out   1      core_clk
   tx1_ready            in    1      core_clk
   scan_enable          in    1      both      Scan shift enable, 0 in functional mode
   scan_in              in    16     both      Scan chain inputs, 14 chains on core_clk and 2 on host_clk
   scan_out             out   16     both      Scan chain outputs
   ===================  ====  =====  ========  ==========================================================

The assignment of scan chains to bits of ``scan_in`` and ``scan_out`` is made when the chains are stitched. In the
RTL, ``scan_in`` is unused and ``scan_out`` is tied low.

1.1  Transfers
--------------

Every stream port uses valid and ready. A transfer takes place at a rising edge of the port's clock at which valid
and ready are both 1. Once valid is 1, it stays 1 with unchanged data until the transfer, and ready may change at any
time. The host streams are AXI4-Stream with TDATA, TVALID, TREADY and, on the command stream only, TLAST. The block's
own valid outputs follow the same rule, except that a reset of the port's own clock domain withdraws them
(section 12).

Every data and handshake input is registered at the pin, and every output is driven from a flip-flop. Each reset
input enters a two-stage synchronizer in its own domain. The registers are reset synchronously, so both clocks must
run while either reset is asserted, and each reset must be held low for at least four ``host_clk`` cycles (8 ns).
Only the frequencies of Table 1, and 100 MHz on both clocks in shift mode, are specified. The phase between the
clocks is free.


==============
2  Registers
==============

The block has one register, written by CONTROL_WRITE (section 3.3) and shown in Table 2. Registers cannot be read
back.

.. table:: Table 2. Registers

   ======  ============  =====  =====  ===========================================================
   Number  Name          Bits   Reset  Function
   ======  ============  =====  =====  ===========================================================
   0       resend delay  15:0   0      Least number of core cycles from taking a nack to sending
                                       its header again (section 6.4)
   ======  ============  =====  =====  ===========================================================

Bits [31:16] of the value written to register 0 are ignored, and so are writes to registers 1 to 255. The resend
delay is cleared by a core reset and kept through a host reset. A new delay applies to nacks that enter the resend FIFO after the
write.


==================
3  Host commands
==================

A command is one to eight 128-bit beats on ``host_cmd_tdata``, the last of them with ``host_cmd_tlast`` = 1. Bits
[3:0] of beat 0 hold the opcode, as listed in Table 3.

.. table:: Table 3. Opcodes

   ==========  ================  ==============================================================
   Opcode      Command           Function
   ==========  ================  ==============================================================
   1           DESCRIPTOR_WRITE  Writes up to seven descriptors at consecutive addresses
   2           ARM               Arms a counter on a list
   3           SET               Sets the value of a counter
   4           CONTROL_WRITE     Writes a register
   5           RANK_WRITE        Writes up to fourteen rank-table words into all four replicas
   6           PAYLOAD_WRITE     Writes up to fourteen payload entries
   0, 7 to 15  unknown           Discarded, with a DISCARD event of reason 2
   ==========  ================  ==============================================================

A command is executed only once all of its beats are in the command FIFO. Commands are executed in the order in
which they were sent, and each takes effect after every write of the commands before it. A list written by one
DESCRIPTOR_WRITE can therefore be armed by the next command.

The fields of beat 0 are given in Table 4. Every bit of beat 0 that is not listed, apart from the opcode, is
ignored.

.. table:: Table 4. Fields of beat 0

   ================  ==========  =====  =====================================================
   Command           Field       Bits   Meaning
   ================  ==========  =====  =====================================================
   DESCRIPTOR_WRITE  start       24:16  Address of the first descriptor written (0 to 511)
   ARM               counter     24:16  Counter number (0 to 511)
   ARM               threshold   55:32  Threshold
   ARM               list head   72:64  Address of the first descriptor of the list
   ARM               notify      80     1 to post NOTIFY when the counter fires
   SET               counter     24:16  Counter number
   SET               value       55:32  New value
   CONTROL_WRITE     register    23:16  Register number
   CONTROL_WRITE     value       63:32  Value written
   RANK_WRITE        start       22:16  First rank-table word written (0 to 127)
   PAYLOAD_WRITE     start       19:16  First payload entry written (0 to 15)
   ================  ==========  =====  =====================================================

The beats after beat 0 are used as shown in Table 5, where n is the beat number.

.. table:: Table 5. Further beats

   ========================  ======  ======  ==================================================
   Command                   Beat n  Bits    Content
   ========================  ======  ======  ==================================================
   DESCRIPTOR_WRITE          1 to 7  127:0   Descriptor for address (start + n - 1) mod 512
   RANK_WRITE                1 to 7  63:0    Word (start + 2n - 2) mod 128
   RANK_WRITE                1 to 7  127:64  Word (start + 2n - 1) mod 128
   PAYLOAD_WRITE             1 to 7  63:0    Entry (start + 2n - 2) mod 16
   PAYLOAD_WRITE             1 to 7  127:64  Entry (start + 2n - 1) mod 16
   ARM, SET, CONTROL_WRITE   1 to 7          Ignored
   ========================  ======  ======  ==================================================

A DESCRIPTOR_WRITE, RANK_WRITE or PAYLOAD_WRITE of a single beat writes nothing. The words of one command are
written in beat order.

3.1  ARM and SET
----------------

ARM sets the counter's threshold, list head and notify bit, and sets armed to 1. The value is unchanged. SET
replaces the value, and leaves the threshold, list head, armed and notify bits unchanged. Both pass through the
counter pipeline as updates that add 0, so a counter that is armed and already at or above its threshold after
the command fires at once (section 6.3). ARM on a counter that is still armed replaces its threshold, list head and
notify bit.

3.2  RANK_WRITE
---------------

The rank table maps 512 entries to 16-bit node IDs and is held as 128 words of 64 bits. Word w holds entries 4w to
4w + 3, with entry 4w + i in bits [16i + 15:16i]. Each word of a RANK_WRITE is written into all four replicas of the
table in the same cycle, so every lane sees the same table.

3.3  CONTROL_WRITE
------------------

CONTROL_WRITE writes bits [63:32] of beat 0 into the register named by bits [23:16] (Table 2).

3.4  Discarded commands
-----------------------

A command of more than eight beats is taken up to its last beat and discarded whole, so nothing of it is executed.
One DISCARD event of reason 1 is posted for it, with the opcode of its beat 0, whatever that opcode is. A command
with an unknown opcode is discarded and posts one DISCARD event of reason 2. The next command is executed normally
in both cases.

3.5  PAYLOAD_WRITE
------------------

The payload table holds 16 entries, each describing the source buffer of a scatter as given in Table 6. A
descriptor names its entry, and every header of the descriptor carries the part of the buffer that belongs to its
destination (section 5).

.. table:: Table 6. Payload entry

   =====  ============  ==============================================================
   Bits   Field         Meaning
   =====  ============  ==============================================================
   35:0   offset        Byte offset of part 0 in the source buffer region
   56:36  part length   Bytes sent to each destination, 0 to 2^21 - 1
   63:57                Ignored
   =====  ============  ==============================================================

The table is not cleared by either reset, and its contents after power-up are unknown, so the host must write
every entry that a descriptor names before the list runs (section 10). A barrier that sends no payload names an
entry with a part length of 0.


================
4  Descriptors
================

A descriptor is one 128-bit word at one of 512 list addresses. The fields common to every kind are given in
Table 7.

.. table:: Table 7. Descriptor fields of every kind

   =====  ==================  =============================================================
   Bits   Field               Meaning
   =====  ==================  =============================================================
   1:0    kind                0 explicit, 1 stride, 2 dissemination, 3 reserved (no header)
   2      last                1 for the last descriptor of its list
   3      fence               1 to hold its headers behind every earlier header (section 8.2)
   5:4    class               Destination class, 0 to 3
   14:6   completion counter  Copied into every header
   18:15  payload entry       Entry of the payload table (section 3.5), copied into every header
   30:19  tag                 12 bits, copied into every header
   39:31  base                Rank-table entry of group rank 0
   49:40  group size N        1 to 512
   =====  ==================  =============================================================

The fields that depend on the kind are given in Table 8. Bits that are not listed for a kind are ignored.

.. table:: Table 8. Descriptor fields by kind

   ==============  =======  ===========  ==================================================
   Kind            Bits     Field        Meaning
   ==============  =======  ===========  ==================================================
   explicit        53:50    count        0 to 8 ranks, values above 8 are taken as 8
   explicit        62:54    rank 0       Rank i lies in bits [54 + 9i + 8:54 + 9i]
   explicit        71:63    rank 1
   explicit        80:72    rank 2
   explicit        89:81    rank 3
   explicit        98:90    rank 4
   explicit        107:99   rank 5
   explicit        116:108  rank 6
   explicit        125:117  rank 7
   stride          58:50    start        First rank
   stride          67:59    stride       Rank step
   stride          77:68    count        0 to 512 destinations
   dissemination   58:50    own rank     Rank of this node in the group
   dissemination   67:59    distance d   (k + 1) to the power of the round, from the host
   dissemination   69:68    k            1 to 3 destinations, 0 for none
   ==============  =======  ===========  ==================================================

4.1  Lists
----------

A list starts at its list head and runs through consecutive addresses up to the first descriptor with last = 1, or
up to address 511, whichever comes first. A list never wraps to address 0. The descriptors of a list are handed to
the expansion lanes in address order, and lists are run in the order in which their counters fired. When the last
descriptor of a list has been handed to a lane, a LIST_DONE event is posted.

4.2  Destinations
-----------------

Each descriptor gives a sequence of destination ranks within a group of N ranks, as listed in Table 9.

.. table:: Table 9. Destination ranks

   ==============  =============  ============================================
   Kind            Headers        Rank of destination j
   ==============  =============  ============================================
   explicit        min(count, 8)  rank j, for j = 0 to min(count, 8) - 1
   stride          count          (start + j * stride) mod N, for j = 0 to count - 1
   dissemination   k              (own rank + j * d) mod N, for j = 1 to k
   reserved        0
   ==============  =============  ============================================

The index of a destination is its position in this sequence, counted from 0, so it is j for the explicit and
stride kinds and j - 1 for the dissemination kind. The node ID of destination rank r is rank-table entry
(base + r) mod 512. Start, stride, own rank and distance
must be below N, N must lie between 1 and 512, and a stride count must not exceed 512. Rank slots at and beyond the
count are ignored, and only ranks below the count must be below N. The headers of a descriptor that breaks these
rules are not specified.

The dissemination kind gives one round of the k-way dissemination barrier of "Hardware Acceleration of Barrier
Communication for Large Scale Parallel Computer", section II.A. In round r, counted from 0, each rank sends to the
ranks at j (k + 1)^r ahead of it, for j = 1 to k, so a barrier of N ranks takes ceil(log_(k+1) N) rounds. The host
computes d = (k + 1)^r and writes one descriptor for each round, as section III of the same paper does for its
barrier descriptors. The distance of the last round is below N, so each destination takes one add and one
conditional subtract. For example, with N = 10 and k = 2 the rounds use d = 1, 3 and 9, and rank 4 sends its
last-round headers to ranks 3 and 2.


============
5  Headers
============

Each destination gives one 128-bit header on ``tx0_data`` or ``tx1_data``, with the fields of Table 10.

.. table:: Table 10. Header

   =======  ==================  ==========================================================
   Bits     Field               Source
   =======  ==================  ==========================================================
   15:0     node ID             Rank-table entry (base + rank) mod 512
   24:16    rank                Destination rank
   26:25    class               Descriptor
   35:27    completion counter  Descriptor
   44:36    descriptor address  Address the descriptor was read from
   48:45    payload entry       Descriptor
   60:49    tag                 Descriptor
   61       resend              1 for a header sent again after a nack
   70:62    index               Position of the destination in the descriptor (section 4.2)
   91:71    part length         Payload entry
   127:92   source offset       (offset + index x part length) mod 2^36, from the payload entry
   =======  ==================  ==========================================================

The source offset is a byte offset in the NIC's send region, whose base the packet engine behind the port adds. The
packet engine reads the part length bytes at that offset and sends them with the header, so each destination gets
its own part of the source buffer. The offset wraps modulo 2^36. A receiver acks or nacks each header once, and a
nack returns the header's descriptor address, rank and index.

A header uses the payload entry as it stands when its descriptor, or its resend job, is handed to the lanes. Both
halves of a split stride are handed to their lanes in the same cycle, so every header of one descriptor uses the
same version of the entry. Both ports
carry every class, and either port can carry any header.


=============
6  Counters
=============

6.1  Counter state
------------------

The block has 512 counters, numbered 0 to 511, each with the state of Table 11.

.. table:: Table 11. Counter state

   ==========  =====  ===========  ===============================================
   Field       Bits   After reset  Meaning
   ==========  =====  ===========  ===============================================
   value       24     0            Sum of increments, saturating at 2^24 - 1
   threshold   24     0            Value at which an armed counter fires
   list head   9      0            First descriptor of the list to run
   armed       1      0            Set by ARM, cleared when the counter fires
   notify      1      0            Post NOTIFY when the counter fires
   ==========  =====  ===========  ===============================================

6.2  Counter events and acks
----------------------------

A counter event adds its increment to a counter. Its word on ``counter_event_data`` is given in Table 12.

.. table:: Table 12. Counter event word

   =====  =========  ====================================
   Bits   Field      Meaning
   =====  =========  ====================================
   8:0    counter    Counter number
   24:9   increment  Added to the value
   31:25             Ignored
   =====  =========  ====================================

A word on ``ack_data`` is an ack or a nack, selected by bit 31 as given in Table 13. An ack adds its count to a
counter, normally the completion counter named in a header.

.. table:: Table 13. Ack word

   ======  =====  ==================  ============================================
   Kind    Bits   Field               Meaning
   ======  =====  ==================  ============================================
   both    31     kind                0 ack, 1 nack
   ack     8:0    counter             Counter number
   ack     24:9   count               Added to the value
   ack     30:25                      Ignored
   nack    8:0    descriptor address  Descriptor of the header to send again
   nack    17:9   rank                Rank of the header to send again
   nack    26:18  index               Index of the header to send again
   nack    30:27                      Ignored
   ======  =====  ==================  ============================================

6.3  Firing
-----------

An update is a counter event, an ack, an ARM or a SET. Updates of one counter take effect one after another, each
on the result of the one before. A counter fires when an update leaves it armed with its value at or above its
threshold. The fire clears armed, starts the list at the counter's list head, and posts a NOTIFY event if notify is
set. A counter fires at most once for each ARM.

Fired lists wait in a fire queue of 16 entries. While it is full, updates wait, and ``counter_event_ready`` and
``ack_ready`` can fall.

6.4  Nacks
----------

A nack names a header by its descriptor address, rank and index. That header is sent again with resend = 1, no
earlier than the resend delay after the edge at which the nack was taken. The descriptor is read again from the list
RAM, and the node ID and the payload entry are looked up again. The resent header carries the rank and index of the
nack and otherwise has the fields of section 5, with its source offset computed from that index. Neither the rank
nor the index is checked against the destinations of the descriptor, and the offset follows Table 10 for any
index.

The descriptor read for the resend decides what is sent. If its kind is 3 (reserved), no header is sent, and a
NACK_RESERVED event (section 7) reports the nack's descriptor address and rank. Its index is not reported. While
that event cannot be posted, the list scheduler waits with it, so later descriptors and resends wait behind it. What
is sent for a nack that names an address that was never written, a header or a NACK_RESERVED event, is not
specified. A resent header leaves at
least one core cycle after its descriptor read, because the kind is decoded from a register before the job is
offered to the lanes.

Nacks wait in a resend FIFO of 16 entries, each with its own due time, computed when the nack enters the FIFO from
the delay then in force. A nack that waits at the port while the FIFO is full enters it when an entry frees. Ack
words are taken in order, so while the resend FIFO is full a nack holds the words behind it and ``ack_ready``
falls. Nacks leave the FIFO in the order in which they entered it, each once due, so a nack can wait past its due
time behind an earlier one with a later due time.


================
7  Host events
================

Each host event is one 64-bit beat on ``host_event_tdata``. Bits [3:0] hold the type, the fields are given in
Table 14, and every other bit is 0. Type 0 is an event like the others, and a beat with every bit 0 is a
NACK_RESERVED for descriptor address 0 and rank 0.

.. table:: Table 14. Host events

   ====  =============  =====  ==========  ===============================================
   Type  Event          Bits   Field       Meaning
   ====  =============  =====  ==========  ===============================================
   0     NACK_RESERVED  12:4   descriptor  Descriptor address named by the nack
   0     NACK_RESERVED  21:13  rank        Rank named by the nack
   1     LIST_DONE      12:4   counter     Counter that fired the list
   1     LIST_DONE      21:13  list head   First descriptor of the list
   2     NOTIFY         12:4   counter     Counter that fired
   2     NOTIFY         21:13  list head   List head of the counter
   3     DISCARD        7:4    opcode      Opcode of the discarded command
   3     DISCARD        11:8   reason      1 for more than eight beats, 2 for an unknown opcode
   ====  =============  =====  ==========  ===============================================

LIST_DONE is posted when the last descriptor of a list has been handed to a lane, NOTIFY when a counter with notify
set fires, DISCARD when a command is discarded (section 3.4), and NACK_RESERVED when a resend finds its descriptor
reserved (section 6.4). Exactly one NACK_RESERVED is posted for each such resend.

LIST_DONE can be posted while headers of the list are still in the block. No event is lost except by a reset
(section 12). While ``host_event_tready`` is low and the event FIFO is full, the units that raise events wait, so
counters stop firing and the core ports can stall.


=============
8  Ordering
=============

8.1  Headers
------------

The headers of one descriptor are generated in the order of Table 9 within one lane. A stride of more than eight
destinations is split between two lanes, and headers are spread over two queue banks and two ports. The order in
which headers leave is therefore free except at fences, and a testbench compares the headers as a multiset.

8.2  Fences
-----------

No header of a descriptor with fence = 1 leaves on either port before every header of every descriptor handed to the
lanes before it, resent headers included, has left. A fence holds only the fenced descriptor's own headers, and
headers of later descriptors can leave before them. While three fenced descriptors wait in the queue, a fourth holds
its lanes, and later descriptors can then wait for lanes until every header ahead of the first of the three has
left. A resent header is never marked as fenced and is never held by the crossbar, even when its descriptor is
fenced. It joins the tail of its class in the queue, so it can still wait behind a fenced header that entered that
bank's class before it.

8.3  Host events
----------------

The order of host events of different kinds is free, and the NOTIFY and the LIST_DONE of one fire can come in
either order. NACK_RESERVED events are posted in the order of their descriptor reads. A testbench compares host
events as a multiset.


================
9  Performance
================

With both transmit ports ready, the block sustains two headers per core cycle, or 1.72 G headers/s at 860 MHz, for
lists in one class or several, as long as each descriptor gives at least one header, no fence holds the queue and
no nack falls due. A list is read two descriptors a cycle, and no two lists share a read cycle, so a stream of lists
of an odd number L of k = 1 descriptors gives 2L / (L + 1) headers a cycle. Every list also posts a LIST_DONE
event, and every fire with notify a NOTIFY event, and the host event port posts at most one event per host cycle.
Once the event FIFO has filled, lists therefore start at most once per host cycle (0.58 times per core cycle at 860
and 500 MHz), and at most once in two host cycles when every fire also posts a NOTIFY event, so a long stream of
lists of one or two k = 1 descriptors fired without notify gives 0.58 or 1.16 headers a cycle from then on. The
sustained workload, one list of 512 k = 1 dissemination descriptors of one class fired sixteen times, must show at
least 1.98 headers per cycle.

Each resend read takes the place of two list reads of a running list, so each nack that falls due while a list
runs costs up to four descriptor slots. With ``LANES`` = 3 resend jobs take lane 3 one at a time, for up to ten
cycles each, and a running list waits while a resend job waits for it, so nacks that fall due closer together than
that cost the list up to ten cycles each.

An uncontended counter event or ack that fires a list puts the list's first header on a transmit port within 20
core cycles. The count runs from the rising edge at which the event or ack transfers to the rising edge at which the
header transfers. Uncontended means that the block is otherwise idle and the transmit ports are held ready.

The counter-event and ack ports each take one word per cycle. A counter bank (bank = counter[1:0]) takes an update
of the same counter every cycle, and updates of different counters of the bank every second cycle.


================
10  Programming
================

A collective is programmed as one list for each round, armed on the counter that the round before it advances,
either through counter events from the receive path or through acks on a completion counter.

The host must not rewrite a list until its completion counter has fired, which the host learns by arming that
counter with notify = 1 and a threshold equal to the number of headers that the list sends. Until then a nack can
resend a header from the list, and the resent header would be built from the new descriptor. A payload entry must
not be rewritten while any list that names it is armed, running or can still resend, even when other lists share
the entry. Headers of a descriptor that names an entry never written since power-up carry an unknown part length and
source offset. An arm that is needed
only for its NOTIFY can point at a list of one reserved descriptor (kind 3, last = 1), which sends no header.

The host must keep the rank fields of every descriptor within its group (section 4.2), and must accept host events,
because the block stalls while they cannot be posted.


===============
11  Conflicts
===============

The outcome wherever two requests meet on one counter, address or resource is given in Table 15. Where an order is
free, every order listed is correct.

.. table:: Table 15. Conflicts

   ========================================  ==========================================================
   Case                                      Outcome
   ========================================  ==========================================================
   Event and ack on one counter in one       Both are applied, in either order. The counter fires at
   cycle                                     most once.
   Updates of one counter in consecutive     Each sees the result of the one before. The counter fires
   cycles                                    at most once for each ARM.
   ARM or SET against an event on the        The result is that of one of the two serial orders. An
   same counter                              event or ack is applied when its bank takes it, which can
                                             be long after its transfer while the banks stall or a nack
                                             ahead of it waits for the resend FIFO, so it can meet an
                                             ARM or SET sent after its transfer.
   Two counters firing the same list         The list is run once for each fire, in fire order.
   DESCRIPTOR_WRITE against a list read of   The read goes first. The write waits and is never lost. A
   the same address                          read returns the whole old or the whole new descriptor.
   RANK_WRITE against a lane lookup          The write goes first, into all four replicas in one cycle.
                                             The lookup waits one cycle and returns the whole old or the
                                             whole new word.
   PAYLOAD_WRITE against a descriptor or     The header gets the whole old or the whole new entry.
   resend job handed to a lane
   Nack for a header still queued            Both the queued header (resend = 0) and the resent one
                                             (resend = 1) are sent.
   Fenced descriptor against a resend        A resent header handed to the lanes before the fenced
                                             descriptor leaves before its headers. Other resent headers
                                             ignore the fence.
   CONTROL_WRITE of the resend delay         Nacks in the resend FIFO keep their due times, and a nack
   against waiting nacks                     still waiting at the ack port takes the new delay.
   DESCRIPTOR_WRITE of the address that a    The descriptor read at the resend decides, so a write
   waiting nack names                        before that read turns a header into a NACK_RESERVED or
                                             back. A write in the cycle of the read waits, and the read
                                             returns the old word.
   NACK_RESERVED against a full event FIFO   The event waits in the list scheduler, and descriptors and
                                             resends behind it wait too. The resend FIFO can fill, and
                                             ``ack_ready`` then falls. No event is lost.
   NACK_RESERVED against a LIST_DONE in the  Both are posted, in either order.
   same cycle
   Fenced descriptor against a resend of a   The reserved resend gives no header, so no fence waits for
   reserved descriptor                       it. Descriptors read after it reach the lanes only once
                                             its event has been posted.
   Nacks of every kind back to back          Each gives exactly one header, or one NACK_RESERVED for a
                                             reserved descriptor. Their order is free.
   Command cut by a reset                    A prefix of its words is written, each word whole
                                             (section 12.3).
   ========================================  ==========================================================


============
12  Resets
============

12.1  Reset of each domain alone
--------------------------------

A core reset and a host reset act as given in Table 16. The two FIFOs between the domains are reset as a whole
when either reset is asserted, because each side holds its own reset and the other side's, brought over by a
synchronizer. The host event port's two registers, the port register and the skid register behind it, are reset by
``host_rst_n`` alone.

.. table:: Table 16. State after a reset

   ==========================================  =======================  =======================
   State                                       Core reset alone         Host reset alone
   ==========================================  =======================  =======================
   Counters                                    Cleared                  Kept
   Fire queue, lanes, header queue, resend     Emptied                  Kept
   FIFO
   NACK_RESERVED waiting in the scheduler      Lost                     Kept, posted when both
                                                                        sides are out of reset
   Resend delay                                0                        Kept
   List RAMs, rank tables, payload table       Kept                     Kept
   Command FIFO, event FIFO                    Emptied                  Emptied
   Host event port, two events                 Kept                     Emptied
   Command decoder                             Reset                    Reset
   Partly sent command                         Rest dropped             Flag cleared
   ==========================================  =======================  =======================

After a core reset, the counters are cleared by a sweep of 128 core cycles, which starts when the synchronized
reset is released. Headers that were queued, fires and nacks that were waiting, and counter values and arms are
lost. A core reset alone keeps the event offered on ``host_event_tdata`` and the one in the skid register behind it,
and both are posted normally. Other host events raised before either reset can be lost. Events raised in the core
up to four host cycles plus four core cycles (12.7 ns) after ``host_rst_n`` goes low can be lost too, and later ones
wait and are posted afterwards.

12.2  Ports during and after a reset
------------------------------------

The ports behave as given in Table 17. Every input port is closed, with ready = 0, in every cycle in which the logic
behind it is in reset, because its ready falls a cycle before that logic's reset takes effect. A ready falls at most
four cycles of the port's own clock after the reset pin goes low, and ``host_cmd_tready`` falls at most four core
cycles plus four host cycles (12.7 ns) after ``core_rst_n`` goes low. A transfer offered in the first cycle after a
reset ends is held by ready = 0 until the port is ready again, and is then taken normally.

.. table:: Table 17. Ports during a reset

   ===================  ===========================================  ==========================================
   Port                 Core reset alone                             Host reset alone
   ===================  ===========================================  ==========================================
   counter_event_ready  0 from the reset until the sweep has ended   Unaffected
   ack_ready            0 from the reset until the sweep has ended   Unaffected
   tx0_valid,           0, and the header offered is lost            Unaffected
   tx1_valid
   host_cmd_tready      0 from the reset until the sweep has ended.  0 until both sides are out of reset
                        Beats taken before it falls are lost with
                        the command FIFO
   host_event_tvalid    An offered event stays, with its data,       0 until both sides are out of reset
                        until it is taken, and an event in the skid
                        register follows it. Then 0 until both
                        sides are out of reset
   ===================  ===========================================  ==========================================

Unaffected ports keep working and can stall only by back-pressure, for example when events wait to be posted.

12.3  Commands cut by a reset
-----------------------------

A command is executed only once all of its beats are in the command FIFO. A DESCRIPTOR_WRITE, RANK_WRITE or
PAYLOAD_WRITE being executed when a reset reaches the decoder has written a prefix of its words, each word whole,
and the rest is lost. An ARM, SET or CONTROL_WRITE being executed has taken effect whole or not at all. Commands in the FIFO that had not
started are lost.

The host side keeps an in-packet flag, which only ``host_rst_n`` clears. If a command was partly sent when a core
reset came, its remaining beats are taken once the port is ready again and dropped up to and including the next
beat with ``host_cmd_tlast`` = 1. No event is posted for them. A beat taken before ``host_cmd_tready`` fell counts as
sent, even when the core was already in reset. A host reset clears the flag, and the next beat is
taken as the first beat of a command.
